// Profile readout across a core reset

`timescale 1ns / 1ps

module tb_readout_reset;

  import srs_pkg::*;

  localparam int RESET_CYCLES = 128;
  localparam int LAGS_BEFORE_RESET = 300;

  // A reset at the port takes a few edges to reach the profile output
  localparam int RESET_REACH = 8;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                          cmd_valid = 1'b0;
  logic [1:0]                    cmd_op = OP_NONE;
  logic                          prof_valid;
  logic [31:0]                   prof_data;
  logic                          bist_done;
  logic [PART_MACROS-1:0]        bist_fail;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (1'b1),
    .smp_valid  (1'b0),
    .smp_data   ('0),
    .smp_mark   (1'b0),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_seg0   ('0),
    .cmd_seg1   ('0),
    .cmd_block  (1'b0),
    .cmd_first  (1'b0),
    .cmd_long   (1'b0),
    .cmd_shift  ('0),
    .ref_valid  (1'b0),
    .ref_data   ('0),
    .prof_valid (prof_valid),
    .prof_data  (prof_data),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .mbist_mode (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $display("tb_readout_reset: check failed: %s", what);
      errors++;
    end
  endfunction

  task automatic send_read();
    cmd_valid <= 1'b1;
    cmd_op <= OP_READ;
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
  endtask

  // Count the lags of a readout up to a limit, and the cycles to the first
  task automatic count_lags(int limit, int timeout, output int lags, output int lead);
    lags = 0;
    lead = -1;
    for (int n = 1; n <= timeout && lags < limit; n++) begin
      if (prof_valid === 1'b1) begin
        if (lead < 0) lead = n;
        lags++;
      end
      @(negedge clk);
    end
  endtask

  initial begin
    int lags;
    int lead;
    int stray;

    // Power up in reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    check(prof_valid === 1'b0, "profile valid after power-up");

    // Start a readout and stop it part way with a core reset
    $display("tb_readout_reset: read, then reset after %0d lags", LAGS_BEFORE_RESET);
    send_read();
    count_lags(LAGS_BEFORE_RESET, LAGS + 100, lags, lead);
    check(lags == LAGS_BEFORE_RESET && lead == 1 + READ_LEAD, "first readout did not start");
    rst_n <= 1'b0;
    stray = 0;
    for (int n = 0; n < RESET_CYCLES; n++) begin
      if (n >= RESET_REACH && prof_valid !== 1'b0) stray++;
      @(negedge clk);
    end
    $display("tb_readout_reset: %0d profile words in reset", stray);
    check(stray == 0, "profile stream in reset");

    // Nothing may come out until the next OP_READ, for longer than a whole readout
    rst_n <= 1'b1;
    stray = 0;
    for (int n = 0; n < LAGS + 100; n++) begin
      if (prof_valid !== 1'b0) stray++;
      @(negedge clk);
    end
    $display("tb_readout_reset: %0d profile words after the reset without a read", stray);
    check(stray == 0, "profile words after the reset without OP_READ");

    // A new read sends the whole profile
    send_read();
    count_lags(LAGS + 1, LAGS + 100, lags, lead);
    $display("tb_readout_reset: second readout, %0d lags, first %0d cycles after the command at the port",
             lags, lead);
    check(lags == LAGS, "profile length after the reset");
    check(lead == 1 + READ_LEAD, "profile lead after the reset");

    if (errors == 0) begin
      $display("tb_readout_reset: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_readout_reset: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
