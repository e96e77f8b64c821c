// Register ring node

module srs_ring_node
  import srs_pkg::*;
(
  input  logic                   ring_clk,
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

  localparam logic [15:0] ID_VALUE = 16'h5253;

  // Revision of the layout, read in REVISION bits 3:0: 1 in the base layers
  // of the 1,228.8 MHz grade, which keep release 1.5's function. A later
  // metal change sets another value by rewiring the constant inputs of
  // these bits in the read multiplexer, with spare gates where a bit needs
  // one.
  localparam logic [3:0] METAL_REVISION = 4'd1;

  logic [RING_BITS-1:0]   beat;
  logic                   beat_valid;
  logic                   beat_write;
  logic                   beat_accept;
  logic [5:0]             beat_node;
  logic [9:0]             beat_index;
  logic [15:0]            beat_data;

  logic                   core_up;
  logic                   ack_seen;
  logic [7:1]             status_seen;
  logic [15:0]            status;

  logic                   request;
  logic                   open;
  logic                   is_id;
  logic                   is_status;
  logic                   is_revision;
  logic                   is_ref_data;
  logic                   is_core;
  logic                   repeat_match;
  logic                   accept;
  logic                   start;
  logic                   finish;
  logic [15:0]            read_value;
  logic [15:0]            reply_data;

  logic                   pending;
  logic                   complete;
  logic [15:0]            result;
  logic [7:0][15:0]       ref_data;

  // Take the core's reset, acknowledge and status bits. These synchronizers
  // have no reset and run through a ring reset, so STATUS is current in the
  // first cycle after it.
  srs_sync2 #(.RESET_VALUE(1'b0)) u_core_up (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (core_reset_n),
    .sync_out (core_up)
  );

  srs_sync2 #(.RESET_VALUE(1'b0)) u_ack (
    .clk      (ring_clk),
    .rst_n    (1'b1),
    .async_in (xfer_ack),
    .sync_out (ack_seen)
  );

  for (genvar i = 1; i <= 7; i++) begin : g_status
    srs_sync2 #(.RESET_VALUE(1'b0)) u_status (
      .clk      (ring_clk),
      .rst_n    (1'b1),
      .async_in (core_status[i]),
      .sync_out (status_seen[i])
    );
  end

  assign status = {8'd0, status_seen, ~core_up};

  // Take the beat
  always_ff @(posedge ring_clk) begin
    beat <= ring_in;
  end

  assign beat_valid = beat[35];
  assign beat_write = beat[34];
  assign beat_accept = beat[33];
  assign beat_node = beat[31:26];
  assign beat_index = beat[25:16];
  assign beat_data = beat[15:0];

  // Decode a request to this node
  assign request = beat_valid & (beat_node == RING_NODE_ID) & ~beat_accept;
  assign open = ring_reset_n & core_up;
  assign is_id = (beat_index == 10'h000);
  assign is_status = (beat_index == 10'h001);
  assign is_revision = (beat_index == 10'h002);
  assign is_ref_data = (beat_index[9:3] == 7'h01);
  assign is_core = ((beat_index >= 10'h010) && (beat_index <= 10'h01A)) || ((beat_index >= 10'h020) && (beat_index <= 10'h023));
  assign repeat_match = (beat_write == xfer_write) & (beat_index == xfer_index) & (~beat_write | (beat_data == xfer_data));

  // Answer ID and STATUS reads at once, finish a transfer only on its exact
  // repeat, and start one for a core register without accepting the request
  always_comb begin
    accept = 1'b0;
    start = 1'b0;
    finish = 1'b0;
    if (request && open) begin
      if (!beat_write && (is_id || is_status)) begin
        accept = 1'b1;
      end else if (pending) begin
        accept = complete & repeat_match;
        finish = complete & repeat_match;
      end else if (is_core) begin
        start = 1'b1;
      end else begin
        accept = 1'b1;
      end
    end
  end

  always_comb begin
    if (is_id) begin
      read_value = ID_VALUE;
    end else if (is_status) begin
      read_value = status;
    end else if (is_ref_data) begin
      read_value = ref_data[beat_index[2:0]];
    end else if (pending) begin
      read_value = result;
    end else if (is_revision) begin
      read_value = {12'd0, METAL_REVISION};
    end else begin
      read_value = 16'd0;
    end
  end

  assign reply_data = beat_write ? beat_data : read_value;

  // Forward the beat, marked where it was carried out
  always_ff @(posedge ring_clk) begin
    if (accept) begin
      ring_out <= {beat[35:34], 1'b1, beat[32:16], reply_data};
    end else begin
      ring_out <= beat;
    end
  end

  // Write the reference data registers
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n) begin
      ref_data <= '0;
    end else if (accept && beat_write && is_ref_data) begin
      ref_data[beat_index[2:0]] <= beat_data;
    end
  end

  // Hold one transfer to the core until its repeat is accepted. A request
  // opens the transfer at once; xfer_request rises only once the last
  // transfer's acknowledge is seen low.
  always_ff @(posedge ring_clk) begin
    if (!ring_reset_n || !core_up) begin
      pending <= 1'b0;
      complete <= 1'b0;
      xfer_request <= 1'b0;
    end else if (start) begin
      pending <= 1'b1;
      complete <= 1'b0;
      xfer_request <= ~ack_seen;
    end else if (finish) begin
      pending <= 1'b0;
      complete <= 1'b0;
    end else if (pending && !complete && !xfer_request && !ack_seen) begin
      xfer_request <= 1'b1;
    end else if (xfer_request && ack_seen) begin
      complete <= 1'b1;
      xfer_request <= 1'b0;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (start) begin
      xfer_write <= beat_write;
      xfer_index <= beat_index;
      xfer_data <= beat_data;
      xfer_reference <= ref_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (xfer_request && ack_seen) begin
      result <= xfer_read_data;
    end
  end

endmodule
