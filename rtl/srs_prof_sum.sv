// Profile sum of the four antennas

module srs_prof_sum
  import srs_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [ANTENNAS-1:0]          part_prof_valid,
  input  logic [ANTENNAS-1:0][31:0]    part_prof_data,

  output logic                         sum_valid,
  output logic [33:0]                  sum_data
);

  logic [ANTENNAS-1:0]          in_valid;
  logic [ANTENNAS-1:0][31:0]    in_data;
  logic                         pair_valid;
  logic [1:0][32:0]             pair_data;

  // Register the lags at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= '0;
    end else begin
      in_valid <= part_prof_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int a = 0; a < ANTENNAS; a++) begin
      if (part_prof_valid[a]) begin
        in_data[a] <= part_prof_data[a];
      end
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

  always_ff @(posedge clk) begin
    pair_data[0] <= {1'b0, in_data[0]} + {1'b0, in_data[1]};
    pair_data[1] <= {1'b0, in_data[2]} + {1'b0, in_data[3]};
  end

  // Add the pairs, zero between profiles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_data <= '0;
    end else begin
      sum_valid <= pair_valid;
      if (pair_valid) begin
        sum_data <= {1'b0, pair_data[0]} + {1'b0, pair_data[1]};
      end else begin
        sum_data <= '0;
      end
    end
  end

endmodule
