// Two-port register file model, 128 x 64

module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  logic [63:0] mem [0:127];
  logic [63:0] word;
  string instance_path;

  // Name the instance once, for the fault check on every read
  initial begin
    instance_path = srs_fault_pkg::plain_path($sformatf("%m"));
  end

  // Write the bits that the mask selects
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read on the read clock
  always @(posedge rclk) begin
    if (ren_in) begin
      word = mem[raddr_in];
      // Compare the address first, because the simulator evaluates both sides of
      // the AND and the path compare is slow enough to dominate a BIST run
      if (raddr_in == srs_fault_pkg::fault_word[6:0]) begin
        if (srs_fault_pkg::is_faulty(instance_path)) begin
          word[srs_fault_pkg::fault_bit] = 1'b1;
        end
      end
      rdata_out <= word;
    end
  end

endmodule
