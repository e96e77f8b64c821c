// Ring node with its clock named clk

module fold_ring_node
  import srs_pkg::*;
(
  input  logic                   clk,
  input  logic                   ring_reset_n,
  input  logic                   core_reset_n,
  input  logic [RING_BITS-1:0]   ring_in,
  output logic [RING_BITS-1:0]   ring_out,
  input  logic [7:1]             core_status,
  output logic                   xfer_request,
  output logic                   xfer_write,
  output logic [9:0]             xfer_index,
  output logic [15:0]            xfer_data,
  output logic [127:0]           xfer_reference,
  input  logic                   xfer_ack,
  input  logic [15:0]            xfer_read_data
);

  srs_ring_node u_node (
    .ring_clk       (clk),
    .ring_reset_n   (ring_reset_n),
    .core_reset_n   (core_reset_n),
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

endmodule
