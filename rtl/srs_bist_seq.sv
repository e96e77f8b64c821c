// Memory BIST sequencing

module srs_bist_seq
  import srs_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_mode,
  input  logic                                  mbist_mode,

  input  logic                                  start_request,
  input  logic                                  occasion_busy,
  output logic                                  active,

  output logic [ANTENNAS-1:0]                   part_bist_start,
  input  logic [ANTENNAS-1:0]                   part_bist_done,
  input  logic [ANTENNAS-1:0][PART_MACROS-1:0]  part_bist_fail,

  output logic                                  spine_start,
  input  logic                                  spine_done,
  input  logic [SPINE_MACROS-1:0]               spine_fail,

  output logic                                  mbist_done,
  output logic                                  mbist_fail,
  output logic [ALL_MACROS-1:0]                 fail_bits
);

  localparam int CONTROLLERS = ANTENNAS + 1;

  typedef enum logic [1:0] {
    IDLE,
    OPENING,
    RUNNING,
    SETTLING
  } state_e;

  state_e                   state;
  logic [4:0]               settle;
  logic                     settled;
  logic                     accept;
  logic                     launch;
  logic [CONTROLLERS-1:0]   done_in;
  logic [CONTROLLERS-1:0]   seen_low;
  logic                     all_done;
  logic                     fail_enable;
  logic                     fail_clk;

  assign accept = start_request & mbist_mode & (state == IDLE) & ~occasion_busy;
  assign active = (state != IDLE);
  assign settled = (settle == 5'd31);
  assign launch = (state == OPENING) & (settle == 5'd2);

  // Open the partition gates, then start every controller
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      settle <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (accept) begin
            state <= OPENING;
            settle <= '0;
          end
        end
        OPENING: begin
          settle <= settle + 5'd1;
          if (launch) begin
            state <= RUNNING;
          end
        end
        RUNNING: begin
          if (!settled) begin
            settle <= settle + 5'd1;
          end else if (all_done) begin
            state <= SETTLING;
            settle <= '0;
          end
        end
        SETTLING: begin
          settle <= settle + 5'd1;
          if (settled) begin
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_bist_start <= '0;
      spine_start <= 1'b0;
    end else begin
      part_bist_start <= {ANTENNAS{launch}};
      spine_start <= launch;
    end
  end

  // Wait for each done to fall and rise again, because a partition's done
  // can still show the last run for a few cycles after the start
  assign done_in = {spine_done, part_bist_done};
  assign all_done = &(seen_low & done_in);

  always_ff @(posedge clk) begin
    if (launch) begin
      seen_low <= '0;
    end else begin
      seen_low <= seen_low | ~done_in;
    end
  end

  // Change the fail bits and done at least one ring cycle apart, so the
  // ring never sees MBIST_DONE beside a stale MBIST_FAIL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
    end else begin
      if (accept) begin
        mbist_done <= 1'b0;
      end else if (state == SETTLING && settled) begin
        mbist_done <= 1'b1;
      end
      if (state == RUNNING && settle == 5'd30) begin
        mbist_fail <= 1'b0;
      end else if (state == RUNNING && settled && all_done) begin
        mbist_fail <= |{spine_fail, part_bist_fail};
      end
    end
  end

  // Clock the fail bits only in a reset and at the two steps that write
  // them. mbist_done and mbist_fail cross to the ring, so they stay on clk.
  assign fail_enable = !rst_n || (state == RUNNING && (settle == 5'd30 || (settled && all_done)));

  srs_clock_gate u_fail_gate (
    .clk       (clk),
    .enable    (fail_enable),
    .test_mode (test_mode),
    .gated_clk (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!rst_n) begin
      fail_bits <= '0;
    end else if (state == RUNNING && settle == 5'd30) begin
      fail_bits <= '0;
    end else begin
      fail_bits <= {spine_fail, part_bist_fail};
    end
  end

endmodule
