// Profile readout length

`timescale 1ns / 1ps

module tb_readout;

  import srs_pkg::*;

  localparam int QUIET_CYCLES = 3 * LAGS;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         cmd_valid = 1'b0;
  part_op_e     cmd_op = OP_NONE;

  logic         arm;
  logic         block_start;
  logic         read_start;
  logic [9:0]   seg0;
  logic [9:0]   seg1;
  logic         block;
  logic         first;
  logic         long_prefix;
  logic [5:0]   shift;
  logic         prof_valid;
  logic [31:0]  prof_data;

  logic [31:0]  stream [2][LAGS];
  int errors = 0;

  always #0.5 clk = ~clk;

  srs_part_ctrl u_ctrl (
    .clk (clk), .rst_n (rst_n),
    .cmd_valid (cmd_valid), .cmd_op (cmd_op), .cmd_seg0 ('0), .cmd_seg1 ('0),
    .cmd_block (1'b0), .cmd_first (1'b0), .cmd_long (1'b0), .cmd_shift ('0),
    .arm (arm), .block_start (block_start), .read_start (read_start),
    .seg0 (seg0), .seg1 (seg1), .block (block), .first (first), .long_prefix (long_prefix), .shift (shift)
  );

  srs_accum u_accum (
    .clk (clk), .rst_n (rst_n), .test_mode (1'b0), .mbist_mode (1'b0),
    .block_start (block_start), .block (block), .first (first), .long_prefix (long_prefix),
    .shift (shift), .read_start (read_start),
    .lag_valid (1'b0), .lag_index ('0), .lag_data ('0), .lag_exponent ('0),
    .prof_valid (prof_valid), .prof_data (prof_data),
    .bist_op ('0), .bist_clear (1'b0), .bist_fail ()
  );

  function automatic void check(bit condition, string name, string text);
    if (!condition) begin
      $error("%s: %s", name, text);
      errors++;
    end
  endfunction

  // Send OP_READ and take the stream: one lag a cycle, LAGS lags, then nothing
  task automatic read_profile(input int number);
    int lead;
    int taken;
    int extra;
    @(negedge clk);
    cmd_valid = 1'b1;
    cmd_op = OP_READ;
    @(negedge clk);
    cmd_valid = 1'b0;
    cmd_op = OP_NONE;

    // Find the first lag, no later than READ_LEAD cycles after the command
    lead = 1;
    while (prof_valid !== 1'b1 && lead <= READ_LEAD + 1) begin
      @(posedge clk);
      #0.1;
      lead++;
    end
    check(prof_valid === 1'b1 && lead <= READ_LEAD, "readout_start",
          $sformatf("read %0d: prof_valid is %b %0d cycles after the command", number, prof_valid, lead));

    // Take the stream without a gap
    taken = 0;
    while (prof_valid === 1'b1 && taken < LAGS) begin
      stream[number % 2][taken] = prof_data;
      taken++;
      @(posedge clk);
      #0.1;
    end
    check(taken == LAGS, "readout_length", $sformatf("read %0d: stream broke after %0d of %0d lags", number,
                                                      taken, LAGS));

    // Nothing follows the last lag until the next command
    extra = 0;
    for (int c = 0; c < QUIET_CYCLES; c++) begin
      if (prof_valid !== 1'b0) begin
        extra++;
      end
      @(posedge clk);
      #0.1;
    end
    check(extra == 0, "readout_length",
          $sformatf("read %0d: prof_valid high in %0d of the %0d cycles after lag %0d", number, extra,
                    QUIET_CYCLES, LAGS - 1));
    $display("tb_readout: read %0d: first lag %0d cycles after the command, %0d lags, %0d extra cycles",
             number, lead, taken, extra);
  endtask

  initial begin
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    $display("tb_readout: reset released");

    // Two reads give one profile, since the readout leaves it as it is
    read_profile(0);
    read_profile(1);
    for (int lag = 0; lag < LAGS; lag++) begin
      check(stream[0][lag] === stream[1][lag], "readout_repeat",
            $sformatf("lag %0d read %08h, then %08h", lag, stream[0][lag], stream[1][lag]));
    end
    read_profile(2);

    if (errors == 0) begin
      $display("tb_readout: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_readout: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
