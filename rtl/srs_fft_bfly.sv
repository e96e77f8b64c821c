// FFT butterfly unit

module srs_fft_bfly
  import srs_fft_pkg::*;
(
  input  logic               clk,
  input  step_kind_e         operand_kind,
  input  logic               round_high,
  input  step_kind_e         result_kind,
  input  logic [31:0]        a,
  input  logic [31:0]        b,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  input  logic [31:0]        ref_point,
  input  logic               shift,
  output logic [31:0]        a_out,
  output logic [31:0]        b_out
);

  // round_high is sampled two cycles after the operands, and a_out and b_out
  // hold the results three cycles after them, ahead of the capturing register.

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  logic signed [16:0] x_re;
  logic signed [16:0] x_im;
  logic signed [15:0] y_re;
  logic signed [15:0] y_im;
  logic signed [16:0] side_re;
  logic signed [16:0] side_im;

  logic signed [18:0] u_re;
  logic signed [18:0] u_im;

  logic signed [16:0] side_re_q [3];
  logic signed [16:0] side_im_q [3];
  logic signed [19:0] sum_re;
  logic signed [19:0] sum_im;
  logic signed [19:0] difference_re;
  logic signed [19:0] difference_im;

  function automatic logic [15:0] saturate(logic signed [19:0] value);
    if (value > 20'sd32767) begin
      return 16'h7FFF;
    end
    if (value < -20'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  assign a_re = a[31:16];
  assign a_im = a[15:0];
  assign b_re = b[31:16];
  assign b_im = b[15:0];

  // Multiplier x is a - b forward, else b
  always_comb begin
    if (operand_kind == KIND_FORWARD) begin
      x_re = 17'(a_re) - 17'(b_re);
      x_im = 17'(a_im) - 17'(b_im);
    end else begin
      x_re = 17'(b_re);
      x_im = 17'(b_im);
    end
  end

  // Multiplier y is the reference point in the multiply, else the twiddle
  always_comb begin
    if (operand_kind == KIND_MULTIPLY) begin
      y_re = ref_point[31:16];
      y_im = ref_point[15:0];
    end else begin
      y_re = twiddle_re;
      y_im = twiddle_im;
    end
  end

  // Side path is a + b forward, else a
  always_comb begin
    if (operand_kind == KIND_FORWARD) begin
      side_re = 17'(a_re) + 17'(b_re);
      side_im = 17'(a_im) + 17'(b_im);
    end else begin
      side_re = 17'(a_re);
      side_im = 17'(a_im);
    end
  end

  srs_cmul u_cmul (
    .clk        (clk),
    .x_re       (x_re),
    .x_im       (x_im),
    .y_re       (y_re),
    .y_im       (y_im),
    .round_high (round_high),
    .p_re       (u_re),
    .p_im       (u_im)
  );

  // Delay the side path alongside the multiplier
  always_ff @(posedge clk) begin
    side_re_q[0] <= side_re;
    side_im_q[0] <= side_im;
    for (int i = 1; i < 3; i++) begin
      side_re_q[i] <= side_re_q[i - 1];
      side_im_q[i] <= side_im_q[i - 1];
    end
  end

  assign sum_re = 20'(side_re_q[2]) + 20'(u_re);
  assign sum_im = 20'(side_im_q[2]) + 20'(u_im);
  assign difference_re = 20'(side_re_q[2]) - 20'(u_re);
  assign difference_im = 20'(side_im_q[2]) - 20'(u_im);

  // Scale by the step's shift and saturate
  always_comb begin
    if (result_kind == KIND_INVERSE) begin
      a_out = {saturate(sum_re >>> shift), saturate(sum_im >>> shift)};
      b_out = {saturate(difference_re >>> shift), saturate(difference_im >>> shift)};
    end else begin
      a_out = {saturate(20'(side_re_q[2]) >>> shift), saturate(20'(side_im_q[2]) >>> shift)};
      b_out = {saturate(20'(u_re) >>> shift), saturate(20'(u_im) >>> shift)};
    end
  end

endmodule
