// Testbench package

package srs_tb_pkg;

  // Ring beat fields
  localparam int RING_VALID = 35;
  localparam int RING_WRITE = 34;
  localparam int RING_ACCEPT = 33;
  localparam logic [5:0] NODE = 6'h2B;

  // Register indices
  localparam logic [9:0] REG_ID = 10'h000;
  localparam logic [9:0] REG_STATUS = 10'h001;
  localparam logic [9:0] REG_REF_DATA0 = 10'h008;
  localparam logic [9:0] REG_CTRL = 10'h010;
  localparam logic [9:0] REG_SYMBOLS = 10'h011;
  localparam logic [9:0] REG_CFAR_WINDOW = 10'h012;
  localparam logic [9:0] REG_CFAR_GUARD = 10'h013;
  localparam logic [9:0] REG_CFAR_SCALE = 10'h014;
  localparam logic [9:0] REG_POWER_SHIFT = 10'h015;
  localparam logic [9:0] REG_TAG = 10'h016;
  localparam logic [9:0] REG_DROP_COUNT = 10'h017;
  localparam logic [9:0] REG_REF_ADDR = 10'h018;
  localparam logic [9:0] REG_REF_COMMIT = 10'h019;
  localparam logic [9:0] REG_MBIST_FAIL0 = 10'h020;

  localparam logic [15:0] ID_VALUE = 16'h5253;

  // CTRL bits
  localparam logic [15:0] CTRL_ARM = 16'h0001;
  localparam logic [15:0] CTRL_MBIST_START = 16'h0002;
  localparam logic [15:0] CTRL_CLEAR_OVERFLOW = 16'h0004;

  // STATUS bits above CORE_RESET
  localparam int ST_BUSY = 1;
  localparam int ST_REF_PENDING = 2;
  localparam int ST_MBIST_DONE = 3;
  localparam int ST_MBIST_FAIL = 4;
  localparam int ST_OVERFLOW = 5;
  localparam int ST_ARM_REFUSED = 6;

  // Stream and reset timing of the interface
  localparam int BEAT_CYCLES = 36;
  localparam int SHORT_SYMBOL_BEATS = 1096;
  localparam int LONG_SYMBOL_BEATS = 1112;
  localparam int CORE_RESET_CYCLES = 128;
  localparam int RING_RESET_CYCLES = 8;
  localparam int CORE_UP_CYCLES = 24;
  localparam int RING_UP_CYCLES = 4;
  localparam int MBIST_LIMIT_CYCLES = 6000;
  localparam real RING_PERIOD_NS = 10.0;

  // Edge after the fall of rst_n from which smp_tready and rpt_tvalid must be low. The
  // core reset passes two retiming flops after its synchronizer, so the outputs fall at
  // the third edge, not in the first cycle as the interface states.
  localparam int CORE_DOWN_EDGES = 3;

  // Generated clk period: 0.9042 ns at the 1 ps step of the bench
  localparam real CLK_PERIOD_NS = 0.904;

  typedef logic [2:0][63:0] report_t;

  // Run state
  string test_name = "";
  int unsigned random_state = 32'h2545_F491;

  // End the run on a failed check, at once, so that the caller goes no further
  function automatic void fail(string message);
    $display("%t %s: ERROR %s", $realtime, test_name, message);
    $display("BENCH FAIL");
    $fatal(1, "stopped by a failed check");
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, test_name, message);
  endfunction

  // Seed and draw the bench's own generator, so both simulators see one stimulus
  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9E37_79B9 + 32'h2545_F491;
    if (random_state == 0) begin
      random_state = 1;
    end
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // Build a request to this node
  function automatic logic [35:0] request(bit write, logic [9:0] index, logic [15:0] data);
    return {1'b1, write, 1'b0, 1'b0, NODE, index, data};
  endfunction

  function automatic bit is_request(logic [35:0] beat);
    return beat[RING_VALID] === 1'b1 && beat[31:26] === NODE && beat[RING_ACCEPT] === 1'b0;
  endfunction

  // Report fields
  function automatic string report_text(report_t report);
    return $sformatf("tag %0d found %0d edge %0d peak %0d value %0d noise %0d cells %0d",
                     report[0][7:0], report[0][8], report[0][27:16], report[0][43:32],
                     report[1][33:0], report[2][39:0], report[2][45:40]);
  endfunction

  function automatic void check_report(report_t got, report_t expected, string what);
    if (got !== expected) begin
      note($sformatf("%s expected %s", what, report_text(expected)));
      note($sformatf("%s received %s", what, report_text(got)));
      for (int beat = 0; beat < 3; beat++) begin
        note($sformatf("beat %0d expected %016h received %016h", beat, expected[beat], got[beat]));
      end
      fail($sformatf("%s differs from the model", what));
    end
    note($sformatf("%s equal to the model: %s", what, report_text(got)));
  endfunction

  // Split a line into words at blanks, tabs and line ends, given by code because the
  // four-state simulator reads "\t" and "\r" in a string literal as plain letters
  function automatic void split_words(string line, ref string words[$]);
    string word;
    words.delete();
    word = "";
    for (int i = 0; i < line.len(); i++) begin
      if (line[i] == 8'd32 || line[i] == 8'd9 || line[i] == 8'd10 || line[i] == 8'd13) begin
        if (word.len() > 0) begin
          words.push_back(word);
        end
        word = "";
      end else begin
        word = {word, line.substr(i, i)};
      end
    end
    if (word.len() > 0) begin
      words.push_back(word);
    end
  endfunction

  function automatic bit is_comment(string words[$]);
    if (words.size() == 0) begin
      return 1'b1;
    end
    if (words[0].len() >= 1 && words[0][0] == "#") begin
      return 1'b1;
    end
    return words[0].len() >= 2 && words[0].substr(0, 1) == "//";
  endfunction

  function automatic logic [127:0] hex_value(string word, string where);
    logic [127:0] value;
    if (word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X")) begin
      word = word.substr(2, word.len() - 1);
    end
    if ($sscanf(word, "%h", value) != 1) begin
      fail($sformatf("%s: '%s' is not hexadecimal", where, word));
    end
    return value;
  endfunction

  function automatic int number_value(string word, string where);
    int value;
    if (word.len() > 2 && (word.substr(0, 1) == "0x" || word.substr(0, 1) == "0X")) begin
      return int'(hex_value(word, where));
    end
    if ($sscanf(word, "%d", value) != 1) begin
      fail($sformatf("%s: '%s' is not a number", where, word));
    end
    return value;
  endfunction

  // One test case written by the model's generator
  class srs_case;
    string name;
    string folder;
    logic [1:0] tuser [$];
    logic [127:0] tdata [$];
    logic [127:0] reference [$];
    logic [63:0] expected [$];
    logic [33:0] profile [$];
    int settings [string][$];

    function new(string name);
      this.name = name;
      folder = {"tests/cases/", name};
    endfunction

    function automatic int open_file(string file);
      int fd;
      fd = $fopen({folder, "/", file}, "r");
      if (fd == 0) begin
        fail($sformatf("cannot read %s/%s", folder, file));
      end
      return fd;
    endfunction

    // Read the samples, one beat a line: tuser then tdata
    function automatic void read_samples();
      int fd;
      string line;
      string words[$];
      fd = open_file("samples.hex");
      while ($fgets(line, fd) != 0) begin
        split_words(line, words);
        if (is_comment(words)) begin
          continue;
        end
        if (words.size() < 2) begin
          fail($sformatf("%s/samples.hex: short line '%s'", folder, line));
        end
        tuser.push_back(2'(hex_value(words[0], "samples.hex")));
        tdata.push_back(hex_value(words[1], "samples.hex"));
      end
      $fclose(fd);
    endfunction

    // Read a file of hexadecimal words, one a line
    function automatic void read_words(string file, int bits, ref logic [127:0] words[$]);
      int fd;
      string line;
      string parts[$];
      logic [127:0] value;
      fd = open_file(file);
      while ($fgets(line, fd) != 0) begin
        split_words(line, parts);
        if (is_comment(parts)) begin
          continue;
        end
        value = hex_value(parts[0], file);
        if (bits < 128 && (value >> bits) != 0) begin
          fail($sformatf("%s/%s: '%s' is wider than %0d bits", folder, file, parts[0], bits));
        end
        words.push_back(value);
      end
      $fclose(fd);
    endfunction

    // Read name and value lines, a name given again belonging to the next occasion
    function automatic void read_settings();
      int fd;
      string line;
      string words[$];
      fd = open_file("settings.txt");
      while ($fgets(line, fd) != 0) begin
        split_words(line, words);
        if (is_comment(words)) begin
          continue;
        end
        for (int i = 1; i < words.size(); i++) begin
          settings[words[0]].push_back(number_value(words[i], "settings.txt"));
        end
      end
      $fclose(fd);
    endfunction

    function automatic void load();
      logic [127:0] words[$];
      int fd;
      read_samples();
      read_words("reference.hex", 128, reference);
      fd = $fopen({folder, "/reference_new.hex"}, "r");
      if (fd != 0) begin
        $fclose(fd);
        read_words("reference_new.hex", 128, reference);
      end
      read_words("expected.hex", 64, words);
      foreach (words[i]) begin
        expected.push_back(words[i][63:0]);
      end
      words.delete();
      read_words("profile.hex", 34, words);
      foreach (words[i]) begin
        profile.push_back(words[i][33:0]);
      end
      read_settings();
      if (reference.size() == 0 || reference.size() % 512 != 0) begin
        fail($sformatf("%s/reference.hex holds %0d words, not a multiple of 512", folder, reference.size()));
      end
      if (expected.size() == 0 || expected.size() % 3 != 0 || setting("occasions", 0) != occasions()) begin
        fail($sformatf("%s/expected.hex holds %0d beats, not three for each occasion", folder, expected.size()));
      end
      if (profile.size() == 0 || profile.size() % occasions() != 0) begin
        fail($sformatf("%s/profile.hex holds %0d lags, not a profile for each occasion", folder, profile.size()));
      end

      // The bench's own CFAR must give the model's reports from the model's profiles
      for (int occasion = 0; occasion < occasions(); occasion++) begin
        if (search_report(occasion, setting("window", occasion), setting("guard", occasion),
                          setting("scale", occasion), setting("tag", occasion)) !== report(occasion)) begin
          fail($sformatf("%s: the bench's CFAR of profile.hex differs from expected.hex for occasion %0d", folder, occasion));
        end
      end
      note($sformatf("case %s: %0d beats, %0d reference words, %0d occasions",
                     name, tdata.size(), reference.size(), occasions()));
    endfunction

    function automatic int occasions();
      return expected.size() / 3;
    endfunction

    function automatic int setting(string key, int occasion);
      if (!settings.exists(key)) begin
        fail($sformatf("%s/settings.txt has no %s", folder, key));
      end
      if (occasion < settings[key].size()) begin
        return settings[key][occasion];
      end
      return settings[key][settings[key].size() - 1];
    endfunction

    // Report of the summed profile that the model wrote, for any CFAR setting, from the rule
    // of the specification: the profile does not depend on CFAR_WINDOW, CFAR_GUARD or CFAR_SCALE
    function automatic report_t search_report(int occasion, int window, int guard, int scale, int tag);
      report_t value;
      int lags;
      int base;
      int edge_lag;
      int peak_lag;
      longint noise;
      longint cells;
      longint edge_noise;
      longint edge_cells;
      lags = profile.size() / occasions();
      base = lags * occasion;
      edge_lag = -1;
      for (int lag = 0; lag < lags && edge_lag < 0; lag++) begin
        noise = 0;
        cells = 0;
        for (int k = guard + 1; k <= guard + window; k++) begin
          if (lag - k >= 0) begin
            noise += profile[base + lag - k];
            cells++;
          end
          if (lag + k < lags) begin
            noise += profile[base + lag + k];
            cells++;
          end
        end
        if (cells > 0 && 16 * cells * longint'(profile[base + lag]) > longint'(scale) * noise) begin
          edge_lag = lag;
          edge_noise = noise;
          edge_cells = cells;
        end
      end
      value = '0;
      value[0][7:0] = 8'(tag);
      if (edge_lag < 0) begin
        return value;
      end

      // Follow the run of crossing lags for its peak
      peak_lag = edge_lag;
      for (int lag = edge_lag + 1; lag < lags; lag++) begin
        noise = 0;
        cells = 0;
        for (int k = guard + 1; k <= guard + window; k++) begin
          if (lag - k >= 0) begin
            noise += profile[base + lag - k];
            cells++;
          end
          if (lag + k < lags) begin
            noise += profile[base + lag + k];
            cells++;
          end
        end
        if (!(16 * cells * longint'(profile[base + lag]) > longint'(scale) * noise)) begin
          break;
        end
        if (profile[base + lag] > profile[base + peak_lag]) begin
          peak_lag = lag;
        end
      end
      value[0][8] = 1'b1;
      value[0][27:16] = 12'(edge_lag);
      value[0][43:32] = 12'(peak_lag);
      value[1][33:0] = profile[base + peak_lag];
      value[2][39:0] = 40'(edge_noise);
      value[2][45:40] = 6'(edge_cells);
      return value;
    endfunction

    function automatic report_t report(int occasion);
      report_t value;
      for (int beat = 0; beat < 3; beat++) begin
        value[beat] = expected[3 * occasion + beat];
      end
      return value;
    endfunction

    // Reference set of an occasion: 0 for reference.hex, 1 for reference_new.hex
    function automatic int reference_set(int occasion);
      int set;
      set = setting("reference", occasion);
      if (set < 0 || 512 * set >= reference.size()) begin
        fail($sformatf("%s: occasion %0d needs reference %0d", folder, occasion, set));
      end
      return set;
    endfunction
  endclass

endpackage
