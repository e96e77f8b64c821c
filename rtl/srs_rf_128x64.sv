// Two-port register file with BIST collar

module srs_rf_128x64 (
  input  logic              clk,
  input  logic              test_mode,
  input  logic              mbist_mode,

  input  logic              re,
  input  logic [6:0]        raddr,
  output logic [63:0]       rdata,
  input  logic              we,
  input  logic [6:0]        waddr,
  input  logic [63:0]       wdata,

  input  srs_pkg::bist_op_t bist_op,
  input  logic              bist_clear,
  output logic              bist_fail
);

  logic        bist_in_range;
  logic        mem_re;
  logic        mem_we;
  logic [6:0]  mem_raddr;
  logic [6:0]  mem_waddr;
  logic [63:0] mem_wdata;
  logic [63:0] pattern;
  logic        read_clk;
  logic        write_clk;

  logic        check_pending;
  logic [1:0]  expected_pair;
  logic [63:0] expected;
  logic [7:0]  byte_miss;
  logic        fail;
  logic        check_enable;
  logic        check_clk;

  // Skip the upper half of the controller's 256-word sweep
  assign bist_in_range = ~bist_op.addr[7];

  // Build the BIST data word from the registered pattern bits. The
  // controller has already folded the address into the background, so no
  // address bit fans out to the data pins here.
  assign pattern = {32{bist_op.background ^ bist_op.checkerboard, bist_op.background}};

  // Select the collar side
  always_comb begin
    if (mbist_mode) begin
      mem_re = bist_op.rd & bist_in_range;
      mem_we = bist_op.wr & bist_in_range;
      mem_raddr = bist_op.addr[6:0];
      mem_waddr = bist_op.addr[6:0];
      mem_wdata = pattern;
    end else begin
      mem_re = re;
      mem_we = we;
      mem_raddr = raddr;
      mem_waddr = waddr;
      mem_wdata = wdata;
    end
  end

  // Gate each port clock with its own enable
  srs_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (mem_re),
    .test_mode (test_mode),
    .gated_clk (read_clk)
  );

  srs_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (mem_we),
    .test_mode (test_mode),
    .gated_clk (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (mem_re),
    .raddr_in (mem_raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (mem_we),
    .waddr_in (mem_waddr),
    .wdata_in (mem_wdata),
    .wmask_in ({64{1'b1}})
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
    check_pending <= mbist_mode & bist_op.rd & bist_in_range;
    expected_pair <= pattern[1:0];
  end

  assign expected = {32{expected_pair}};

  // Reduce the read word to one miss bit a byte, so that the macro read
  // and the wide OR fall in separate cycles. The compare only taps the macro
  // output, whose functional path carries no logic of the collar.
  always_ff @(posedge check_clk) begin
    for (int b = 0; b < 8; b++) begin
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
