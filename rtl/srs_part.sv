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

endmodule
