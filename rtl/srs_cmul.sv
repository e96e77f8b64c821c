// Pipelined complex multiplier

module srs_cmul (
  input  logic               clk,
  input  logic signed [16:0] x_re,
  input  logic signed [16:0] x_im,
  input  logic signed [15:0] y_re,
  input  logic signed [15:0] y_im,
  input  logic               round_high,
  output logic signed [18:0] p_re,
  output logic signed [18:0] p_im
);

  // The result is x times the conjugate of y, plus 2^14 (or 2^15 with
  // round_high) on both parts, divided by 2^15 and rounded down. It comes
  // three cycles after x and y, and round_high is taken two cycles after them.
  //
  // y is cut into a signed upper part of 6 bits and two unsigned parts of 5
  // bits, so each partial product stays within 17 by 6 bits. Halves of 8 bits
  // left the partial product stage short of the clock at four units.

  localparam int PARTS = 3;

  logic signed [16:0] xr;
  logic signed [16:0] xi;
  logic signed [15:0] yr;
  logic signed [15:0] yi;

  logic signed [5:0]  yr_part [PARTS];
  logic signed [5:0]  yi_part [PARTS];

  logic signed [22:0] rr [PARTS];
  logic signed [22:0] ii [PARTS];
  logic signed [22:0] ir [PARTS];
  logic signed [22:0] ri [PARTS];

  logic signed [33:0] sum_re;
  logic signed [33:0] sum_im;

  // Operand register
  always_ff @(posedge clk) begin
    xr <= x_re;
    xi <= x_im;
    yr <= y_re;
    yi <= y_im;
  end

  // Cut y into parts of 5, 5 and 6 bits
  always_comb begin
    for (int n = 0; n < PARTS - 1; n++) begin
      yr_part[n] = {1'b0, yr[5 * n +: 5]};
      yi_part[n] = {1'b0, yi[5 * n +: 5]};
    end
    yr_part[PARTS - 1] = yr[15:10];
    yi_part[PARTS - 1] = yi[15:10];
  end

  // Partial products
  always_ff @(posedge clk) begin
    for (int n = 0; n < PARTS; n++) begin
      rr[n] <= xr * yr_part[n];
      ii[n] <= xi * yi_part[n];
      ir[n] <= xi * yr_part[n];
      ri[n] <= xr * yi_part[n];
    end
  end

  // Sum the partial products with the rounding bit
  always_comb begin
    sum_re = round_high ? 34'sd32768 : 34'sd16384;
    sum_im = round_high ? 34'sd32768 : 34'sd16384;
    for (int n = 0; n < PARTS; n++) begin
      sum_re = sum_re + ((34'(rr[n]) + 34'(ii[n])) <<< (5 * n));
      sum_im = sum_im + ((34'(ir[n]) - 34'(ri[n])) <<< (5 * n));
    end
  end

  always_ff @(posedge clk) begin
    p_re <= sum_re[33:15];
    p_im <= sum_im[33:15];
  end

endmodule
