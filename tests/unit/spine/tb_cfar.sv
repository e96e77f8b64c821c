// CFAR unit bench

module tb_cfar;
  import srs_pkg::*;

  localparam int LAG_BITS = (LAGS > 1024) ? 11 : 10;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  start = 1'b0;
  logic [1:0]            window_code = 2'd0;
  logic [2:0]            guard = 3'd0;
  logic [7:0]            scale = 8'd0;
  logic                  gap = 1'b0;
  logic                  in_valid = 1'b0;
  logic [33:0]           in_data = '0;

  logic                  done;
  logic                  found;
  logic [LAG_BITS-1:0]   edge_lag;
  logic [LAG_BITS-1:0]   peak_lag;
  logic [33:0]           peak_value;
  logic [39:0]           noise_sum;
  logic [5:0]            noise_cells;
  logic                  second_found;
  logic [LAG_BITS-1:0]   second_peak;

  longint unsigned       profile [];
  int                    errors = 0;
  int                    checked = 0;
  int                    found_count = 0;
  int                    second_count = 0;
  int                    corrupt = 0;
  int                    rounds = 2;

  srs_cfar u_dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_mode    (1'b0),
    .start        (start),
    .window_code  (window_code),
    .guard        (guard),
    .scale        (scale),
    .gap          (gap),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .done         (done),
    .found        (found),
    .edge_lag     (edge_lag),
    .peak_lag     (peak_lag),
    .peak_value   (peak_value),
    .noise_sum    (noise_sum),
    .noise_cells  (noise_cells),
    .second_found (second_found),
    .second_peak  (second_peak)
  );

  always #452 clk = ~clk;

  // Fill the profile with one of several shapes
  task automatic make_profile(input int shape);
    longint unsigned ceiling;
    ceiling = 64'h3_FFFF_FFFF;
    for (int lag = 0; lag < LAGS; lag++) begin
      case (shape)
        0: profile[lag] = longint'($urandom_range(1000, 0));
        1: profile[lag] = {$urandom(), $urandom()} & ceiling;
        2: profile[lag] = 0;
        3: profile[lag] = ceiling;
        default: profile[lag] = longint'($urandom_range(4000, 100));
      endcase
    end
    if (shape == 0 || shape == 4 || shape == 5) begin
      int peaks;
      peaks = $urandom_range(6, 1);
      for (int p = 0; p < peaks; p++) begin
        int at;
        int spread;
        longint unsigned height;
        at = $urandom_range(LAGS - 1, 0);
        if (shape == 5) begin
          at = (p % 2 == 0) ? $urandom_range(20, 0) : LAGS - 1 - $urandom_range(20, 0);
        end
        height = longint'($urandom_range(200000, 2000));
        spread = $urandom_range(4, 0);
        for (int i = at - spread; i <= at + spread; i++) begin
          if (i >= 0 && i < LAGS) begin
            profile[i] = height - longint'(($urandom_range(3, 0)) * 100);
          end
        end
      end
    end
  endtask

  // Stream one profile and compare the report
  task automatic run_one(input int code, input int guard_cells, input int factor, input int shape);
    cfar_golden_pkg::result_t g;
    bit g_found;
    int g_edge;
    int g_peak_lag;
    longint unsigned g_peak;
    longint unsigned g_noise;
    int g_cells;
    int width;
    int wait_cycles;
    width = 2 << code;
    make_profile(shape);

    // Zero the gap's lags in one profile of three, as the partitions do
    gap = (LAGS > 1024) && ($urandom_range(2, 0) == 0);
    if (gap) begin
      for (int lag = 1024; lag < 1040; lag++) begin
        profile[lag] = 0;
      end
    end
    g = cfar_golden_pkg::search(profile, width, guard_cells, factor, gap);
    g_found = g.found;
    g_edge = g.edge_lag;
    g_peak_lag = g.peak_lag;
    g_peak = g.peak_value;
    g_noise = g.noise_sum;
    g_cells = g.noise_cells;
    // Let the last profile leave the delay line, as the block time does in the spine
    repeat (64) @(negedge clk);
    window_code = 2'(code);
    guard = 3'(guard_cells);
    scale = 8'(factor);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (8) @(negedge clk);
    for (int lag = 0; lag < LAGS; lag++) begin
      in_valid = 1'b1;
      in_data = 34'(profile[lag]);
      if (corrupt != 0 && g_found && lag == g_edge) begin
        in_data = 34'(profile[lag] + 1);
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = '0;
    wait_cycles = 0;
    while (!done && wait_cycles < 200) begin
      @(negedge clk);
      wait_cycles++;
    end
    checked++;
    if (!done) begin
      $error("window %0d guard %0d: no done", width, guard_cells);
      errors++;
    end else if (found !== g_found
                 || (g_found && (edge_lag !== LAG_BITS'(g_edge) || peak_lag !== LAG_BITS'(g_peak_lag)
                                 || peak_value !== 34'(g_peak) || noise_sum !== 40'(g_noise)
                                 || noise_cells !== 6'(g_cells) || second_found !== g.second_found
                                 || (g.second_found && second_peak !== LAG_BITS'(g.second_peak))))
                 || (!g_found && (edge_lag !== '0 || peak_lag !== '0 || peak_value !== '0
                                  || noise_sum !== '0 || noise_cells !== '0))) begin
      $error("window %0d guard %0d scale %0d shape %0d: got found %0d edge %0d peak %0d at %0d Z %0d n %0d, expected found %0d edge %0d peak %0d at %0d Z %0d n %0d",
             width, guard_cells, factor, shape, found, edge_lag, peak_value, peak_lag, noise_sum, noise_cells,
             g_found, g_edge, g_peak, g_peak_lag, g_noise, g_cells);
      errors++;
    end
    if (g_found) begin
      found_count++;
    end
    if (g.second_found) begin
      second_count++;
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("rounds=%d", rounds));
    $display("tb_cfar: LAGS %0d, seed %0d, rounds %0d", LAGS, seed, rounds);
    profile = new[LAGS];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);
    for (int code = 0; code < 4; code++) begin
      for (int g = 0; g < 8; g++) begin
        for (int r = 0; r < rounds; r++) begin
          int shape;
          int factor;
          shape = (r == 0) ? 5 : $urandom_range(5, 0);
          factor = (r % 2 == 0) ? $urandom_range(255, 0) : 8'h80 + $urandom_range(64, 0);
          run_one(code, g, factor, shape);
        end
      end
      $display("tb_cfar: window %0d done, %0d profiles checked, %0d errors", 2 << code, checked, errors);
    end
    if (corrupt != 0) begin
      run_one(0, 0, 128, 0);
    end
    $display("tb_cfar: %0d profiles, %0d with a crossing, %0d with a second run", checked, found_count, second_count);
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_cfar: %0d mismatches", errors);
    end
    $finish;
  end

endmodule
