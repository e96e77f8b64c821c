// Block settings taken from the command alone

`timescale 1ns / 1ps

module tb_block_fields;

  import srs_pkg::*;

  localparam int UNITS = BFLY_UNITS;
  localparam int RUNS = 2 * BLOCKS;
  localparam int FILL_SAMPLES = 3300;
  localparam int RING_SAMPLES = 4096;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic                          smp_valid = 1'b0;
  logic [31:0]                   smp_data = '0;
  logic                          smp_mark = 1'b0;
  logic                          cmd_valid = 1'b0;
  logic [1:0]                    cmd_op = OP_NONE;
  logic [9:0]                    cmd_seg0 = '0;
  logic [9:0]                    cmd_seg1 = '0;
  logic                          cmd_block = 1'b0;
  logic                          cmd_first = 1'b0;
  logic                          cmd_long = 1'b0;
  logic [5:0]                    cmd_shift = '0;
  logic                          ref_valid = 1'b0;
  logic [32*UNITS-1:0]           ref_data = '0;
  logic                          prof_valid;
  logic [31:0]                   prof_data;
  logic                          bist_done;
  logic [PART_MACROS-1:0]        bist_fail;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  logic [31:0]  samples [0:RING_SAMPLES-1];
  logic [127:0] reference [0:511];
  logic [35:0]  blocks [0:RUNS-1];
  logic [31:0]  profile [0:LAGS-1];

  int errors = 0;
  int cycle = 0;
  int unsigned noise = 32'h1234_5678;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle++;

  srs_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (1'b1),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .smp_mark   (smp_mark),
    .cmd_valid  (cmd_valid),
    .cmd_op     (cmd_op),
    .cmd_seg0   (cmd_seg0),
    .cmd_seg1   (cmd_seg1),
    .cmd_block  (cmd_block),
    .cmd_first  (cmd_first),
    .cmd_long   (cmd_long),
    .cmd_shift  (cmd_shift),
    .ref_valid  (ref_valid),
    .ref_data   (ref_data),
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
      $display("tb_block_fields: check failed: %s", what);
      errors++;
    end
  endfunction

  // Step to the next cycle. The settings fields mean something only beside
  // OP_BLOCK, so every other cycle drives them with noise.
  task automatic tick();
    noise = noise * 32'd1103515245 + 32'd12345;
    cmd_seg0 <= noise[31:22];
    cmd_seg1 <= noise[21:12];
    cmd_shift <= noise[11:6];
    cmd_block <= noise[5];
    cmd_first <= noise[4];
    cmd_long <= noise[3];
    @(negedge clk);
  endtask

  task automatic wait_until(int target);
    while (cycle < target) tick();
  endtask

  task automatic send_op(part_op_e op);
    cmd_valid <= 1'b1;
    cmd_op <= op;
    tick();
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
  endtask

  // Stream samples from the vector file, every 'gap' cycles
  task automatic stream(int from, int to, int gap);
    for (int n = from; n < to; n++) begin
      smp_valid <= 1'b1;
      smp_data <= samples[n];
      smp_mark <= (n == 0);
      @(negedge clk);
      smp_valid <= 1'b0;
      smp_mark <= 1'b0;
      repeat (gap - 1) @(negedge clk);
    end
  endtask

  // Issue one block with its reference beats, REF_LEAD cycles after the command register
  task automatic run_block(int run);
    logic [35:0] fields;
    int command_cycle;
    fields = blocks[run];
    cmd_valid <= 1'b1;
    cmd_op <= OP_BLOCK;
    cmd_seg0 <= fields[33:24];
    cmd_seg1 <= fields[23:14];
    cmd_block <= fields[13];
    cmd_first <= fields[12];
    cmd_long <= fields[11];
    cmd_shift <= fields[10:5];
    command_cycle = cycle;
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
    wait_until(command_cycle + 1 + REF_LEAD);
    for (int beat = 0; beat < 2048 / UNITS; beat++) begin
      ref_valid <= 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        int point;
        point = beat * UNITS + u;
        ref_data[32*u +: 32] <= reference[point / 4][32*(point % 4) +: 32];
      end
      tick();
    end
    ref_valid <= 1'b0;
    wait_until(command_cycle + BLOCK_CYCLES);
    $display("tb_block_fields: block %0d sent (seg0 %0d seg1 %0d block %0d first %0d long %0d shift %0d)",
             run, fields[33:24], fields[23:14], fields[13], fields[12], fields[11], fields[10:5]);
  endtask

  initial begin
    string vectors;
    int command_cycle;
    int lead;
    int lag;
    int mismatches;

    if (!$value$plusargs("vectors=%s", vectors)) vectors = ".";
    $readmemh({vectors, "/samples.hex"}, samples);
    $readmemh({vectors, "/reference.hex"}, reference);
    $readmemh({vectors, "/blocks.hex"}, blocks);
    $readmemh({vectors, "/profile.hex"}, profile);

    repeat (8) tick();
    rst_n <= 1'b1;
    repeat (4) tick();

    // Arm and fill the ring; the first sample carries the mark
    $display("tb_block_fields: arm and fill the ring");
    send_op(OP_ARM);
    repeat (3) tick();
    fork
      stream(0, FILL_SAMPLES, 1);
      wait_until(cycle + FILL_SAMPLES + 2);
    join

    // Run the blocks while samples go on arriving at the nominal rate
    fork
      stream(FILL_SAMPLES, RING_SAMPLES, 36);
    join_none
    for (int run = 0; run < RUNS; run++) run_block(run);

    // Read the profile back and compare it with the model
    command_cycle = cycle;
    send_op(OP_READ);
    lead = -1;
    lag = 0;
    mismatches = 0;
    while (lag < LAGS && cycle < command_cycle + LAGS + 100) begin
      if (prof_valid) begin
        if (lead < 0) lead = cycle - command_cycle;
        if (prof_data !== profile[lag]) begin
          if (mismatches < 5) $display("tb_block_fields: lag %0d is %h, model %h", lag, prof_data, profile[lag]);
          mismatches++;
        end
        lag++;
      end
      tick();
    end
    $display("tb_block_fields: %0d lags read, %0d differ from the model", lag, mismatches);
    check(lag == LAGS, "profile incomplete");
    check(lead == 1 + READ_LEAD, "profile lead at the ports");
    check(mismatches == 0, "profile differs from the model");

    if (errors == 0) begin
      $display("tb_block_fields: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_block_fields: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
