// Sample input and symbol tracking

module srs_sample_in
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [127:0]                 smp_tdata,
  input  logic                         smp_tvalid,
  output logic                         smp_tready,
  input  logic [1:0]                   smp_tuser,

  input  logic                         track_start,
  output logic                         mark_next,
  output logic [2:0]                   next_marks_seen,
  output logic [3:0][9:0]              body_word,
  output logic [3:0]                   long_prefix,

  output logic [ANTENNAS-1:0]          part_smp_valid,
  output logic [ANTENNAS-1:0][31:0]    part_smp_data,
  output logic [ANTENNAS-1:0]          part_smp_mark
);

  localparam logic [9:0] SHORT_PREFIX_WORDS = 10'(SHORT_PREFIX / 4);
  localparam logic [9:0] LONG_PREFIX_WORDS = 10'(LONG_PREFIX / 4);

  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_mark;
  logic         beat_long;

  logic         waiting;
  logic         tracking;
  logic [2:0]   marks_seen;
  logic [11:0]  position;
  logic [1:0]   symbol;
  logic         first_mark;
  logic         later_mark;
  logic [1:0]   entry;
  logic [9:0]   mark_word;
  logic [9:0]   prefix_words;

  logic         beat_clk;
  logic         antenna_clk;
  logic         track_enable;
  logic         track_clk;
  logic         body_enable;
  logic         body_clk;

  // Stall the stream only in reset
  assign smp_tready = rst_n;

  // Register the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= smp_tvalid;
    end
  end

  // Samples arrive on a few percent of the cycles, so the beat and antenna
  // registers take a gated clock
  srs_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (smp_tvalid),
    .test_mode (test_mode),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= smp_tdata;
    beat_mark <= smp_tuser[0];
    beat_long <= smp_tuser[1];
  end

  assign mark_next = beat_valid & beat_mark;

  // Send each antenna its sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_smp_valid <= '0;
      part_smp_mark <= '0;
    end else begin
      part_smp_valid <= {ANTENNAS{beat_valid}};
      part_smp_mark <= {ANTENNAS{mark_next}};
    end
  end

  srs_clock_gate u_antenna_gate (
    .clk       (clk),
    .enable    (beat_valid),
    .test_mode (test_mode),
    .gated_clk (antenna_clk)
  );

  always_ff @(posedge antenna_clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      part_smp_data[a] <= beat_data[32*a +: 32];
    end
  end

  // Follow the partitions' ring writer
  assign first_mark = waiting & mark_next;
  assign later_mark = tracking & mark_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      tracking <= 1'b0;
    end else if (track_start) begin
      waiting <= 1'b1;
      tracking <= 1'b0;
    end else if (first_mark) begin
      waiting <= 1'b0;
      tracking <= 1'b1;
    end
  end

  // Count the marks; the scheduler also reads the next count
  always_comb begin
    next_marks_seen = marks_seen;
    if (track_start) begin
      next_marks_seen = 3'd0;
    end else if (first_mark) begin
      next_marks_seen = 3'd1;
    end else if (later_mark && marks_seen != 3'd7) begin
      next_marks_seen = marks_seen + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      marks_seen <= '0;
    end else begin
      marks_seen <= next_marks_seen;
    end
  end

  assign track_enable = first_mark || (tracking && beat_valid);

  srs_clock_gate u_track_gate (
    .clk       (clk),
    .enable    (track_enable),
    .test_mode (test_mode),
    .gated_clk (track_clk)
  );

  always_ff @(posedge track_clk) begin
    if (first_mark) begin
      position <= 12'd1;
      symbol <= 2'd1;
    end else begin
      position <= position + 12'd1;
      if (beat_mark) begin
        symbol <= symbol + 2'd1;
      end
    end
  end

  // Record each body start and prefix length
  assign entry = first_mark ? 2'd0 : symbol;
  assign mark_word = first_mark ? 10'd0 : position[11:2];
  assign prefix_words = beat_long ? LONG_PREFIX_WORDS : SHORT_PREFIX_WORDS;

  assign body_enable = first_mark || later_mark;

  srs_clock_gate u_body_gate (
    .clk       (clk),
    .enable    (body_enable),
    .test_mode (test_mode),
    .gated_clk (body_clk)
  );

  always_ff @(posedge body_clk) begin
    body_word[entry] <= mark_word + prefix_words;
    long_prefix[entry] <= beat_long;
  end

endmodule
