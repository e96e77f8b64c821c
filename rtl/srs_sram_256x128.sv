// Single-port SRAM with BIST collar

module srs_sram_256x128 (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              mbist_mode,

  input  logic              ce,
  input  logic              we,
  input  logic [7:0]        addr,
  input  logic [127:0]      wdata,
  output logic [127:0]      rdata,

  input  srs_pkg::bist_op_t bist_op,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;
  logic [127:0] pattern;
  logic         mem_clk;

  logic         check_pending;
  logic [1:0]   expected_pair;
  logic [127:0] expected;
  logic [15:0]  byte_miss;
  logic         fail;
  logic         check_enable;
  logic         check_clk;

  // Build the BIST data word from the registered pattern bits. The
  // controller has already folded the address into the background, so no
  // address bit fans out to the data pins here.
  assign pattern = {64{bist_op.background ^ bist_op.checkerboard, bist_op.background}};

  // Select the collar side
  always_comb begin
    if (mbist_mode) begin
      mem_ce = bist_op.rd | bist_op.wr;
      mem_we = bist_op.wr;
      mem_addr = bist_op.addr;
      mem_wdata = pattern;
    end else begin
      mem_ce = ce;
      mem_we = we;
      mem_addr = addr;
      mem_wdata = wdata;
    end
  end

  // Gate the macro clock with its access enable
  srs_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (mem_ce),
    .test_mode (test_mode),
    .gated_clk (mem_clk)
  );

  fakeram_256x128 u_macro (
    .clk    (mem_clk),
    .ce_in  (mem_ce),
    .we_in  (mem_we),
    .addr_in(mem_addr),
    .wd_in  (mem_wdata),
    .rd_out (rdata)
  );

  // Clock the check registers only while a BIST runs or they still hold
  // something to settle. In function they would take the same values on
  // every edge.
  assign check_enable = mbist_mode || bist_clear || check_pending || (byte_miss != '0)
                     || (expected_pair != pattern[1:0]);

  srs_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (check_enable),
    .test_mode (test_mode),
    .gated_clk (check_clk)
  );

  // Hold the expected pattern of a BIST read
  always_ff @(posedge check_clk) begin
    check_pending <= mbist_mode & bist_op.rd;
    expected_pair <= pattern[1:0];
  end

  assign expected = {64{expected_pair}};

  // Reduce the read word to one miss bit a byte, so that the 218 ps macro read
  // and the wide OR fall in separate cycles. The compare only taps the macro
  // output, whose functional path carries no logic of the collar.
  always_ff @(posedge check_clk) begin
    for (int b = 0; b < 16; b++) begin
      byte_miss[b] <= check_pending & (|(rdata[8*b +: 8] ^ expected[8*b +: 8]));
    end
  end

  // Keep any miss
  always_ff @(posedge check_clk) begin
    if (bist_clear) begin
      fail <= 1'b0;
    end else if (byte_miss != '0) begin
      fail <= 1'b1;
    end
  end

  assign bist_fail = fail;

endmodule
