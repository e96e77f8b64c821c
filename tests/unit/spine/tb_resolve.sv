// Leading-edge resolver bench

module tb_resolve;
  import srs_pkg::*;

  localparam int LAG_BITS = (LAGS > 1024) ? 11 : 10;
  localparam int DONE_TIMEOUT = 400;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic                  found = 1'b0;
  logic [LAG_BITS-1:0]   candidate = '0;
  logic                  second_found = 1'b0;
  logic [LAG_BITS-1:0]   second_peak = '0;
  logic [39:0]           noise_sum = '0;
  logic [5:0]            noise_cells = '0;
  logic [1:0]            symbols = '0;
  logic [1:0]            comb_code = '0;
  logic                  next_long = 1'b0;
  logic                  after_long = 1'b0;
  logic [7:0]            scale = 8'd0;
  logic                  in_valid = 1'b0;
  logic [33:0]           in_data = '0;

  logic                  read_request;
  logic                  done;
  logic [11:0]           edge_delay;
  logic [11:0]           report_lag;
  logic [33:0]           report_value;

  longint unsigned       profile [];
  longint unsigned       fields [15];
  int                    errors = 0;
  int                    checked = 0;
  int                    failed_cases = 0;
  int                    corrupt = 0;
  int                    case_limit = 0;
  int                    settle_most [4];
  int                    occasion_most [4];
  int                    read_counts [6];

  srs_resolve u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (start),
    .found        (found),
    .candidate    (candidate),
    .second_found (second_found),
    .second_peak  (second_peak),
    .noise_sum    (noise_sum),
    .noise_cells  (noise_cells),
    .symbols      (symbols),
    .comb_code    (comb_code),
    .next_long    (next_long),
    .after_long   (after_long),
    .scale        (scale),
    .read_request (read_request),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .done         (done),
    .edge_delay   (edge_delay),
    .report_lag   (report_lag),
    .report_value (report_value)
  );

  always #452 clk = ~clk;

  // Print a mismatch and count it; the run fails at the end
  function automatic void complain(input string message);
    $display("Error: %s", message);
    errors++;
  endfunction

  // A member must never arrive while the multiplier is busy
  always @(posedge clk) begin
    if (rst_n && u_dut.load && u_dut.step != '0) begin
      complain($sformatf("member at block lag %0d arrived at step %0d", u_dut.s1_lag, u_dut.step));
    end
  end

  // Stream the profile once, lag 0 first
  task automatic stream_profile();
    for (int lag = 0; lag < LAGS; lag++) begin
      in_valid = 1'b1;
      in_data = 34'(profile[lag]);
      @(negedge clk);
      if (read_request !== 1'b0 || done !== 1'b0) begin
        complain($sformatf("case %0d: request or done during the stream", checked));
      end
    end
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Stream random values with no request, as the CFAR's own pass does
  task automatic stream_unrequested(input int count);
    for (int lag = 0; lag < count; lag++) begin
      in_valid = 1'b1;
      in_data = 34'({$urandom(), $urandom()});
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = '0;
  endtask

  // Run one occasion and compare the three results
  task automatic run_case(input int index);
    int requests;
    int cycles;
    int occasion_cycles;
    int settle_cycles;
    int pause;
    int want_requests;
    bit finished;
    longint unsigned want_delay;
    longint unsigned want_lag;
    longint unsigned want_value;
    int errors_before;
    logic [11:0] held_delay;
    logic [11:0] held_lag;
    logic [33:0] held_value;

    errors_before = errors;
    found = fields[0][0];
    candidate = LAG_BITS'(fields[1]);
    second_found = fields[2][0];
    second_peak = LAG_BITS'(fields[3]);
    noise_sum = 40'(fields[4]);
    noise_cells = 6'(fields[5]);
    symbols = 2'(fields[6]);
    comb_code = 2'(fields[7]);
    next_long = fields[8][0];
    after_long = fields[9][0];
    scale = 8'(fields[10]);
    want_requests = int'(fields[11]);
    want_delay = fields[12];
    want_lag = fields[13];
    want_value = fields[14];
    if (corrupt != 0 && index == 0) begin
      want_value = want_value ^ 64'd1;
    end

    if ($urandom_range(3, 0) == 0) begin
      stream_unrequested($urandom_range(200, 1));
    end
    repeat ($urandom_range(4, 1)) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;

    // Answer each request after 5 to 60 cycles until done
    requests = 0;
    cycles = 0;
    occasion_cycles = 0;
    settle_cycles = 0;
    finished = 0;
    while (!finished && cycles < DONE_TIMEOUT) begin
      if (done === 1'b1) begin
        finished = 1;
      end else if (read_request === 1'b1) begin
        requests++;
        if (requests > 1 && settle_cycles > settle_most[comb_code]) begin
          settle_most[comb_code] = settle_cycles;
        end
        pause = $urandom_range(60, 5);
        repeat (pause) begin
          @(negedge clk);
          if (read_request !== 1'b0) begin
            complain($sformatf("case %0d: read_request longer than one cycle or repeated", index));
          end
        end
        stream_profile();
        cycles = 0;
        settle_cycles = 0;
      end else begin
        @(negedge clk);
        cycles++;
        settle_cycles++;
        occasion_cycles++;
      end
    end
    if (found) begin
      occasion_cycles += requests * LAGS;
      if (occasion_cycles > occasion_most[comb_code]) begin
        occasion_most[comb_code] = occasion_cycles;
      end
    end

    checked++;
    if (!finished) begin
      complain($sformatf("case %0d: no done within %0d cycles", index, DONE_TIMEOUT));
    end else begin
      if (requests != want_requests) begin
        complain($sformatf("case %0d: candidate %0d second %0d/%0d: %0d read requests, expected %0d",
               index, candidate, second_found, second_peak, requests, want_requests));
      end
      if (edge_delay !== 12'(want_delay) || report_lag !== 12'(want_lag) || report_value !== 34'(want_value)) begin
        complain($sformatf("case %0d: candidate %0d second %0d/%0d N %0d K %0d flags %0d%0d scale %0d: got delay %0d lag %0d value %0d, expected delay %0d lag %0d value %0d",
               index, candidate, second_found, second_peak, symbols + 1, 1 << comb_code, next_long, after_long, scale,
               edge_delay, report_lag, report_value, want_delay, want_lag, want_value));
      end
    end
    if (requests < 6) begin
      read_counts[requests]++;
    end

    // The results must hold after done, and done must drop
    held_delay = edge_delay;
    held_lag = report_lag;
    held_value = report_value;
    @(negedge clk);
    if (done !== 1'b0) begin
      complain($sformatf("case %0d: done longer than one cycle", index));
    end
    repeat ($urandom_range(8, 1)) @(negedge clk);
    if (edge_delay !== held_delay || report_lag !== held_lag || report_value !== held_value) begin
      complain($sformatf("case %0d: results changed after done", index));
    end
    if (errors != errors_before) begin
      failed_cases++;
    end
  endtask

  initial begin
    int seed;
    int fd;
    int cases;
    int lags;
    string vectors;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("cases=%d", case_limit));
    if (!$value$plusargs("vectors=%s", vectors)) begin
      vectors = "build/spine/unit/resolve_vectors.hex";
    end
    fd = $fopen(vectors, "r");
    if (fd == 0) begin
      $fatal(1, "tb_resolve: cannot open %s", vectors);
    end
    void'($fscanf(fd, "%h %h", cases, lags));
    if (lags != LAGS) begin
      $fatal(1, "tb_resolve: %s holds %0d lags, the design has %0d", vectors, lags, LAGS);
    end
    if (case_limit > 0 && case_limit < cases) begin
      cases = case_limit;
    end
    $display("tb_resolve: LAGS %0d, seed %0d, %0d cases from %s", LAGS, seed, cases, vectors);
    profile = new[LAGS];

    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (done !== 1'b0 || read_request !== 1'b0) begin
      complain($sformatf("tb_resolve: done or read_request set after reset"));
    end

    for (int index = 0; index < cases; index++) begin
      for (int f = 0; f < 15; f++) begin
        void'($fscanf(fd, "%h", fields[f]));
      end
      for (int lag = 0; lag < LAGS; lag++) begin
        void'($fscanf(fd, "%h", profile[lag]));
      end
      run_case(index);
      if ((index + 1) % 100 == 0) begin
        $display("tb_resolve: %0d cases checked, %0d failed", index + 1, failed_cases);
      end
    end
    $fclose(fd);

    for (int k = 0; k < 4; k++) begin
      $display("tb_resolve: comb %0d, at most %0d cycles from a pass to the next request, %0d from start to done without the read waits",
               1 << k, settle_most[k], occasion_most[k]);
    end
    $display("tb_resolve: cases with 0 to 5 reads: %0d %0d %0d %0d %0d %0d", read_counts[0], read_counts[1],
             read_counts[2], read_counts[3], read_counts[4], read_counts[5]);
    $display("tb_resolve: %0d cases, %0d passed, %0d failed", checked, checked - failed_cases, failed_cases);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_resolve: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
