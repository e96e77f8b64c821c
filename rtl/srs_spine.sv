// Spine

module srs_spine
  import srs_pkg::*;
(
  input  logic                                    clk,
  input  logic                                    rst_n,

  input  logic [127:0]                            smp_tdata,
  input  logic                                    smp_tvalid,
  output logic                                    smp_tready,
  input  logic [1:0]                              smp_tuser,

  output logic [63:0]                             rpt_tdata,
  output logic                                    rpt_tvalid,
  input  logic                                    rpt_tready,
  output logic                                    rpt_tlast,

  input  logic                                    ring_clk,
  input  logic                                    ring_rst_n,
  input  logic [RING_BITS-1:0]                    ring_in,
  output logic [RING_BITS-1:0]                    ring_out,

  input  logic                                    test_mode,
  input  logic                                    mbist_mode,
  input  logic                                    scan_en,
  input  logic [SPINE_SCAN_CHAINS+RING_SCAN_CHAINS-1:0] scan_in,
  output logic [SPINE_SCAN_CHAINS+RING_SCAN_CHAINS-1:0] scan_out,

  output logic [ANTENNAS-1:0]                     part_rst_n,
  output logic [ANTENNAS-1:0]                     part_cg_en,
  output logic [ANTENNAS-1:0]                     part_smp_valid,
  output logic [ANTENNAS-1:0][31:0]               part_smp_data,
  output logic [ANTENNAS-1:0]                     part_smp_mark,
  output logic [ANTENNAS-1:0]                     part_cmd_valid,
  output logic [ANTENNAS-1:0][1:0]                part_cmd_op,
  output logic [ANTENNAS-1:0][9:0]                part_cmd_seg0,
  output logic [ANTENNAS-1:0][9:0]                part_cmd_seg1,
  output logic [ANTENNAS-1:0]                     part_cmd_block,
  output logic [ANTENNAS-1:0]                     part_cmd_first,
  output logic [ANTENNAS-1:0]                     part_cmd_long,
  output logic [ANTENNAS-1:0][5:0]                part_cmd_shift,
  output logic [ANTENNAS-1:0]                     part_ref_valid,
  output logic [ANTENNAS-1:0][32*BFLY_UNITS-1:0]  part_ref_data,
  input  logic [ANTENNAS-1:0]                     part_prof_valid,
  input  logic [ANTENNAS-1:0][31:0]               part_prof_data,
  output logic [ANTENNAS-1:0]                     part_bist_start,
  input  logic [ANTENNAS-1:0]                     part_bist_done,
  input  logic [ANTENNAS-1:0][PART_MACROS-1:0]    part_bist_fail
);

  localparam int LAG_BITS = (LAGS > 1024) ? 11 : 10;

  logic                        core_rst_n;
  logic                        sample_rst_n;
  logic                        unit_rst_n;
  logic                        ring_reset_n;

  logic                        xfer_request;
  logic                        xfer_write;
  logic [9:0]                  xfer_index;
  logic [15:0]                 xfer_data;
  logic [127:0]                xfer_reference;
  logic                        xfer_ack;
  logic [15:0]                 xfer_read_data;
  logic [7:1]                  core_status;

  logic [1:0]                  symbols;
  logic [1:0]                  cfar_window;
  logic [2:0]                  cfar_guard;
  logic [7:0]                  cfar_scale;
  logic [5:0]                  power_shift;
  logic [7:0]                  tag;
  logic                        arm;
  logic                        mbist_start;
  logic                        clear_overflow;
  logic                        commit;
  logic [8:0]                  commit_address;
  logic [127:0]                commit_data;
  logic                        ref_pending;

  logic                        busy;
  logic                        arm_refused;
  logic                        multiply_left;
  logic [1:0]                  occasion_cfar_window;
  logic [2:0]                  occasion_cfar_guard;
  logic [7:0]                  occasion_cfar_scale;
  logic [7:0]                  occasion_tag;

  logic                        track_start;
  logic                        mark_next;
  logic [2:0]                  next_marks_seen;
  logic [3:0][9:0]             body_word;
  logic [3:0]                  long_prefix;

  logic                        block_start;
  logic                        read_done;
  logic                        profile_start;

  logic                        sum_valid;
  logic [33:0]                 sum_data;
  logic                        cfar_done;
  logic                        found;
  logic [LAG_BITS-1:0]         edge_lag;
  logic [LAG_BITS-1:0]         peak_lag;
  logic [33:0]                 peak_value;
  logic                        cfar_pass;
  logic                        second_found;
  logic [LAG_BITS-1:0]         second_peak;
  logic                        cfar_valid;
  logic [33:0]                 cfar_data;
  logic [1:0]                  comb;
  logic [1:0]                  occasion_comb;
  logic [1:0]                  occasion_symbols;
  logic                        next_long;
  logic                        after_long;
  logic                        read_request;
  logic                        resolve_done;
  logic [11:0]                 edge_delay;
  logic [11:0]                 report_lag;
  logic [33:0]                 report_value;
  logic [39:0]                 noise_sum;
  logic [5:0]                  noise_cells;
  logic                        overflow;
  logic                        report_held;
  logic [7:0]                  drop_count;

  logic                        bist_active;
  logic                        spine_bist_start;
  logic                        spine_bist_done;
  logic [SPINE_MACROS-1:0]     spine_bist_fail;
  logic [SPINE_MACROS-1:0]     ref_bist_fail;
  bist_op_t                    bist_op;
  logic                        bist_clear;
  logic                        mbist_done;
  logic                        mbist_fail;
  logic [ALL_MACROS-1:0]       fail_bits;

  logic                        boundary_idle;

  // Reset synchronizers
  srs_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  srs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  // Give the sample input a synchronizer of its own, so that the flop that
  // drives smp_tready can sit by the north ports. It follows rst_n on the
  // same edges as the core reset, and the logic behind the port takes the
  // same reset, so the port never accepts a beat that the logic drops.
  srs_reset_sync u_sample_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (sample_rst_n)
  );

  // Retime the core reset for the units and partitions. The report valid
  // takes it directly, so that it is quiet from the first cycle of a reset.
  always_ff @(posedge clk) begin
    unit_rst_n <= core_rst_n;
  end

  always_ff @(posedge clk) begin
    part_rst_n <= {ANTENNAS{unit_rst_n}};
  end

  // Register ring
  assign core_status = {report_held, arm_refused, overflow, mbist_fail, mbist_done, ref_pending, busy};

  srs_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_reset_n   (ring_reset_n),
    .core_reset_n   (unit_rst_n),
    .ring_in        (ring_in),
    .ring_out       (ring_out),
    .core_status    (core_status),
    .xfer_request   (xfer_request),
    .xfer_write     (xfer_write),
    .xfer_index     (xfer_index),
    .xfer_data      (xfer_data),
    .xfer_reference (xfer_reference),
    .xfer_ack       (xfer_ack),
    .xfer_read_data (xfer_read_data)
  );

  srs_regs u_regs (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .ring_reset_n    (ring_reset_n),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_index      (xfer_index),
    .xfer_data       (xfer_data),
    .xfer_reference  (xfer_reference),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data),
    .symbols         (symbols),
    .cfar_window     (cfar_window),
    .cfar_guard      (cfar_guard),
    .cfar_scale      (cfar_scale),
    .power_shift     (power_shift),
    .tag             (tag),
    .comb            (comb),
    .arm             (arm),
    .mbist_start     (mbist_start),
    .clear_overflow  (clear_overflow),
    .commit_blocked  (multiply_left | mbist_mode),
    .commit          (commit),
    .commit_address  (commit_address),
    .commit_data     (commit_data),
    .ref_pending     (ref_pending),
    .drop_count      (drop_count),
    .mbist_fail_bits (fail_bits)
  );

  // Samples and symbol tracking
  srs_sample_in u_sample_in (
    .clk             (clk),
    .rst_n           (sample_rst_n),
    .test_mode       (test_mode),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .smp_tready      (smp_tready),
    .smp_tuser       (smp_tuser),
    .track_start     (track_start),
    .mark_next       (mark_next),
    .next_marks_seen (next_marks_seen),
    .body_word       (body_word),
    .long_prefix     (long_prefix),
    .part_smp_valid  (part_smp_valid),
    .part_smp_data   (part_smp_data),
    .part_smp_mark   (part_smp_mark)
  );

  // Scheduler
  srs_sched u_sched (
    .clk                  (clk),
    .rst_n                (unit_rst_n),
    .arm                  (arm),
    .mbist_mode           (mbist_mode),
    .bist_active          (bist_active),
    .symbols              (symbols),
    .power_shift          (power_shift),
    .cfar_window          (cfar_window),
    .cfar_guard           (cfar_guard),
    .cfar_scale           (cfar_scale),
    .tag                  (tag),
    .comb                 (comb),
    .busy                 (busy),
    .arm_refused          (arm_refused),
    .multiply_left        (multiply_left),
    .occasion_cfar_window (occasion_cfar_window),
    .occasion_cfar_guard  (occasion_cfar_guard),
    .occasion_cfar_scale  (occasion_cfar_scale),
    .occasion_tag         (occasion_tag),
    .occasion_comb        (occasion_comb),
    .occasion_symbols     (occasion_symbols),
    .next_long            (next_long),
    .after_long           (after_long),
    .track_start          (track_start),
    .mark_next            (mark_next),
    .next_marks_seen      (next_marks_seen),
    .body_word            (body_word),
    .long_prefix          (long_prefix),
    .block_start          (block_start),
    .read_done            (read_done),
    .profile_start        (profile_start),
    .read_request         (read_request),
    .report_done          (resolve_done),
    .part_cmd_valid       (part_cmd_valid),
    .part_cmd_op          (part_cmd_op),
    .part_cmd_seg0        (part_cmd_seg0),
    .part_cmd_seg1        (part_cmd_seg1),
    .part_cmd_block       (part_cmd_block),
    .part_cmd_first       (part_cmd_first),
    .part_cmd_long        (part_cmd_long),
    .part_cmd_shift       (part_cmd_shift)
  );

  // Reference store and broadcast
  srs_ref_store u_ref_store (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .test_mode      (test_mode),
    .mbist_mode     (mbist_mode),
    .block_start    (block_start),
    .read_done      (read_done),
    .commit         (commit),
    .commit_address (commit_address),
    .commit_data    (commit_data),
    .bist_op        (bist_op),
    .bist_clear     (bist_clear),
    .bist_fail      (ref_bist_fail),
    .part_ref_valid (part_ref_valid),
    .part_ref_data  (part_ref_data)
  );

  // Profile sum, CFAR and report
  srs_prof_sum u_prof_sum (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .test_mode       (test_mode),
    .part_prof_valid (part_prof_valid),
    .part_prof_data  (part_prof_data),
    .sum_valid       (sum_valid),
    .sum_data        (sum_data)
  );

  // Feed the CFAR the first read only; the later reads serve the
  // leading-edge rules. Zeros between profiles keep its lines clean.
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cfar_pass <= 1'b0;
    end else if (profile_start) begin
      cfar_pass <= 1'b1;
    end else if (cfar_done) begin
      cfar_pass <= 1'b0;
    end
  end

  assign cfar_valid = sum_valid & cfar_pass;
  assign cfar_data = cfar_pass ? sum_data : 34'd0;

  srs_cfar u_cfar (
    .clk         (clk),
    .rst_n       (unit_rst_n),
    .test_mode   (test_mode),
    .start       (profile_start),
    .window_code (occasion_cfar_window),
    .guard       (occasion_cfar_guard),
    .scale       (occasion_cfar_scale),
    .gap         (next_long & (BLOCKS == 2)),
    .in_valid    (cfar_valid),
    .in_data     (cfar_data),
    .done        (cfar_done),
    .found       (found),
    .edge_lag    (edge_lag),
    .peak_lag    (peak_lag),
    .peak_value  (peak_value),
    .noise_sum   (noise_sum),
    .noise_cells  (noise_cells),
    .second_found (second_found),
    .second_peak  (second_peak)
  );

  srs_resolve u_resolve (
    .clk          (clk),
    .rst_n        (unit_rst_n),
    .test_mode    (test_mode),
    .start        (cfar_done),
    .found        (found),
    .candidate    (peak_lag),
    .second_found (second_found),
    .second_peak  (second_peak),
    .noise_sum    (noise_sum),
    .noise_cells  (noise_cells),
    .symbols      (occasion_symbols),
    .comb_code    (occasion_comb),
    .next_long    (next_long),
    .after_long   (after_long),
    .scale        (occasion_cfar_scale),
    .read_request (read_request),
    .in_valid     (sum_valid),
    .in_data      (sum_data),
    .done         (resolve_done),
    .edge_delay   (edge_delay),
    .report_lag   (report_lag),
    .report_value (report_value)
  );

  srs_report u_report (
    .clk            (clk),
    .rst_n          (unit_rst_n),
    .port_rst_n     (core_rst_n),
    .push           (resolve_done),
    .tag            (occasion_tag),
    .found          (found),
    .edge_delay     (edge_delay),
    .peak_lag       (report_lag),
    .peak_value     (report_value),
    .noise_sum      (noise_sum),
    .noise_cells    (noise_cells),
    .clear_overflow (clear_overflow),
    .overflow       (overflow),
    .drop_count     (drop_count),
    .held           (report_held),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .rpt_tlast      (rpt_tlast)
  );

  // Memory BIST
  srs_bist_seq u_bist_seq (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .start_request   (mbist_start),
    .occasion_busy   (busy),
    .active          (bist_active),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .spine_start     (spine_bist_start),
    .spine_done      (spine_bist_done),
    .spine_fail      (spine_bist_fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .fail_bits       (fail_bits)
  );

  srs_mbist_ctrl #(.MACROS(SPINE_MACROS)) u_mbist (
    .clk        (clk),
    .rst_n      (unit_rst_n),
    .mbist_mode (mbist_mode),
    .start      (spine_bist_start),
    .op         (bist_op),
    .clear      (bist_clear),
    .fail_in    (ref_bist_fail),
    .done       (spine_bist_done),
    .fail       (spine_bist_fail)
  );

  // Partition clock gates
  assign boundary_idle = ~(|{part_smp_valid, part_cmd_valid, part_ref_valid, part_bist_start, part_prof_valid});

  srs_gate_enable u_gate_enable (
    .clk             (clk),
    .rst_n           (unit_rst_n),
    .occasion_window (busy),
    .bist_active     (bist_active),
    .ref_pending     (ref_pending),
    .boundary_idle   (boundary_idle),
    .part_cg_en      (part_cg_en)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

endmodule
