// Reset synchronizer

module srs_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic [1:0] stage;
  logic [1:0] settle;

  // Assert at once, release on the clock
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // Retime through two plain flops, because the asynchronous assertion
  // above can fall at any point of the cycle and no other register may
  // see that edge on its data input.
  always_ff @(posedge clk) begin
    settle <= {settle[0], stage[1]};
  end

  assign sync_rst_n = settle[1];

endmodule
