// Variable delay line

module srs_delay_line #(
  parameter int WIDTH = 34,
  parameter int STAGES = 16
) (
  input  logic              clk,
  input  logic [STAGES:0]   inject,
  input  logic [WIDTH-1:0]  data_in,
  output logic [WIDTH-1:0]  data_out
);

  logic [STAGES-1:0][WIDTH-1:0] stage;

  // Enter at the selected stage and shift toward the end
  always_ff @(posedge clk) begin
    stage[0] <= data_in;
    for (int i = 1; i < STAGES; i++) begin
      if (inject[i]) begin
        stage[i] <= data_in;
      end else begin
        stage[i] <= stage[i-1];
      end
    end
  end

  // Bypass the stages for a delay of zero
  assign data_out = inject[STAGES] ? data_in : stage[STAGES-1];

endmodule
