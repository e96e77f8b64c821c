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

  // Reduce a plain path to its names with every leading "u_" taken off, so
  // that a netlist's flattened names (\u_u_ring for u_ring) compare equal
  // to the RTL's
  function automatic string bare_path(string path);
    string bare;
    int unsigned i;
    bare = "";
    i = 0;
    while (i < path.len()) begin
      while (i + 1 < path.len() && path.substr(i, i + 1) == "u_") begin
        i += 2;
      end
      while (i < path.len() && path[i] != ".") begin
        bare = {bare, path.substr(i, i)};
        i++;
      end
      if (i < path.len()) begin
        bare = {bare, "."};
        i++;
      end
    end
    return bare;
  endfunction

  // Tell whether a plain instance path names the faulty macro: the fault
  // path must match the path's last names whole
  function automatic bit is_faulty(string path);
    string bare;
    string target;
    int unsigned n;
    if (fault_path.len() == 0) begin
      return 1'b0;
    end
    bare = bare_path(path);
    target = bare_path(fault_path);
    n = target.len();
    if (n > bare.len()) begin
      return 1'b0;
    end
    if (n < bare.len() && bare[bare.len() - n - 1] != ".") begin
      return 1'b0;
    end
    return bare.substr(bare.len() - n, bare.len() - 1) == target;
  endfunction

endpackage
