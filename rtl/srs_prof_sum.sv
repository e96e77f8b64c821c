// Profile sum of the four antennas

module srs_prof_sum
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_mode,

  input  logic [ANTENNAS-1:0]          part_prof_valid,
  input  logic [ANTENNAS-1:0][31:0]    part_prof_data,

  output logic                         sum_valid,
  output logic [33:0]                  sum_data
);

  logic [ANTENNAS-1:0]          in_valid;
  logic [ANTENNAS-1:0][31:0]    in_data;
  logic                         pair_valid;
  logic [1:0][32:0]             pair_data;
  logic [ANTENNAS-1:0]          in_clk;
  logic                         in_loaded;
  logic                         pair_clk;
  logic                         sum_enable;
  logic                         sum_clk;

  // Register the lags at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= part_prof_valid;
    end
  end

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_input
    srs_clock_gate u_input_gate (
      .clk       (clk),
      .enable    (part_prof_valid[a]),
      .test_mode (test_mode),
      .gated_clk (in_clk[a])
    );

    always_ff @(posedge in_clk[a]) begin
      in_data[a] <= part_prof_data[a];
    end
  end

  // Add in pairs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= &in_valid;
    end
  end

  // Add again only in the cycle after a lag register loads. in_valid is
  // not used for this, because a reset in the loading cycle clears it while
  // the lag still loads.
  always_ff @(posedge clk) begin
    in_loaded <= |part_prof_valid;
  end

  srs_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (in_loaded),
    .test_mode (test_mode),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_data[0] <= {1'b0, in_data[0]} + {1'b0, in_data[1]};
    pair_data[1] <= {1'b0, in_data[2]} + {1'b0, in_data[3]};
  end

  // Add the pairs, zero between profiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= pair_valid;
    end
  end

  // The sum is zero whenever sum_valid is low after a reset, so its clock
  // runs only in a reset, a profile and the cycle after it
  assign sum_enable = !rst_n || pair_valid || sum_valid;

  srs_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (sum_enable),
    .test_mode (test_mode),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    if (!rst_n) begin
      sum_data <= '0;
    end else if (pair_valid) begin
      sum_data <= {1'b0, pair_data[0]} + {1'b0, pair_data[1]};
    end else begin
      sum_data <= '0;
    end
  end

endmodule
