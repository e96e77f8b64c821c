// Accumulator testbench

`timescale 1ns / 1ps

module tb_accum;

  import srs_pkg::*;

  localparam int UNITS = BFLY_UNITS;
  localparam longint MAX32 = 64'hFFFF_FFFF;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic         cmd_valid = 1'b0;
  part_op_e     cmd_op = OP_NONE;
  logic         cmd_block = 1'b0;
  logic         cmd_first = 1'b0;
  logic         cmd_long = 1'b0;
  logic [5:0]   cmd_shift = '0;

  logic         arm;
  logic         block_start;
  logic         read_start;
  logic [9:0]   seg0;
  logic [9:0]   seg1;
  logic         block;
  logic         first;
  logic         long_prefix;
  logic [5:0]   shift;

  logic                       lag_valid = 1'b0;
  logic [9:0]                 lag_index = '0;
  logic [UNITS-1:0][31:0]     lag_data = '0;
  logic [4:0]                 lag_exponent = '0;

  logic         prof_valid;
  logic [31:0]  prof_data;

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_part_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_seg0 ('0), .cmd_seg1 ('0),
    .cmd_block (cmd_block), .cmd_first (cmd_first), .cmd_long (cmd_long), .cmd_shift (cmd_shift),
    .arm (arm), .block_start (block_start), .read_start (read_start),
    .seg0 (seg0), .seg1 (seg1), .block (block), .first (first), .long_prefix (long_prefix), .shift (shift)
  );

  srs_accum u_accum (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .mbist_mode (1'b0),
    .block_start (block_start), .block (block), .first (first), .long_prefix (long_prefix),
    .shift (shift), .read_start (read_start),
    .lag_valid (lag_valid), .lag_index (lag_index), .lag_data (lag_data), .lag_exponent (lag_exponent),
    .prof_valid (prof_valid), .prof_data (prof_data),
    .bist_op ('0), .bist_clear (1'b0), .bist_fail ()
  );

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endfunction

  // Reference arithmetic
  longint profile [0:2047];

  function automatic longint power(logic [31:0] lag, int exponent, int power_shift);
    longint i_part;
    longint q_part;
    longint q;
    int scale;
    i_part = longint'(signed'(lag[31:16]));
    q_part = longint'(signed'(lag[15:0]));
    q = i_part * i_part + q_part * q_part;
    scale = 2 * exponent - power_shift;
    if (scale < 0) return q >>> (-scale);
    if (q == 0) return 0;
    if (scale >= 32) return MAX32;
    return ((q << scale) > MAX32) ? MAX32 : (q << scale);
  endfunction

  // Lag value of a kind: 0 random, 1 extremes, 2 small
  function automatic logic [31:0] lag_value(int kind);
    logic [15:0] i_part;
    logic [15:0] q_part;
    i_part = 16'($urandom);
    q_part = 16'($urandom);
    if (kind == 1) begin
      i_part = ($urandom % 2 == 1) ? 16'h8000 : 16'h7FFF;
      q_part = ($urandom % 2 == 1) ? 16'h8000 : 16'(-($urandom % 4));
    end else if (kind == 2) begin
      i_part = 16'(int'($urandom % 64) - 32);
      q_part = 16'(int'($urandom % 64) - 32);
    end
    return {i_part, q_part};
  endfunction

  // Run one block: command, then the lags with optional gaps
  int block_count = 0;

  task automatic run_block(int block_number, bit first_symbol, bit long_next, int exponent, int power_shift,
                           int kind, bit gaps);
    int base;
    longint value;
    $display("tb_accum: block %0d first %0d long %0d exponent %0d shift %0d (2e-P %0d) kind %0d gaps %0d",
             block_number, first_symbol, long_next, exponent, power_shift, 2 * exponent - power_shift, kind, gaps);
    cmd_valid <= 1'b1;
    cmd_op <= OP_BLOCK;
    cmd_block <= 1'(block_number);
    cmd_first <= first_symbol;
    cmd_long <= long_next;
    cmd_shift <= 6'(power_shift);
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
    repeat (30) @(negedge clk);

    base = (block_number == 0) ? 0 : (long_next ? 1040 : 1024);
    if (block_number == 1 && first_symbol && long_next) begin
      for (int lag = 1024; lag < 1040; lag++) profile[lag] = 0;
    end
    for (int beat = 0; beat < 1024 / UNITS; beat++) begin
      while (gaps && ($urandom % 3) == 0) begin
        lag_valid <= 1'b0;
        @(negedge clk);
      end
      lag_valid <= 1'b1;
      lag_index <= 10'(beat * UNITS);
      lag_exponent <= 5'(exponent);
      for (int u = 0; u < UNITS; u++) begin
        logic [31:0] data;
        int lag;
        data = lag_value(kind);
        lag_data[u] <= data;
        lag = base + beat * UNITS + u;
        if (lag < 2048) begin
          value = power(data, exponent, power_shift);
          profile[lag] = first_symbol ? value : ((profile[lag] + value > MAX32) ? MAX32 : profile[lag] + value);
        end
      end
      @(negedge clk);
    end
    lag_valid <= 1'b0;
    repeat (20) @(negedge clk);
    block_count++;
  endtask

  // Read the profile back and compare every lag, sampling between edges
  task automatic read_profile(output int lead);
    int count;
    int lag;
    @(negedge clk);
    cmd_valid <= 1'b1;
    cmd_op <= OP_READ;
    count = 0;
    @(negedge clk);
    count++;
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
    lead = -1;
    lag = 0;
    while (lag < LAGS) begin
      @(negedge clk);
      count++;
      if (prof_valid) begin
        if (lead < 0) lead = count;
        check(longint'(prof_data) == profile[lag],
              $sformatf("profile lag %0d: %0d, expected %0d", lag, prof_data, profile[lag]));
        lag++;
      end else if (lead >= 0) begin
        check(0, $sformatf("profile stream paused at lag %0d", lag));
        lag++;
      end else if (count > 20) begin
        check(0, "profile never started");
        break;
      end
    end
    @(negedge clk);
    check(!prof_valid, "profile runs past the last lag");
  endtask

  int lead;

  // Show the state after a symbol and check the readout lead
  task automatic report(int symbol, int measured_lead);
    int saturated;
    int zero;
    saturated = 0;
    zero = 0;
    for (int lag = 0; lag < LAGS; lag++) begin
      if (profile[lag] == MAX32) saturated++;
      if (profile[lag] == 0) zero++;
    end
    $display("tb_accum: symbol %0d read back, %0d saturated and %0d zero lags of %0d, first lag %0d cycles after the command",
             symbol, saturated, zero, LAGS, measured_lead);
    check(measured_lead == READ_LEAD - 1,
          $sformatf("readout lead %0d, expected %0d before the output register", measured_lead, READ_LEAD - 1));
  endtask

  initial begin
    $display("tb_accum: reset, BFLY_UNITS %0d, LAGS %0d", UNITS, LAGS);
    repeat (4) @(negedge clk);
    rst_n <= 1'b1;
    repeat (2) @(negedge clk);
    check(!prof_valid, "profile valid after reset");

    // Leave a previous occasion's profile in the macros
    run_block(0, 1'b1, 1'b0, 4, 0, 0, 1'b0);
    if (BLOCKS > 1) run_block(1, 1'b1, 1'b0, 4, 0, 0, 1'b0);
    read_profile(lead);

    // Symbol 0 writes, block 1 after a long prefix zeros lags 1,024 to 1,039
    run_block(0, 1'b1, 1'b0, 1, 1, 0, 1'b0);
    if (BLOCKS > 1) run_block(1, 1'b1, 1'b1, 3, 20, 0, 1'b0);
    read_profile(lead);
    report(0, lead);

    // Symbol 1 adds, with a zero and a negative scale, and gaps between beats
    run_block(0, 1'b0, 1'b0, 0, 0, 2, UNITS < 4);
    if (BLOCKS > 1) run_block(1, 1'b0, 1'b0, 23, 63, 0, UNITS < 4);
    read_profile(lead);
    report(1, lead);

    // Symbol 2 saturates sums in the lower half
    run_block(0, 1'b0, 1'b0, 1, 1, 1, 1'b0);
    if (BLOCKS > 1) run_block(1, 1'b0, 1'b0, 12, 10, 2, 1'b0);
    read_profile(lead);
    report(2, lead);

    // Symbol 3 saturates the power; a long prefix leaves lags 1,024 to 1,039 alone
    run_block(0, 1'b0, 1'b0, 23, 0, 2, 1'b0);
    if (BLOCKS > 1) run_block(1, 1'b0, 1'b1, 4, 9, 2, 1'b0);
    read_profile(lead);
    report(3, lead);

    if (errors == 0) begin
      $display("tb_accum: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_accum: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
