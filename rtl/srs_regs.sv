// Core registers

module srs_regs
  import srs_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     ring_reset_n,

  input  logic                     xfer_request,
  input  logic                     xfer_write,
  input  logic [9:0]               xfer_index,
  input  logic [15:0]              xfer_data,
  input  logic [127:0]             xfer_reference,
  output logic                     xfer_ack,
  output logic [15:0]              xfer_read_data,

  output logic [1:0]               symbols,
  output logic [1:0]               cfar_window,
  output logic [2:0]               cfar_guard,
  output logic [7:0]               cfar_scale,
  output logic [5:0]               power_shift,
  output logic [7:0]               tag,
  output logic [1:0]               comb,

  output logic                     arm,
  output logic                     mbist_start,
  output logic                     clear_overflow,

  input  logic                     commit_blocked,
  output logic                     commit,
  output logic [8:0]               commit_address,
  output logic [127:0]             commit_data,
  output logic                     ref_pending,

  input  logic [7:0]               drop_count,
  input  logic [ALL_MACROS-1:0]    mbist_fail_bits
);

  localparam logic [9:0] INDEX_CTRL        = 10'h010;
  localparam logic [9:0] INDEX_SYMBOLS     = 10'h011;
  localparam logic [9:0] INDEX_CFAR_WINDOW = 10'h012;
  localparam logic [9:0] INDEX_CFAR_GUARD  = 10'h013;
  localparam logic [9:0] INDEX_CFAR_SCALE  = 10'h014;
  localparam logic [9:0] INDEX_POWER_SHIFT = 10'h015;
  localparam logic [9:0] INDEX_TAG         = 10'h016;
  localparam logic [9:0] INDEX_DROP_COUNT  = 10'h017;
  localparam logic [9:0] INDEX_REF_ADDR    = 10'h018;
  localparam logic [9:0] INDEX_REF_COMMIT  = 10'h019;
  localparam logic [9:0] INDEX_COMB        = 10'h01A;
  localparam logic [9:0] INDEX_MBIST_FAIL0 = 10'h020;
  localparam logic [9:0] INDEX_MBIST_FAIL1 = 10'h021;
  localparam logic [9:0] INDEX_MBIST_FAIL2 = 10'h022;
  localparam logic [9:0] INDEX_MBIST_FAIL3 = 10'h023;

  logic          ring_up;
  logic          handshake_rst_n;
  logic          request_seen;
  logic          taken;
  logic          take;
  logic          request_write;
  logic [9:0]    request_index;
  logic [8:0]    request_data;
  logic          is_ctrl;
  logic          is_commit;
  logic          is_address_write;
  logic          held_done;
  logic          hold;
  logic          act;
  logic          act_write;
  logic [15:0]   read_value;

  // Take the ring's reset and request
  srs_sync2 #(.RESET_VALUE(1'b0)) u_ring_up (
    .clk      (clk),
    .rst_n    (1'b1),
    .async_in (ring_reset_n),
    .sync_out (ring_up)
  );

  assign handshake_rst_n = rst_n & ring_up;

  srs_sync2 #(.RESET_VALUE(1'b0)) u_request (
    .clk      (clk),
    .rst_n    (handshake_rst_n),
    .async_in (xfer_request),
    .sync_out (request_seen)
  );

  // Capture the request in the first cycle that the synchronized request
  // shows it. The ring node sets these fields with the request and holds them
  // until the acknowledge returns, so they are sampled only while stable, and
  // every decode below starts from the captured copy.
  assign take = request_seen & ~taken;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      taken <= 1'b0;
    end else begin
      taken <= request_seen;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      request_write <= xfer_write;
      request_index <= xfer_index;
      request_data <= xfer_data[8:0];
    end
  end

  // Follow the ring node's word while a transfer is open and no word is
  // held, so that a commit's word is in place from the cycle that the core
  // carries the commit out. The ring node holds the word until the
  // acknowledge returns, and a held word stays here until it is written,
  // whatever other requests pass. The enable needs no decode of the index,
  // which keeps it off the request's critical path.
  always_ff @(posedge clk) begin
    if (taken && !xfer_ack && !ref_pending) begin
      commit_data <= xfer_reference;
    end
  end

  // Carry out the captured request once, then acknowledge it. A commit is
  // carried out at once, locked or not: its word is held (ref_pending) and
  // written as soon as the reference is not locked. While a word is held,
  // only a further commit and a REF_ADDR write wait.
  assign is_ctrl = (request_index == INDEX_CTRL);
  assign is_commit = request_write & (request_index == INDEX_REF_COMMIT);
  assign is_address_write = request_write & (request_index == INDEX_REF_ADDR);
  assign hold = ref_pending & (is_commit | is_address_write);
  assign act = taken & ~xfer_ack & ~hold;
  assign act_write = act & request_write;

  always_ff @(posedge clk) begin
    if (!handshake_rst_n) begin
      xfer_ack <= 1'b0;
    end else begin
      if (act) begin
        xfer_ack <= 1'b1;
      end else if (!request_seen) begin
        xfer_ack <= 1'b0;
      end
    end
  end

  // The held word's write pulse is at the reference store, which takes it
  // at the next edge; a core reset in that cycle stops it, and the word
  // stays held
  assign held_done = ref_pending & commit & rst_n;

  // A held word survives a core reset alone and a ring reset alone; only
  // both resets at once drop it. It is set in the same edge as the
  // acknowledge, so STATUS.REF_PENDING crosses to the ring no later than it.
  always_ff @(posedge clk) begin
    if (!rst_n && !ring_up) begin
      ref_pending <= 1'b0;
    end else if (held_done) begin
      ref_pending <= 1'b0;
    end else if (act && is_commit) begin
      ref_pending <= 1'b1;
    end
  end

  // Register the control pulses, which fan out to the scheduler, the BIST
  // sequencer, the report queue and the reference store. A held word's
  // write leaves in the first cycle that the reference is not locked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm <= 1'b0;
      mbist_start <= 1'b0;
      clear_overflow <= 1'b0;
      commit <= 1'b0;
    end else begin
      arm <= act_write & is_ctrl & request_data[0];
      mbist_start <= act_write & is_ctrl & request_data[1];
      clear_overflow <= act_write & is_ctrl & request_data[2];
      commit <= ref_pending & ~commit & ~commit_blocked;
    end
  end

  // Write the settings
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      symbols <= 2'd0;
      cfar_window <= 2'd2;
      cfar_guard <= 3'd0;
      cfar_scale <= 8'h80;
      power_shift <= 6'd0;
      tag <= 8'd0;
      comb <= 2'd0;
    end else if (act_write) begin
      case (request_index)
        INDEX_SYMBOLS: symbols <= request_data[1:0];
        INDEX_CFAR_WINDOW: cfar_window <= request_data[1:0];
        INDEX_CFAR_GUARD: cfar_guard <= request_data[2:0];
        INDEX_CFAR_SCALE: cfar_scale <= request_data[7:0];
        INDEX_POWER_SHIFT: power_shift <= request_data[5:0];
        INDEX_TAG: tag <= request_data[7:0];
        INDEX_COMB: comb <= request_data[1:0];
        default: begin
        end
      endcase
    end
  end

  // The reference address keeps a held word's address through a core reset
  // alone, and advances when a write leaves for the reference store. Both
  // resets together drop the word and clear the address in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      if (!ref_pending || !ring_up) begin
        commit_address <= 9'd0;
      end
    end else if (act_write && request_index == INDEX_REF_ADDR) begin
      commit_address <= request_data[8:0];
    end else if (commit) begin
      commit_address <= commit_address + 9'd1;
    end
  end

  // Return the read value with the acknowledge
  always_comb begin
    case (request_index)
      INDEX_SYMBOLS: read_value = {14'd0, symbols};
      INDEX_CFAR_WINDOW: read_value = {14'd0, cfar_window};
      INDEX_CFAR_GUARD: read_value = {13'd0, cfar_guard};
      INDEX_CFAR_SCALE: read_value = {8'd0, cfar_scale};
      INDEX_POWER_SHIFT: read_value = {10'd0, power_shift};
      INDEX_TAG: read_value = {8'd0, tag};
      INDEX_DROP_COUNT: read_value = {8'd0, drop_count};
      INDEX_REF_ADDR: read_value = {7'd0, commit_address};
      INDEX_COMB: read_value = {14'd0, comb};
      INDEX_MBIST_FAIL0: read_value = mbist_fail_bits[15:0];
      INDEX_MBIST_FAIL1: read_value = mbist_fail_bits[31:16];
      INDEX_MBIST_FAIL2: read_value = mbist_fail_bits[47:32];
      INDEX_MBIST_FAIL3: read_value = {6'd0, mbist_fail_bits[57:48]};
      default: read_value = 16'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (act && !request_write) begin
      xfer_read_data <= read_value;
    end
  end

endmodule
