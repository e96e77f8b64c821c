// Lag power and scaling

module srs_part_power (
  input  logic              clk,
  input  logic [31:0]       lag,
  input  logic signed [6:0] scale,
  output logic [31:0]       power
);

  logic signed [7:0]  i_high;
  logic        [7:0]  i_low;
  logic signed [7:0]  q_high;
  logic        [7:0]  q_low;

  logic        [14:0] i_high_high;
  logic signed [16:0] i_high_low;
  logic        [15:0] i_low_low;
  logic        [14:0] q_high_high;
  logic signed [16:0] q_high_low;
  logic        [15:0] q_low_low;

  logic        [30:0] i_square;
  logic        [30:0] q_square;
  logic        [31:0] sum;

  logic        [5:0]  left;
  logic        [5:0]  right;
  logic               overflow;

  // Split each 16-bit part into a signed high byte and an unsigned low byte
  assign i_high = lag[31:24];
  assign i_low = lag[23:16];
  assign q_high = lag[15:8];
  assign q_low = lag[7:0];

  // Stage 1: byte products
  always_ff @(posedge clk) begin
    i_high_high <= i_high * i_high;
    i_high_low <= i_high * signed'({1'b0, i_low});
    i_low_low <= i_low * i_low;
    q_high_high <= q_high * q_high;
    q_high_low <= q_high * signed'({1'b0, q_low});
    q_low_low <= q_low * q_low;
  end

  // Stage 2: squares, x^2 = h^2 2^16 + 2 h l 2^8 + l^2
  always_ff @(posedge clk) begin
    i_square <= 31'({1'b0, i_high_high, 16'd0} + {{6{i_high_low[16]}}, i_high_low, 9'd0} + {16'd0, i_low_low});
    q_square <= 31'({1'b0, q_high_high, 16'd0} + {{6{q_high_low[16]}}, q_high_low, 9'd0} + {16'd0, q_low_low});
  end

  // Stage 3: I^2 + Q^2
  always_ff @(posedge clk) begin
    sum <= {1'b0, i_square} + {1'b0, q_square};
  end

  // Stage 4: multiply by 2^scale, rounding down and clamping to 32 bits
  assign left = scale[6] ? 6'd0 : 6'(scale);
  assign right = scale[6] ? 6'(-scale) : 6'd0;

  // Flag a set bit among the top 'left' bits of the sum
  assign overflow = |(sum & ~(32'hFFFF_FFFF >> left));

  always_ff @(posedge clk) begin
    if (overflow) begin
      power <= '1;
    end else if (scale[6]) begin
      power <= sum >> right;
    end else begin
      power <= sum << left;
    end
  end

endmodule
