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
  localparam logic [9:0] REG_REVISION = 10'h002;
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
  localparam logic [9:0] REG_COMB = 10'h01A;
  localparam logic [9:0] REG_MBIST_FAIL0 = 10'h020;

  localparam logic [15:0] ID_VALUE = 16'h5253;
  localparam logic [15:0] REVISION_VALUE = 16'h0001;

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
  localparam int ST_REPORT_HELD = 7;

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

  // Block lags, prefixes and the leading-edge rules' pass distance
  localparam int BLOCK_LAGS = 1024;
  localparam int SHORT_PREFIX_SAMPLES = 72;
  localparam int LONG_PREFIX_SAMPLES = 88;
  localparam int LONG_OFFSET = 16;
  localparam int PASS_DISTANCE = 16;
  localparam int ECHO_MARGIN = 32;
  localparam int SIDELOBE_MARGIN = 112;
  localparam int MISSING_IMAGE = 255;

  typedef logic [2:0][63:0] report_t;

  // Copy rule of one candidate: off, or moving the path to its copy
  typedef enum {COPY_OFF, COPY_MOVE} copy_rule_e;

  // Offsets that the prefixes of an occasion's marks give the leading-edge rules
  typedef struct {
    int image0;
    int image1;
    int offset1;
    bit gap;
  } offsets_t;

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
    int candidate;
    int second;
    int runs;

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

      // The bench's own rules must give the model's reports from the model's profiles
      for (int occasion = 0; occasion < occasions(); occasion++) begin
        if (!(setting("comb", occasion) inside {1, 2, 4, 8})) begin
          fail($sformatf("%s/settings.txt: comb of %0d", folder, setting("comb", occasion)));
        end
        if (search_report(occasion, setting("window", occasion), setting("guard", occasion), setting("scale", occasion),
                          setting("tag", occasion), setting("comb", occasion)) !== report(occasion)) begin
          fail($sformatf("%s: the bench's rules on profile.hex give a report that differs from expected.hex for occasion %0d", folder, occasion));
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

    // Prefix offsets of an occasion, from the marks that its case plays
    function automatic offsets_t occasion_offsets(int occasion);
      offsets_t offsets;
      bit long_marks [$];
      int symbols;
      int blocks;
      bit next_long;
      bit after_long;
      symbols = setting("symbols", occasion);
      blocks = setting("blocks", occasion);
      for (int i = setting("first_mark", occasion); i < tuser.size() && long_marks.size() < symbols + blocks + 1; i++) begin
        if (tuser[i][0]) begin
          long_marks.push_back(tuser[i][1]);
        end
      end
      if (long_marks.size() < symbols + blocks + 1) begin
        fail($sformatf("%s: occasion %0d has %0d of the %0d marks it needs", folder, occasion, long_marks.size(),
                       symbols + blocks + 1));
      end
      next_long = 1'b1;
      after_long = blocks == 2;
      for (int j = 0; j < symbols; j++) begin
        next_long &= long_marks[j + 1];
        if (blocks == 2) begin
          after_long &= long_marks[j + 2];
        end
      end
      offsets.image0 = next_long ? LONG_PREFIX_SAMPLES : SHORT_PREFIX_SAMPLES;
      offsets.image1 = after_long ? LONG_PREFIX_SAMPLES : SHORT_PREFIX_SAMPLES;
      offsets.offset1 = (next_long && blocks == 2) ? LONG_OFFSET : 0;
      offsets.gap = next_long && blocks == 2;
      return offsets;
    endfunction

    function automatic int profile_lags();
      return profile.size() / occasions();
    endfunction

    function automatic longint value_at(int occasion, int lag);
      return longint'(profile[profile_lags() * occasion + lag]);
    endfunction

    // Noise sum and cell count of one lag, without the lags that no symbol covers
    function automatic void noise_of(int occasion, int lag, int window, int guard, bit gap,
                                     output longint noise, output int cells);
      int neighbour;
      noise = 0;
      cells = 0;
      for (int k = guard + 1; k <= guard + window; k++) begin
        for (int side = -1; side <= 1; side += 2) begin
          neighbour = lag + side * k;
          if (neighbour < 0 || neighbour >= profile_lags() || (gap && neighbour >= BLOCK_LAGS && neighbour < BLOCK_LAGS + LONG_OFFSET)) begin
            continue;
          end
          noise += value_at(occasion, neighbour);
          cells++;
        end
      end
    endfunction

    function automatic bit crosses(int occasion, int lag, int window, int guard, int scale, bit gap,
                                   output longint noise, output int cells);
      noise_of(occasion, lag, window, guard, gap, noise, cells);
      return cells > 0 && 16 * longint'(cells) * value_at(occasion, lag) > longint'(scale) * noise;
    endfunction

    // Value of lag u of a block, zero outside the block and the profile
    function automatic longint block_value(int occasion, int base, int u);
      if (u < 0 || u >= BLOCK_LAGS || base + u >= profile_lags()) begin
        return 0;
      end
      return value_at(occasion, base + u);
    endfunction

    // Excess of a block lag over the mean noise, in units of one cell over n
    function automatic logic [127:0] excess(int occasion, int base, int u, longint noise, int cells);
      longint x;
      x = block_value(occasion, base, u) * cells - noise;
      return (x > 0) ? 128'(x) : '0;
    endfunction

    // Sixteen times log2, with the four bits below the leading one as fraction
    function automatic int log_code(logic [127:0] y);
      int top;
      logic [127:0] fraction;
      top = 0;
      for (int i = 0; i < 128; i++) begin
        if (y[i]) begin
          top = i;
        end
      end
      fraction = (y << 4) >> top;
      return 16 * top + int'(fraction[3:0]);
    endfunction

    // Image powers that a path at block lag v casts: E(v) and F(v)
    function automatic logic [127:0] path_weight(int v, int delta, int symbols);
      return 128'(symbols) * 128'((v - delta) * (v - delta));
    endfunction

    function automatic logic [127:0] image_weight(int v, int delta, int symbols);
      return 128'(symbols - 1) * 128'((BLOCK_LAGS + delta - v) * (BLOCK_LAGS + delta - v)) +
             128'((BLOCK_LAGS - v) * (BLOCK_LAGS - v));
    endfunction

    // Sides of block lag v judged as a path: image x(v - D) F(v), path x(v) E(v), noise Z F(v)
    function automatic void member_sides(int occasion, int base, int v, int delta, int symbols, longint noise, int cells,
                                         output logic [127:0] image, output logic [127:0] path,
                                         output logic [127:0] noise_side);
      image = excess(occasion, base, v - delta, noise, cells) * image_weight(v, delta, symbols);
      path = excess(occasion, base, v, noise, cells) * path_weight(v, delta, symbols);
      noise_side = 128'(noise) * image_weight(v, delta, symbols);
    endfunction

    // Distance of a member from its image, or -1 for a member that is not judged
    function automatic int member_distance(int occasion, int base, int v, int delta, int symbols,
                                           longint noise, int cells);
      logic [127:0] image;
      logic [127:0] path;
      logic [127:0] noise_side;
      int distance;
      if (v <= delta) begin
        return -1;
      end
      member_sides(occasion, base, v, delta, symbols, noise, cells, image, path, noise_side);
      if (path <= 4 * noise_side || excess(occasion, base, v, noise, cells) <= 128'(noise)) begin
        return -1;
      end
      if (image == 0) begin
        return MISSING_IMAGE;
      end
      distance = log_code(image) - log_code(path);
      return (distance < 0) ? -distance : distance;
    endfunction

    // Whether a path at v would cast an image clear of the noise of which less than an eighth is found
    function automatic bit image_missing(int occasion, int base, int v, int delta, int symbols, longint noise, int cells);
      logic [127:0] image;
      logic [127:0] path;
      logic [127:0] noise_side;
      if (v <= delta) begin
        return 1'b0;
      end
      member_sides(occasion, base, v, delta, symbols, noise, cells, image, path, noise_side);
      return path > 4 * noise_side && 8 * image < path;
    endfunction

    // Excess of a profile lag over the mean noise, zero outside the profile
    function automatic longint lag_excess(int occasion, int lag, longint noise, int cells);
      longint x;
      if (lag < 0 || lag >= profile_lags()) begin
        return 0;
      end
      x = value_at(occasion, lag) * cells - noise;
      return (x > 0) ? x : 0;
    endfunction

    // Path, reported lag and value of a candidate by its classes alone, and whether a member was chosen by its image
    function automatic void judge(int occasion, offsets_t offsets, int candidate, longint noise, int cells, int comb,
                                  output int delay, output int lag, output longint value, output bit located);
      int symbols;
      int period;
      int base;
      int delta;
      int u;
      int members [$];
      int own_class;
      int chosen;
      int best;
      int distance;
      int later;
      bit beyond;
      symbols = setting("symbols", occasion);
      period = BLOCK_LAGS / comb;
      if (candidate < BLOCK_LAGS) begin
        base = 0;
        delta = offsets.image0;
      end else begin
        base = BLOCK_LAGS + offsets.offset1;
        delta = offsets.image1;
      end
      u = candidate - base;

      // Classes A and B, lower m first
      if (comb == 1) begin
        members.push_back(u);
        if (u + delta < BLOCK_LAGS) begin
          members.push_back(u + delta);
        end
        own_class = 1;
      end else begin
        for (int m = 0; m < comb; m++) begin
          members.push_back(u % period + m * period);
        end
        for (int m = 0; m < comb; m++) begin
          members.push_back((u + delta) % period + m * period);
        end
        own_class = comb;
      end

      // The member whose image fits best, within a factor of two
      chosen = -1;
      best = PASS_DISTANCE + 1;
      foreach (members[i]) begin
        distance = member_distance(occasion, base, members[i], delta, symbols, noise, cells);
        if (distance >= 0 && distance < best) begin
          best = distance;
          chosen = members[i];
        end
      end

      // Else class A's strongest member, or the path one offset on where that member's image is missing
      located = chosen >= 0;
      beyond = 1'b0;
      if (chosen < 0) begin
        chosen = members[0];
        for (int i = 1; i < own_class; i++) begin
          if (block_value(occasion, base, members[i]) > block_value(occasion, base, chosen) ||
              (block_value(occasion, base, members[i]) == block_value(occasion, base, chosen) && members[i] < chosen)) begin
            chosen = members[i];
          end
        end
        later = chosen + delta;
        if (image_missing(occasion, base, chosen, delta, symbols, noise, cells)) begin
          if (later >= BLOCK_LAGS && base == 0) begin
            chosen = later;
            beyond = 1'b1;
          end else if (later < BLOCK_LAGS) begin
            distance = member_distance(occasion, base, later, delta, symbols, noise, cells);
            if (distance < 0 || distance <= 2 * PASS_DISTANCE) begin
              chosen = later;
            end
          end
        end
      end

      lag = base + chosen;
      delay = (base == 0) ? lag : lag + SHORT_PREFIX_SAMPLES;
      if (beyond) begin
        lag -= delta;
        value = value_at(occasion, lag);
      end else begin
        value = (lag < profile_lags()) ? value_at(occasion, lag) : 0;
      end
    endfunction

    // Lag that the copy rule judges for a block-0 result, or -1, and the shift C of its sum
    function automatic int copy_move(int occasion, offsets_t offsets, int lag, longint noise, int cells, int comb,
                                     output int shift);
      int period;
      int phase;
      int strongest;
      int lags [$];
      longint here;
      longint there;
      longint best;
      longint x;
      period = BLOCK_LAGS / comb;
      phase = lag % period;

      // Classes of the lag and of its image in block 0
      here = 0;
      for (int m = 0; m < comb; m++) begin
        here += lag_excess(occasion, phase + m * period, noise, cells);
        here += lag_excess(occasion, phase - offsets.image0 + m * period, noise, cells);
      end

      // The same classes 1,024 and then 1,040 lags on, inside the profile
      shift = 0;
      for (int copy = BLOCK_LAGS; copy <= BLOCK_LAGS + LONG_OFFSET; copy += LONG_OFFSET) begin
        lags.delete();
        for (int m = 0; m < comb; m++) begin
          lags.push_back(copy + phase + m * period);
        end
        for (int m = 0; m < comb; m++) begin
          lags.push_back(copy + phase - offsets.image1 + m * period);
        end
        there = 0;
        strongest = -1;
        best = 0;
        foreach (lags[i]) begin
          if (lags[i] >= profile_lags()) begin
            continue;
          end
          x = lag_excess(occasion, lags[i], noise, cells);
          there += x;
          if (strongest < 0 || x > best || (x == best && lags[i] < strongest)) begin
            strongest = lags[i];
            best = x;
          end
        end
        if (there > here) begin
          shift = copy;
          return strongest;
        end
      end
      return -1;
    endfunction

    // Whether a one-symbol block-0 path at lag holds no more than the prefix echo of the moved result could
    // put there. The echo comes from block lag u = result - shift of block 1 with an amplitude of at most
    // lag - u + 72 against the path's 1,024 - lag. A margin of 32 in log code is a factor of four in power.
    function automatic bit echo_fits(int occasion, offsets_t offsets, int lag, int result, int shift, longint noise,
                                     int cells);
      int echo;
      longint held;
      longint there;
      echo = result - shift;
      held = lag_excess(occasion, lag, noise, cells) + lag_excess(occasion, lag - offsets.image0, noise, cells);
      there = lag_excess(occasion, lag + shift, noise, cells) +
              lag_excess(occasion, lag + shift - offsets.image1, noise, cells);
      if (held == 0) begin
        return 1'b1;
      end
      if (lag < echo || there == 0) begin
        return 1'b0;
      end
      return log_code(128'(held)) + 2 * log_code(128'(BLOCK_LAGS - lag)) <=
             log_code(128'(there)) + 2 * log_code(128'(lag - echo + SHORT_PREFIX_SAMPLES)) + ECHO_MARGIN;
    endfunction

    // Whether a one-symbol block-0 path at lag holds no more than a sidelobe of the part of a block-1 path that
    // block 0 holds. From the path's block lag u on, block 0 holds lag - u + 72 of its samples out of step with
    // the reference, against (1,024 - u)^2 at the path's own lag. A margin of 112 in log code is a factor of 128.
    function automatic bit later_fits(int occasion, offsets_t offsets, int lag, int found_delay, longint noise,
                                      int cells);
      int position;
      int start;
      longint held;
      longint there;
      position = path_lag(found_delay);
      if (position < BLOCK_LAGS + offsets.offset1) begin
        return 1'b0;
      end
      start = position - BLOCK_LAGS - offsets.offset1;
      held = lag_excess(occasion, lag, noise, cells) + lag_excess(occasion, lag - offsets.image0, noise, cells);
      there = lag_excess(occasion, position, noise, cells);
      if (held == 0) begin
        return 1'b1;
      end
      if (lag < start || there == 0) begin
        return 1'b0;
      end
      return log_code(128'(held)) + 2 * log_code(128'(BLOCK_LAGS - start)) <=
             log_code(128'(there)) + log_code(128'(lag - start + SHORT_PREFIX_SAMPLES)) + SIDELOBE_MARGIN;
    endfunction

    // Path that explains a candidate lag, after the copy rule. A path chosen by its image moves only to the copy
    // of its own lag or of its image, while class A's strongest member can move anywhere in the classes. With
    // one symbol the kept path must also be no more than the result's echo or, for the second peak, a sidelobe
    // of the first candidate's path at found_delay (-1 where that path is not in block 1).
    function automatic void resolve(int occasion, offsets_t offsets, int candidate, longint noise, int cells, int comb,
                                    copy_rule_e copies, int found_delay, output int delay, output int lag,
                                    output longint value);
      int moved;
      int shift;
      int moved_delay;
      int moved_lag;
      longint moved_value;
      bit located;
      bit unused;
      bit copy;
      bit echo;
      judge(occasion, offsets, candidate, noise, cells, comb, delay, lag, value, located);
      if (copies == COPY_OFF || lag >= BLOCK_LAGS || setting("blocks", occasion) != 2) begin
        return;
      end
      moved = copy_move(occasion, offsets, lag, noise, cells, comb, shift);
      if (moved < 0) begin
        return;
      end
      judge(occasion, offsets, moved, noise, cells, comb, moved_delay, moved_lag, moved_value, unused);
      copy = !located || moved_lag - shift == lag || moved_lag - shift == lag - offsets.image1;
      echo = setting("symbols", occasion) > 1 || echo_fits(occasion, offsets, lag, moved_lag, shift, noise, cells) ||
             (found_delay >= 0 && later_fits(occasion, offsets, lag, found_delay, noise, cells));
      if (copy && echo) begin
        delay = moved_delay;
        lag = moved_lag;
        value = moved_value;
      end
    endfunction

    // Profile lag of a path's delay
    function automatic int path_lag(int delay);
      return (delay < BLOCK_LAGS + SHORT_PREFIX_SAMPLES) ? delay : delay - SHORT_PREFIX_SAMPLES;
    endfunction

    // Whether a lag is in the replica class of a path or of its image, in the path's block
    function automatic bit explained(int lag, int delay, offsets_t offsets, int comb);
      int period;
      int path_base;
      int lag_base;
      int delta;
      int difference;
      period = BLOCK_LAGS / comb;
      if (delay < BLOCK_LAGS + SHORT_PREFIX_SAMPLES) begin
        path_base = 0;
        delta = offsets.image0;
      end else begin
        path_base = BLOCK_LAGS + offsets.offset1;
        delta = offsets.image1;
      end
      lag_base = (lag < BLOCK_LAGS) ? 0 : BLOCK_LAGS + offsets.offset1;
      if (lag_base != path_base) begin
        return 1'b0;
      end
      difference = (lag - lag_base) - (path_lag(delay) - path_base) + 2 * BLOCK_LAGS;
      return difference % period == 0 || (difference + delta) % period == 0;
    endfunction

    // Report of the summed profile that the model wrote, for any CFAR setting and comb, from the
    // specification's CFAR and leading-edge rules. The profile depends on neither. Without
    // gap, the lags that no symbol covers count as noise cells, and without second_run the
    // second run of crossing lags is never judged.
    function automatic report_t search_report(int occasion, int window, int guard, int scale, int tag, int comb,
                                              bit gap = 1'b1, bit second_run = 1'b1);
      report_t value;
      offsets_t offsets;
      int first_lag;
      int peak_lag;
      int delay;
      int lag;
      longint peak_value;
      longint noise;
      longint edge_noise;
      int cells;
      int edge_cells;
      bit hit;
      bit in_run;
      int second_delay;
      int second_lag;
      longint second_value;
      int found_delay;
      offsets = occasion_offsets(occasion);
      gap &= offsets.gap;
      value = '0;
      value[0][7:0] = 8'(tag);
      first_lag = -1;
      candidate = -1;
      second = -1;
      runs = 0;
      for (int probe = 0; probe < profile_lags(); probe++) begin
        if (crosses(occasion, probe, window, guard, scale, gap, noise, cells)) begin
          first_lag = probe;
          edge_noise = noise;
          edge_cells = cells;
          break;
        end
      end
      if (first_lag < 0) begin
        return value;
      end

      // Peaks of the first two runs of crossing lags, and the number of runs
      peak_lag = first_lag;
      second = -1;
      runs = 1;
      in_run = 1'b1;
      for (int probe = first_lag + 1; probe < profile_lags(); probe++) begin
        hit = crosses(occasion, probe, window, guard, scale, gap, noise, cells);
        if (hit && !in_run) begin
          runs++;
        end
        in_run = hit;
        if (hit && runs == 1 && value_at(occasion, probe) > value_at(occasion, peak_lag)) begin
          peak_lag = probe;
        end
        if (hit && runs == 2 && (second < 0 || value_at(occasion, probe) > value_at(occasion, second))) begin
          second = probe;
        end
      end
      candidate = peak_lag;

      resolve(occasion, offsets, peak_lag, edge_noise, edge_cells, comb, COPY_MOVE, -1, delay, lag, peak_value);

      // A second run before the first candidate's path, outside its classes, can hold an earlier path. A first
      // path in block 1 is the later path of the second peak's one-symbol test.
      if (second_run && second >= 0 && path_lag(delay) > second && !explained(second, delay, offsets, comb)) begin
        found_delay = (path_lag(delay) >= BLOCK_LAGS + offsets.offset1) ? delay : -1;
        resolve(occasion, offsets, second, edge_noise, edge_cells, comb, COPY_MOVE, found_delay, second_delay,
                second_lag, second_value);
        if (second_delay < delay) begin
          delay = second_delay;
          lag = second_lag;
          peak_value = second_value;
        end
      end
      value[0][8] = 1'b1;
      value[0][27:16] = 12'(delay);
      value[0][43:32] = 12'(lag);
      value[1][33:0] = 34'(peak_value);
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
