// Single-port SRAM model, 256 x 128

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [0:255];
  logic [127:0] word;
  string instance_path;

  // Name the instance once, for the fault check on every read
  initial begin
    instance_path = srs_fault_pkg::plain_path($sformatf("%m"));
  end

  // Write replaces the word, read returns the old contents
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end else begin
        word = mem[addr_in];
        // Compare the address first, because the simulator evaluates both sides of
        // the AND and the path compare is slow enough to dominate a BIST run
        if (addr_in == srs_fault_pkg::fault_word[7:0]) begin
          if (srs_fault_pkg::is_faulty(instance_path)) begin
            word[srs_fault_pkg::fault_bit] = 1'b1;
          end
        end
        rd_out <= word;
      end
    end
  end

endmodule
