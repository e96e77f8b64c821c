// Testbench package rules against the model

module tb_rules;
  import srs_tb_pkg::*;

  int corrupt = 0;
  int folders = 0;
  int checked = 0;
  int differ = 0;

  // Read a case folder as srs_case.load() does, without the reference and the check
  function automatic srs_case read_case(string folder);
    srs_case c;
    logic [127:0] words [$];
    c = new(folder);
    c.folder = folder;
    c.read_samples();
    c.read_words("expected.hex", 64, words);
    foreach (words[i]) begin
      c.expected.push_back(words[i][63:0]);
    end
    words.delete();
    c.read_words("profile.hex", 34, words);
    foreach (words[i]) begin
      c.profile.push_back(words[i][33:0]);
    end
    c.read_settings();
    if (c.expected.size() == 0 || c.expected.size() % 3 != 0 || c.setting("occasions", 0) != c.occasions() ||
        c.profile.size() % c.occasions() != 0) begin
      fail($sformatf("%s: %0d report beats and %0d lags for %0d occasions", folder, c.expected.size(),
                     c.profile.size(), c.setting("occasions", 0)));
    end
    return c;
  endfunction

  // Compare every occasion of a folder with the model's report
  task automatic check_folder(input string folder);
    srs_case c;
    report_t expected;
    report_t got;
    c = read_case(folder);
    for (int occasion = 0; occasion < c.occasions(); occasion++) begin
      expected = c.report(occasion);

      // Break the first expected delay when asked, so that the check is seen to fail
      if (corrupt != 0 && checked == 0) begin
        expected[0][16] = ~expected[0][16];
      end
      got = c.search_report(occasion, c.setting("window", occasion), c.setting("guard", occasion),
                            c.setting("scale", occasion), c.setting("tag", occasion), c.setting("comb", occasion));
      checked++;
      if (got !== expected) begin
        $display("Error: %s occasion %0d: N %0d K %0d window %0d guard %0d scale %0d, candidate %0d, second %0d",
                 folder, occasion, c.setting("symbols", occasion), c.setting("comb", occasion),
                 c.setting("window", occasion), c.setting("guard", occasion), c.setting("scale", occasion),
                 c.candidate, c.second);
        $display("Error:   model   %s", report_text(expected));
        $display("Error:   package %s", report_text(got));
        differ++;
      end
    end
    folders++;
  endtask

  initial begin
    string list;
    string line;
    string words [$];
    int fd;
    test_name = "tb_rules";
    void'($value$plusargs("corrupt=%d", corrupt));
    if (!$value$plusargs("list=%s", list)) begin
      list = "build/spine/unit/rules_cases/list.txt";
    end
    fd = $fopen(list, "r");
    if (fd == 0) begin
      $fatal(1, "tb_rules: cannot open %s", list);
    end
    $display("tb_rules: folders from %s", list);
    while ($fgets(line, fd) != 0) begin
      split_words(line, words);
      if (is_comment(words)) begin
        continue;
      end
      check_folder(words[0]);
      if (folders % 20 == 0) begin
        $display("tb_rules: %0d folders, %0d occasions checked, %0d differ", folders, checked, differ);
      end
    end
    $fclose(fd);

    $display("tb_rules: %0d folders, %0d occasions, %0d equal to the model, %0d differ", folders, checked,
             checked - differ, differ);
    if (differ == 0 && checked > 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_rules: %0d occasions differ from the model", differ);
    end
    $finish;
  end

endmodule
