// Sample ring writer

module srs_ring_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arm,
  input  logic         sample_valid,
  input  logic [31:0]  sample_data,
  input  logic         sample_mark,

  output logic         write_req,
  output logic [9:0]   write_word,
  output logic [127:0] write_data
);

  logic              waiting;
  logic              running;
  logic [11:0]       position;
  logic [2:0][31:0]  gathered;
  logic              take;

  // Start at the first mark after the arm, then take every sample
  assign take = sample_valid & ((running & ~arm) | ((waiting | arm) & sample_mark));

  // Write the word with its fourth sample
  assign write_req = take & (position[1:0] == 2'd3) & ~arm;
  assign write_word = position[11:2];
  assign write_data = {sample_data, gathered[2], gathered[1], gathered[0]};

  // Track the write position
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      running <= 1'b0;
      position <= '0;
    end else if (arm) begin
      waiting <= ~take;
      running <= take;
      position <= {11'd0, take};
    end else if (take) begin
      waiting <= 1'b0;
      running <= 1'b1;
      position <= position + 12'd1;
    end
  end

  // Hold the first three samples of a word
  always_ff @(posedge clk) begin
    if (take) begin
      for (int slot = 0; slot < 3; slot++) begin
        if ((arm ? 2'd0 : position[1:0]) == 2'(slot)) begin
          gathered[slot] <= sample_data;
        end
      end
    end
  end

endmodule
