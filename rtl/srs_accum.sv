// Profile accumulator

module srs_accum
  import srs_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           test_mode,
  input  logic                           mbist_mode,

  input  logic                           block_start,
  input  logic                           block,
  input  logic                           first,
  input  logic                           long_prefix,
  input  logic [5:0]                     shift,
  input  logic                           read_start,

  input  logic                           lag_valid,
  input  logic [9:0]                     lag_index,
  input  logic [BFLY_UNITS-1:0][31:0]    lag_data,
  input  logic [4:0]                     lag_exponent,

  output logic                           prof_valid,
  output logic [31:0]                    prof_data,

  input  bist_op_t                       bist_op,
  input  logic                           bist_clear,
  output logic [1:0]                     bist_fail
);

  localparam int UNITS = BFLY_UNITS;
  localparam int HELD_SLOTS = 4 - UNITS;

  // Lag register
  logic                          lag_valid_p0;
  logic [9:0]                    lag_index_p0;
  logic [UNITS-1:0][31:0]        lag_data_p0;
  logic [4:0]                    lag_exponent_p0;

  // Word pipeline beside the power lanes
  logic                          valid_s1;
  logic [9:0]                    index_s1;
  logic signed [6:0]             scale_s1;
  logic                          valid_s2;
  logic                          complete_s2;
  logic [9:0]                    word_s2;
  logic signed [6:0]             scale_s2;
  logic                          valid_s3;
  logic                          complete_s3;
  logic [9:0]                    word_s3;
  logic signed [6:0]             scale_s3;
  logic                          valid_s4;
  logic                          complete_s4;
  logic [9:0]                    word_s4;
  logic [UNITS-1:0][31:0]        power_s4;
  logic [9:0]                    block_base;

  // Gathered word and zero fill
  logic                          zero_active;
  logic [1:0]                    zero_count;
  logic                          gather_valid;
  logic [8:0]                    gather_word;
  logic [127:0]                  gather_data;
  logic [127:0]                  lag_word;

  // Profile readout
  logic                          readout_active;
  logic [10:0]                   readout_count;
  logic                          out_valid;
  logic [1:0]                    out_lane;

  // Macro ports
  logic                          accumulate_read;
  logic                          readout_read;
  logic                          read_req;
  logic [8:0]                    read_word;
  logic                          write_req;
  logic [127:0]                  write_data;
  logic [3:0][32:0]              total;
  logic [1:0]                    port_ce;
  logic [1:0]                    port_we;
  logic [1:0][7:0]               port_addr;
  logic [127:0]                  port_wdata;
  logic [1:0][127:0]             macro_rdata;
  logic                          read_issued;
  logic                          read_macro_issued;
  logic                          readout_issued;
  logic                          read_back;
  logic                          read_macro_back;
  logic                          readout_back;
  logic [127:0]                  read_data;

  // Gated clocks of the registers that load only on a beat
  logic                          lag_clk;
  logic                          gather_enable;
  logic                          gather_clk;
  logic                          write_clk;
  logic                          read_clk;

  // Take each lag beat from the engine
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_valid_p0 <= 1'b0;
    end else begin
      lag_valid_p0 <= lag_valid;
    end
  end

  srs_clock_gate u_lag_gate (
    .clk       (clk),
    .enable    (lag_valid),
    .test_mode (test_mode),
    .gated_clk (lag_clk)
  );

  always_ff @(posedge lag_clk) begin
    lag_index_p0 <= lag_index;
    lag_data_p0 <= lag_data;
    lag_exponent_p0 <= lag_exponent;
  end

  // Square and scale each unit's lag
  for (genvar u = 0; u < UNITS; u++) begin : g_lane
    srs_part_power u_power (
      .clk   (clk),
      .lag   (lag_data_p0[u]),
      .scale (scale_s3),
      .power (power_s4[u])
    );
  end

  // Profile word of a block lag: block 1 starts at lag 1,024, or 16 lags
  // (4 words) later after a long prefix.
  assign block_base = !block ? 10'd0 : (long_prefix ? 10'd260 : 10'd256);

  // Follow the beats alongside the lanes
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_s1 <= 1'b0;
      valid_s2 <= 1'b0;
      valid_s3 <= 1'b0;
      valid_s4 <= 1'b0;
    end else begin
      valid_s1 <= lag_valid_p0;
      valid_s2 <= valid_s1;
      valid_s3 <= valid_s2;
      valid_s4 <= valid_s3;
    end
  end

  always_ff @(posedge clk) begin
    index_s1 <= lag_index_p0;
    scale_s1 <= signed'({1'b0, lag_exponent_p0, 1'b0}) - signed'({1'b0, shift});
    complete_s2 <= ((index_s1[1:0] | 2'(UNITS - 1)) == 2'd3);
    word_s2 <= block_base + {2'd0, index_s1[9:2]};
    scale_s2 <= scale_s1;
    complete_s3 <= complete_s2;
    word_s3 <= word_s2;
    scale_s3 <= scale_s2;
    complete_s4 <= complete_s3;
    word_s4 <= word_s3;
  end

  // Hold the lags of a word until its last beat, which fills the top slots
  if (HELD_SLOTS > 0) begin : g_held
    localparam int BEAT_BITS = (UNITS == 1) ? 2 : 1;

    logic [BEAT_BITS-1:0]        beat_s2;
    logic [BEAT_BITS-1:0]        beat_s3;
    logic [BEAT_BITS-1:0]        beat_s4;
    logic [HELD_SLOTS-1:0][31:0] held;
    logic                        held_clk;

    // Follow the beat's place in its word
    always_ff @(posedge clk) begin
      beat_s2 <= BEAT_BITS'(index_s1[1:0] >> (UNITS / 2));
      beat_s3 <= beat_s2;
      beat_s4 <= beat_s3;
    end

    srs_clock_gate u_held_gate (
      .clk       (clk),
      .enable    (valid_s4 & ~complete_s4),
      .test_mode (test_mode),
      .gated_clk (held_clk)
    );

    always_ff @(posedge held_clk) begin
      for (int slot = 0; slot < HELD_SLOTS; slot++) begin
        for (int u = 0; u < UNITS; u++) begin
          if (int'(beat_s4) * UNITS + u == slot) begin
            held[slot] <= power_s4[u];
          end
        end
      end
    end

    assign lag_word = {power_s4, held};
  end else begin : g_whole
    assign lag_word = power_s4;
  end

  // Zero the 16 lags that a long prefix leaves uncovered in the first symbol
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      zero_active <= 1'b0;
      zero_count <= '0;
    end else if (block_start) begin
      zero_active <= first & block & long_prefix;
      zero_count <= '0;
    end else if (zero_active) begin
      zero_active <= (zero_count != 2'd3);
      zero_count <= zero_count + 2'd1;
    end
  end

  // Register each whole word; words past lag 2,047 are dropped
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
    end else begin
      gather_valid <= zero_active | (valid_s4 & complete_s4 & ~word_s4[9]);
    end
  end

  assign gather_enable = zero_active | (valid_s4 & complete_s4);

  srs_clock_gate u_gather_gate (
    .clk       (clk),
    .enable    (gather_enable),
    .test_mode (test_mode),
    .gated_clk (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    if (zero_active) begin
      gather_word <= {7'b1000000, zero_count};
      gather_data <= '0;
    end else begin
      gather_word <= word_s4[8:0];
      gather_data <= lag_word;
    end
  end

  // Add the old word with saturation, except in the first symbol
  always_comb begin
    for (int slot = 0; slot < 4; slot++) begin
      total[slot] = {1'b0, gather_data[32*slot +: 32]} + {1'b0, read_data[32*slot +: 32]};
      if (first) begin
        write_data[32*slot +: 32] = gather_data[32*slot +: 32];
      end else if (total[slot][32]) begin
        write_data[32*slot +: 32] = '1;
      end else begin
        write_data[32*slot +: 32] = total[slot][31:0];
      end
    end
  end

  assign write_req = gather_valid;

  // Read the old word three cycles ahead of its write
  assign accumulate_read = valid_s2 & complete_s2 & ~word_s2[9] & ~first;

  // Step the profile readout, one word every four cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_count <= '0;
    end else if (read_start) begin
      readout_active <= 1'b1;
      readout_count <= 11'd1;
    end else if (readout_active) begin
      readout_active <= (readout_count != 11'(LAGS - 1));
      readout_count <= readout_count + 11'd1;
    end
  end

  assign readout_read = read_start | (readout_active & (readout_count[1:0] == 2'd0));

  assign read_req = accumulate_read | readout_read;
  assign read_word = accumulate_read ? word_s2[8:0] : (read_start ? 9'd0 : readout_count[10:2]);

  // Register every macro input; word w sits in macro w[0] at address w[8:1]
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ce <= '0;
      port_we <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        port_ce[m] <= (write_req & (gather_word[0] == 1'(m))) | (read_req & (read_word[0] == 1'(m)));
        port_we[m] <= write_req & (gather_word[0] == 1'(m));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (write_req && gather_word[0] == 1'(m)) begin
        port_addr[m] <= gather_word[8:1];
      end else if (read_req && read_word[0] == 1'(m)) begin
        port_addr[m] <= read_word[8:1];
      end
    end
  end

  srs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (write_req),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    port_wdata <= write_data;
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    srs_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .ce         (port_ce[m]),
      .we         (port_we[m]),
      .addr       (port_addr[m]),
      .wdata      (port_wdata),
      .rdata      (macro_rdata[m]),
      .bist_op    (bist_op),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[m])
    );
  end

  // Follow a read through the macro
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      read_back <= 1'b0;
    end else begin
      read_issued <= read_req;
      read_back <= read_issued;
    end
  end

  always_ff @(posedge clk) begin
    read_macro_issued <= read_word[0];
    readout_issued <= readout_read;
    read_macro_back <= read_macro_issued;
    readout_back <= readout_issued;
  end

  // Read register of the add pipeline, placed beside the macros
  srs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_back),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_data <= macro_rdata[read_macro_back];
  end

  // Send the profile, one lag a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_lane <= '0;
    end else if (read_back && readout_back) begin
      out_valid <= 1'b1;
      out_lane <= '0;
    end else if (out_valid) begin
      out_valid <= (out_lane != 2'd3);
      out_lane <= out_lane + 2'd1;
    end
  end

  assign prof_valid = out_valid;
  assign prof_data = read_data[32*out_lane +: 32];

  // The checks below start once this module's reset has acted: a netlist
  // run starts every register from a random state, and the reset needs its
  // synchronizer's cycles to arrive. The flag has a start value and drives
  // no logic, so synthesis removes it.
  logic checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
  end

  // Sizing and lag order from the engine
  assert property (@(posedge clk) (4 % UNITS) == 0)
    else $error("accumulator needs BFLY_UNITS of 1, 2 or 4");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) lag_valid |-> (32'(lag_index) % UNITS) == 0)
    else $error("lag index not a multiple of BFLY_UNITS");

  // A single-port macro takes one access a cycle
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   !(write_req && read_req && gather_word[0] == read_word[0]))
    else $error("accumulator read and write meet on one macro");

  // No read may fetch a word whose sum is still on its way to the macro
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   accumulate_read |-> !(valid_s3 && complete_s3 && word_s3 == word_s2)
                                    && !(valid_s4 && complete_s4 && word_s4 == word_s2)
                                    && !(gather_valid && gather_word == word_s2[8:0]))
    else $error("accumulator read of a word still being written");

  // Zero fill runs at the block start, long before the first lag
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed) zero_active |-> !(valid_s4 && complete_s4))
    else $error("zero fill meets a lag word");

  // The readout runs only after the last block is written
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !checks_armed)
                   (read_start || readout_active) |-> !write_req && !accumulate_read && !zero_active)
    else $error("profile readout overlaps accumulation");

endmodule
