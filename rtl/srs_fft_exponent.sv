// FFT block exponent detector

module srs_fft_exponent
  import srs_fft_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                start,
  input  logic                                step_boundary,
  input  logic [FFT_SLOTS-1:0]                write_enable,
  input  logic [FFT_SLOT_POINTS-1:0][31:0]    write_point,
  output logic                                shift,
  output logic [4:0]                          exponent
);

  logic wide;
  logic seen;

  // Flag a written I or Q outside -16,384 to 16,383
  always_comb begin
    wide = 1'b0;
    for (int p = 0; p < FFT_SLOT_POINTS; p++) begin
      if (write_enable[p / 2]) begin
        wide = wide | (write_point[p][31] ^ write_point[p][30]) | (write_point[p][15] ^ write_point[p][14]);
      end
    end
  end

  // Collect over a step, then hand the flag to the next step as its shift
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      seen <= 1'b0;
      shift <= 1'b0;
      exponent <= '0;
    end else if (step_boundary) begin
      seen <= 1'b0;
      shift <= seen;
      exponent <= exponent + 5'(seen);
    end else begin
      seen <= seen | wide;
    end
  end

endmodule
