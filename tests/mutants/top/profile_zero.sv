// Profile sum, zero between profiles

module profile_zero
  import srs_pkg::*;
#(
  parameter bit FROM_RESET = 1
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_mode,
  input  logic [ANTENNAS-1:0]       part_prof_valid,
  input  logic [ANTENNAS-1:0][31:0] part_prof_data
);

  logic        sum_valid;
  logic [33:0] sum_data;
  logic        reset_seen = 1'b0;

  srs_prof_sum u_prof_sum (
    .clk, .rst_n, .test_mode, .part_prof_valid, .part_prof_data, .sum_valid, .sum_data
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen || !FROM_RESET) begin
      zero_between: assert (sum_valid || sum_data == '0);
    end
  end

endmodule
