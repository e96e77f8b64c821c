// Antenna partition

module srs_part
  import srs_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          cg_en,

  input  logic                          smp_valid,
  input  logic [31:0]                   smp_data,
  input  logic                          smp_mark,

  input  logic                          cmd_valid,
  input  logic [1:0]                    cmd_op,
  input  logic [9:0]                    cmd_seg0,
  input  logic [9:0]                    cmd_seg1,
  input  logic                          cmd_block,
  input  logic                          cmd_first,
  input  logic                          cmd_long,
  input  logic [5:0]                    cmd_shift,

  input  logic                          ref_valid,
  input  logic [32*BFLY_UNITS-1:0]      ref_data,

  output logic                          prof_valid,
  output logic [31:0]                   prof_data,

  input  logic                          bist_start,
  output logic                          bist_done,
  output logic [PART_MACROS-1:0]        bist_fail,

  input  logic                          test_mode,
  input  logic                          mbist_mode,
  input  logic                          scan_en,
  input  logic [PART_SCAN_CHAINS-1:0]   scan_in,
  output logic [PART_SCAN_CHAINS-1:0]   scan_out
);

  import srs_fft_pkg::*;

  // Schedule around the engine, in cycles
  localparam int START_DELAY = 1;     // command register to engine start
  localparam int ACCUM_LATENCY = 7;   // lag at the engine port to its write at the macro pins
  localparam int BLOCK_MARGIN = 4;
  localparam int READ_PIPELINE = 5;   // command register to the first lag at prof_valid

  logic                          gclk;

  logic                          reset_in;
  logic                          rst_io_n;
  logic                          rst_ctrl_n;
  logic                          rst_ring_n;
  logic                          rst_window_n;
  logic                          rst_fft_n;
  logic                          rst_accum_n;
  logic                          rst_bist_n;

  logic                          smp_valid_q;
  logic [31:0]                   smp_data_q;
  logic                          smp_mark_q;
  logic                          cmd_valid_q;
  logic [1:0]                    cmd_op_q;
  logic [9:0]                    cmd_seg0_q;
  logic [9:0]                    cmd_seg1_q;
  logic                          cmd_block_q;
  logic                          cmd_first_q;
  logic                          cmd_long_q;
  logic [5:0]                    cmd_shift_q;
  logic                          ref_valid_q;
  logic [32*BFLY_UNITS-1:0]      ref_data_q;
  logic                          bist_start_q;

  logic                          arm;
  logic                          block_start;
  logic                          read_start;
  logic [9:0]                    seg0;
  logic [9:0]                    seg1;
  logic                          block;
  logic                          first;
  logic                          long_prefix;
  logic [5:0]                    shift;

  logic                          ring_write_req;
  logic [9:0]                    ring_write_word;
  logic [127:0]                  ring_write_data;
  logic                          ring_read_req;
  logic [9:0]                    ring_read_word;
  logic                          ring_read_grant;
  logic                          ring_read_new;
  logic [127:0]                  ring_read_data;

  logic                          load_valid;
  logic [8:0]                    load_index;
  logic [127:0]                  load_data;
  logic                          load_ready;

  logic                          lag_valid;
  logic [9:0]                    lag_index;
  logic [BFLY_UNITS-1:0][31:0]   lag_data;
  logic [4:0]                    lag_exponent;
  logic                          fft_busy;

  logic                          accum_prof_valid;
  logic [31:0]                   accum_prof_data;

  bist_op_t                      bist_op;
  logic                          bist_clear;
  logic [PART_MACROS-1:0]        bist_fail_in;
  logic                          bist_done_d;
  logic [PART_MACROS-1:0]        bist_fail_d;

  // Root clock gate; cg_en comes from the spine register beside the pin
  srs_clock_gate u_root_gate (
    .clk       (clk),
    .enable    (cg_en),
    .test_mode (test_mode),
    .gated_clk (gclk)
  );

  // Reset tree: the input register, then one register per unit. A reset
  // at the port therefore reaches the unit registers at the third edge.
  always_ff @(posedge gclk) begin
    reset_in <= rst_n;
  end

  always_ff @(posedge gclk) begin
    rst_io_n <= reset_in;
    rst_ctrl_n <= reset_in;
    rst_ring_n <= reset_in;
    rst_window_n <= reset_in;
    rst_fft_n <= reset_in;
    rst_accum_n <= reset_in;
    rst_bist_n <= reset_in;
  end

  // Input registers; ref_* is stage 4 of the reference broadcast
  always_ff @(posedge gclk) begin
    if (!rst_io_n) begin
      smp_valid_q <= 1'b0;
      cmd_valid_q <= 1'b0;
      ref_valid_q <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      cmd_valid_q <= cmd_valid;
      ref_valid_q <= ref_valid;
      bist_start_q <= bist_start;
    end
  end

  always_ff @(posedge gclk) begin
    smp_data_q <= smp_data;
    smp_mark_q <= smp_mark;
    cmd_op_q <= cmd_op;
    cmd_seg0_q <= cmd_seg0;
    cmd_seg1_q <= cmd_seg1;
    cmd_block_q <= cmd_block;
    cmd_first_q <= cmd_first;
    cmd_long_q <= cmd_long;
    cmd_shift_q <= cmd_shift;
    ref_data_q <= ref_data;
  end

  // Command decode
  srs_part_ctrl u_ctrl (
    .clk         (gclk),
    .rst_n       (rst_ctrl_n),
    .cmd_valid   (cmd_valid_q),
    .cmd_op      (part_op_e'(cmd_op_q)),
    .cmd_seg0    (cmd_seg0_q),
    .cmd_seg1    (cmd_seg1_q),
    .cmd_block   (cmd_block_q),
    .cmd_first   (cmd_first_q),
    .cmd_long    (cmd_long_q),
    .cmd_shift   (cmd_shift_q),
    .arm         (arm),
    .block_start (block_start),
    .read_start  (read_start),
    .seg0        (seg0),
    .seg1        (seg1),
    .block       (block),
    .first       (first),
    .long_prefix (long_prefix),
    .shift       (shift)
  );

  // Sample ring
  srs_ring_writer u_ring_writer (
    .clk          (gclk),
    .rst_n        (rst_ring_n),
    .arm          (arm),
    .sample_valid (smp_valid_q),
    .sample_data  (smp_data_q),
    .sample_mark  (smp_mark_q),
    .write_req    (ring_write_req),
    .write_word   (ring_write_word),
    .write_data   (ring_write_data)
  );

  srs_part_ring u_ring (
    .clk        (gclk),
    .rst_n      (rst_ring_n),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .write_req  (ring_write_req),
    .write_word (ring_write_word),
    .write_data (ring_write_data),
    .read_req   (ring_read_req),
    .read_word  (ring_read_word),
    .read_grant (ring_read_grant),
    .read_new   (ring_read_new),
    .read_data  (ring_read_data),
    .bist_op    (bist_op),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail_in[3:0])
  );

  // Window assembly
  srs_window u_window (
    .clk        (gclk),
    .rst_n      (rst_window_n),
    .start      (block_start),
    .seg0       (seg0),
    .seg1       (seg1),
    .read_req   (ring_read_req),
    .read_word  (ring_read_word),
    .read_grant (ring_read_grant),
    .read_new   (ring_read_new),
    .read_data  (ring_read_data),
    .load_valid (load_valid),
    .load_index (load_index),
    .load_data  (load_data),
    .load_ready (load_ready)
  );

  // FFT engine
  srs_fft u_fft (
    .clk          (gclk),
    .rst_n        (rst_fft_n),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .start        (block_start),
    .load_valid   (load_valid),
    .load_index   (load_index),
    .load_data    (load_data),
    .load_ready   (load_ready),
    .ref_valid    (ref_valid_q),
    .ref_data     (ref_data_q),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_data     (lag_data),
    .lag_exponent (lag_exponent),
    .busy         (fft_busy),
    .bist_op      (bist_op),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_in[11:4])
  );

  // Accumulator and profile readout
  srs_accum u_accum (
    .clk          (gclk),
    .rst_n        (rst_accum_n),
    .test_mode    (test_mode),
    .mbist_mode   (mbist_mode),
    .block_start  (block_start),
    .block        (block),
    .first        (first),
    .long_prefix  (long_prefix),
    .shift        (shift),
    .read_start   (read_start),
    .lag_valid    (lag_valid),
    .lag_index    (lag_index),
    .lag_data     (lag_data),
    .lag_exponent (lag_exponent),
    .prof_valid   (accum_prof_valid),
    .prof_data    (accum_prof_data),
    .bist_op      (bist_op),
    .bist_clear   (bist_clear),
    .bist_fail    (bist_fail_in[13:12])
  );

  // Memory BIST of the 14 macros
  srs_mbist_ctrl #(
    .MACROS (PART_MACROS)
  ) u_mbist (
    .clk        (gclk),
    .rst_n      (rst_bist_n),
    .mbist_mode (mbist_mode),
    .start      (bist_start_q),
    .op         (bist_op),
    .clear      (bist_clear),
    .fail_in    (bist_fail_in),
    .done       (bist_done_d),
    .fail       (bist_fail_d)
  );

  // Output registers
  always_ff @(posedge gclk) begin
    if (!rst_io_n) begin
      prof_valid <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= '0;
    end else begin
      prof_valid <= accum_prof_valid;
      bist_done <= bist_done_d;
      bist_fail <= bist_fail_d;
    end
  end

  always_ff @(posedge gclk) begin
    prof_data <= accum_prof_data;
  end

  // Scan chains are stitched by the layout flow
  assign scan_out = '0;

  // The checks below start once this module's reset has acted: a netlist
  // run starts every register from a random state, and the reset needs its
  // synchronizer's cycles to arrive. The flag has a start value and drives
  // no logic, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge gclk) begin
    if (!rst_fft_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Schedule constants in the project package against the engine's latencies
  assert property (@(posedge gclk) BLOCK_CYCLES == START_DELAY + FFT_LAG_LAST + ACCUM_LATENCY + BLOCK_MARGIN)
    else $error("BLOCK_CYCLES differs from the engine's latency");

  assert property (@(posedge gclk) REF_LEAD == START_DELAY + FFT_REF_LEAD - 1)
    else $error("REF_LEAD differs from the engine's latency");

  assert property (@(posedge gclk) READ_LEAD == READ_PIPELINE)
    else $error("READ_LEAD differs from the readout pipeline");

  // The engine must be idle when the next block starts
  assert property (@(posedge gclk) disable iff (rst_fft_n !== 1'b1 || !checks_armed) block_start |-> !fft_busy)
    else $error("block started while the engine is busy");

endmodule
