// Partition testbench with the FFT engine

`timescale 1ns / 1ps

module tb_part;

  import srs_pkg::*;
  import srs_fft_pkg::*;

  localparam int UNITS = BFLY_UNITS;
  localparam int RUNS = 2 * BLOCKS;
  localparam int FILL_SAMPLES = 3300;
  localparam int RING_SAMPLES = 4096;
  localparam int BIST_CYCLES = 5127;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic cg_en = 1'b1;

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
  logic                          bist_start = 1'b0;
  logic                          bist_done;
  logic [PART_MACROS-1:0]        bist_fail;
  logic                          mbist_mode = 1'b0;
  logic [PART_SCAN_CHAINS-1:0]   scan_out;

  logic [31:0]  samples [0:RING_SAMPLES-1];
  logic [127:0] reference [0:511];
  logic [35:0]  blocks [0:RUNS-1];
  logic [31:0]  profile [0:LAGS-1];

  int errors = 0;
  int cycle = 0;

  always #0.5 clk = ~clk;
  always @(posedge clk) cycle++;

  srs_part u_part (
    .clk        (clk),
    .rst_n      (rst_n),
    .cg_en      (cg_en),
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
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .mbist_mode (mbist_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endfunction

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

  // Send the reference beats of one block, B points a beat
  task automatic send_reference();
    for (int beat = 0; beat < 2048 / UNITS; beat++) begin
      ref_valid <= 1'b1;
      for (int u = 0; u < UNITS; u++) begin
        int point;
        point = beat * UNITS + u;
        ref_data[32*u +: 32] <= reference[point / 4][32*(point % 4) +: 32];
      end
      @(negedge clk);
    end
    ref_valid <= 1'b0;
  endtask

  // Watch the engine's lag port for each block
  int block_start_cycle;
  int first_lag_cycle;
  int last_lag_cycle;
  int load_done_cycle;

  always @(negedge clk) begin
    if (u_part.block_start) begin
      block_start_cycle = cycle;
      first_lag_cycle = -1;
    end
    if (u_part.load_valid && u_part.load_ready && u_part.load_index == 9'd511) load_done_cycle = cycle;
    if (u_part.lag_valid) begin
      if (first_lag_cycle < 0) first_lag_cycle = cycle;
      last_lag_cycle = cycle;
    end
  end

  // Issue one block: command at the port, reference REF_LEAD cycles after the command register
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
    while (cycle < command_cycle + 1 + REF_LEAD) @(negedge clk);
    send_reference();
    while (cycle < command_cycle + BLOCK_CYCLES) @(negedge clk);
    $display("tb_part: block %0d (block %0d first %0d long %0d shift %0d): load done at start + %0d, lags at start + %0d to %0d, exponent %0d (model %0d)",
             run, fields[13], fields[12], fields[11], fields[10:5], load_done_cycle - block_start_cycle,
             first_lag_cycle - block_start_cycle, last_lag_cycle - block_start_cycle,
             u_part.lag_exponent, fields[4:0]);
    check(load_done_cycle - block_start_cycle <= FFT_LOAD_BUDGET, "load over the engine's budget");
    check(first_lag_cycle - block_start_cycle == FFT_LAG_FIRST, "first lag off the engine's schedule");
    check(last_lag_cycle - block_start_cycle == FFT_LAG_LAST, "last lag off the engine's schedule");
    check(u_part.lag_exponent == fields[4:0], "block exponent differs from the model");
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
    $display("tb_part: BFLY_UNITS %0d, %0d blocks, BLOCK_CYCLES %0d, REF_LEAD %0d, READ_LEAD %0d",
             UNITS, RUNS, BLOCK_CYCLES, REF_LEAD, READ_LEAD);

    // Reset with the gate open; every control output must be known after it
    repeat (8) @(negedge clk);
    check(prof_valid === 1'b0 && bist_done === 1'b0 && bist_fail === '0 && scan_out === '0,
          "control outputs unknown or set in reset");
    rst_n <= 1'b1;
    repeat (4) @(negedge clk);
    check(prof_valid === 1'b0 && bist_done === 1'b0 && bist_fail === '0, "control outputs after reset");

    // Memory BIST of all 14 macros
    $display("tb_part: memory BIST");
    mbist_mode <= 1'b1;
    @(negedge clk);
    bist_start <= 1'b1;
    command_cycle = cycle;
    @(negedge clk);
    bist_start <= 1'b0;
    while (!bist_done && cycle < command_cycle + 20000) @(negedge clk);
    $display("tb_part: BIST done %0d cycles after bist_start, fail %b", cycle - command_cycle, bist_fail);
    check(cycle - command_cycle == BIST_CYCLES, "BIST run length at the ports");
    check(bist_fail === '0, "BIST failed on the models");
    @(negedge clk);
    mbist_mode <= 1'b0;
    @(negedge clk);

    // Arm and fill the ring; the first sample carries the mark
    $display("tb_part: arm and fill the ring");
    cmd_valid <= 1'b1;
    cmd_op <= OP_ARM;
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
    repeat (3) @(negedge clk);
    stream(0, FILL_SAMPLES, 1);

    // Close the root gate for a while with every input idle
    repeat (2) @(negedge clk);
    cg_en <= 1'b0;
    repeat (50) @(negedge clk);
    cg_en <= 1'b1;
    repeat (2) @(negedge clk);

    // Run the blocks while samples go on arriving at the nominal rate
    fork
      stream(FILL_SAMPLES, RING_SAMPLES, 36);
    join_none
    for (int run = 0; run < RUNS; run++) run_block(run);

    // Read the profile back
    $display("tb_part: read the profile");
    cmd_valid <= 1'b1;
    cmd_op <= OP_READ;
    command_cycle = cycle;
    @(negedge clk);
    cmd_valid <= 1'b0;
    cmd_op <= OP_NONE;
    lead = -1;
    lag = 0;
    mismatches = 0;
    while (lag < LAGS && cycle < command_cycle + LAGS + 100) begin
      if (prof_valid) begin
        if (lead < 0) lead = cycle - command_cycle;
        if (prof_data !== profile[lag]) begin
          if (mismatches < 10) $display("tb_part: lag %0d is %h, model %h", lag, prof_data, profile[lag]);
          mismatches++;
        end
        lag++;
      end
      @(negedge clk);
    end
    $display("tb_part: %0d lags read, first %0d cycles after the command at the port, %0d differ from the model",
             lag, lead, mismatches);
    check(lag == LAGS, "profile incomplete");
    check(lead == 1 + READ_LEAD, "profile lead at the ports");
    check(mismatches == 0, "profile differs from the model");
    check(!prof_valid, "profile runs past the last lag");

    if (errors == 0) begin
      $display("tb_part: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_part: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
