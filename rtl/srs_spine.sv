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

endmodule
