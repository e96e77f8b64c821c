// Macro fault selection for the testbench

package srs_fault_pkg;

  // Path suffix of the one macro instance that carries a stuck-at-1 cell
  string fault_path = "";
  int unsigned fault_word = 5;
  int unsigned fault_bit = 3;

  // Drop backslashes and spaces from an instance path, because a netlist
  // keeps the flattened hierarchy in escaped names
  function automatic string plain_path(string path);
    string plain;
    plain = "";
    for (int i = 0; i < path.len(); i++) begin
      if (path[i] != "\\" && path[i] != " ") begin
        plain = {plain, path.substr(i, i)};
      end
    end
    return plain;
  endfunction

  // Tell whether a plain instance path names the faulty macro
  function automatic bit is_faulty(string path);
    int unsigned n;
    n = fault_path.len();
    if (n == 0 || n > path.len()) begin
      return 1'b0;
    end
    return path.substr(path.len() - n, path.len() - 1) == fault_path;
  endfunction

endpackage
