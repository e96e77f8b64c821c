// Partition command decode

module srs_part_ctrl
  import srs_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic       cmd_valid,
  input  part_op_e   cmd_op,
  input  logic [9:0] cmd_seg0,
  input  logic [9:0] cmd_seg1,
  input  logic       cmd_block,
  input  logic       cmd_first,
  input  logic       cmd_long,
  input  logic [5:0] cmd_shift,

  output logic       arm,
  output logic       block_start,
  output logic       read_start,
  output logic [9:0] seg0,
  output logic [9:0] seg1,
  output logic       block,
  output logic       first,
  output logic       long_prefix,
  output logic [5:0] shift
);

  logic is_block;

  // Restart the ring writer in the command cycle itself, so a mark that
  // arrives together with the command is taken as the first sample.
  assign arm = cmd_valid & (cmd_op == OP_ARM);

  assign is_block = cmd_valid & (cmd_op == OP_BLOCK);

  // Issue the block and readout strobes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block_start <= 1'b0;
      read_start <= 1'b0;
    end else begin
      block_start <= is_block;
      read_start <= cmd_valid & (cmd_op == OP_READ);
    end
  end

  // Keep the block's settings until the next block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      block <= 1'b0;
      first <= 1'b0;
      long_prefix <= 1'b0;
    end else if (is_block) begin
      block <= cmd_block;
      first <= cmd_first;
      long_prefix <= cmd_long;
    end
  end

  always_ff @(posedge clk) begin
    if (is_block) begin
      seg0 <= cmd_seg0;
      seg1 <= cmd_seg1;
      shift <= cmd_shift;
    end
  end

endmodule
