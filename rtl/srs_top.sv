// Kamacite-SRS top level

module srs_top
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [127:0]                 smp_tdata,
  input  logic                         smp_tvalid,
  output logic                         smp_tready,
  input  logic [1:0]                   smp_tuser,

  output logic [63:0]                  rpt_tdata,
  output logic                         rpt_tvalid,
  input  logic                         rpt_tready,
  output logic                         rpt_tlast,

  input  logic                         ring_clk,
  input  logic                         ring_rst_n,
  input  logic [RING_BITS-1:0]         ring_in,
  output logic [RING_BITS-1:0]         ring_out,

  input  logic                         test_mode,
  input  logic                         mbist_mode,
  input  logic                         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]   scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]   scan_out
);

  localparam int SPINE_CHAINS = SPINE_SCAN_CHAINS + RING_SCAN_CHAINS;
  localparam int SPINE_CHAIN_BASE = ANTENNAS * PART_SCAN_CHAINS;

  logic [ANTENNAS-1:0]                      part_rst_n;
  logic [ANTENNAS-1:0]                      part_cg_en;
  logic [ANTENNAS-1:0]                      part_smp_valid;
  logic [ANTENNAS-1:0][31:0]                part_smp_data;
  logic [ANTENNAS-1:0]                      part_smp_mark;
  logic [ANTENNAS-1:0]                      part_cmd_valid;
  logic [ANTENNAS-1:0][1:0]                 part_cmd_op;
  logic [ANTENNAS-1:0][9:0]                 part_cmd_seg0;
  logic [ANTENNAS-1:0][9:0]                 part_cmd_seg1;
  logic [ANTENNAS-1:0]                      part_cmd_block;
  logic [ANTENNAS-1:0]                      part_cmd_first;
  logic [ANTENNAS-1:0]                      part_cmd_long;
  logic [ANTENNAS-1:0][5:0]                 part_cmd_shift;
  logic [ANTENNAS-1:0]                      part_ref_valid;
  logic [ANTENNAS-1:0][32*BFLY_UNITS-1:0]   part_ref_data;
  logic [ANTENNAS-1:0]                      part_prof_valid;
  logic [ANTENNAS-1:0][31:0]                part_prof_data;
  logic [ANTENNAS-1:0]                      part_bist_start;
  logic [ANTENNAS-1:0]                      part_bist_done;
  logic [ANTENNAS-1:0][PART_MACROS-1:0]     part_bist_fail;

  // Spine
  srs_spine u_spine (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .smp_tready      (smp_tready),
    .smp_tuser       (smp_tuser),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tlast       (rpt_tlast),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[SPINE_CHAIN_BASE +: SPINE_CHAINS]),
    .scan_out        (scan_out[SPINE_CHAIN_BASE +: SPINE_CHAINS]),
    .part_rst_n      (part_rst_n),
    .part_cg_en      (part_cg_en),
    .part_smp_valid  (part_smp_valid),
    .part_smp_data   (part_smp_data),
    .part_smp_mark   (part_smp_mark),
    .part_cmd_valid  (part_cmd_valid),
    .part_cmd_op     (part_cmd_op),
    .part_cmd_seg0   (part_cmd_seg0),
    .part_cmd_seg1   (part_cmd_seg1),
    .part_cmd_block  (part_cmd_block),
    .part_cmd_first  (part_cmd_first),
    .part_cmd_long   (part_cmd_long),
    .part_cmd_shift  (part_cmd_shift),
    .part_ref_valid  (part_ref_valid),
    .part_ref_data   (part_ref_data),
    .part_prof_valid (part_prof_valid),
    .part_prof_data  (part_prof_data),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail)
  );

  // Partitions, antennas 0 to 3
  `define SRS_PART_INSTANCE(NAME, A) \
  srs_part NAME ( \
    .clk        (clk), \
    .rst_n      (part_rst_n[A]), \
    .cg_en      (part_cg_en[A]), \
    .smp_valid  (part_smp_valid[A]), \
    .smp_data   (part_smp_data[A]), \
    .smp_mark   (part_smp_mark[A]), \
    .cmd_valid  (part_cmd_valid[A]), \
    .cmd_op     (part_cmd_op[A]), \
    .cmd_seg0   (part_cmd_seg0[A]), \
    .cmd_seg1   (part_cmd_seg1[A]), \
    .cmd_block  (part_cmd_block[A]), \
    .cmd_first  (part_cmd_first[A]), \
    .cmd_long   (part_cmd_long[A]), \
    .cmd_shift  (part_cmd_shift[A]), \
    .ref_valid  (part_ref_valid[A]), \
    .ref_data   (part_ref_data[A]), \
    .prof_valid (part_prof_valid[A]), \
    .prof_data  (part_prof_data[A]), \
    .bist_start (part_bist_start[A]), \
    .bist_done  (part_bist_done[A]), \
    .bist_fail  (part_bist_fail[A]), \
    .test_mode  (test_mode), \
    .mbist_mode (mbist_mode), \
    .scan_en    (scan_en), \
    .scan_in    (scan_in[A*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]), \
    .scan_out   (scan_out[A*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]) \
  );

  `SRS_PART_INSTANCE(u_part_nw, 0)
  `SRS_PART_INSTANCE(u_part_ne, 1)
  `SRS_PART_INSTANCE(u_part_sw, 2)
  `SRS_PART_INSTANCE(u_part_se, 3)

  `undef SRS_PART_INSTANCE

endmodule
