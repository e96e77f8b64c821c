// Scan shift through every chain of the routed netlists

`timescale 1ns/1ps

module scan_shift_tb;

  import srs_pkg::*;

  localparam int CHAINS = TOP_SCAN_CHAINS;
  localparam int MAX_CYCLES = 4096;
  localparam realtime SHIFT_PERIOD = 10.0ns;

  logic clk;
  logic ring_clk;
  logic rst_n;
  logic ring_rst_n;
  logic test_mode;
  logic mbist_mode;
  logic scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [35:0] ring_out;
  logic [63:0] rpt_tdata;
  logic rpt_tvalid;
  logic rpt_tlast;
  logic smp_tready;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int cycles;

  srs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_tdata  ('0),
    .smp_tvalid (1'b0),
    .smp_tready (smp_tready),
    .smp_tuser  (2'b00),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (1'b0),
    .rpt_tlast  (rpt_tlast),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    ('0),
    .ring_out   (ring_out),
    .test_mode  (test_mode),
    .mbist_mode (mbist_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // Both clocks at the shift rate, rising together
  initial begin
    clk = 1'b0;
    ring_clk = 1'b0;
    forever begin
      #(SHIFT_PERIOD / 2);
      clk = ~clk;
      ring_clk = ~ring_clk;
    end
  end

  // First cycle c at which chain k shows the pattern sent n cycles before,
  // inverted once for each flop, through to the end of the run
  function automatic bit delayed_by(int k, int n);
    for (int c = n; c < cycles; c++) begin
      if (seen[c][k] !== (sent[c - n][k] ^ n[0])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  initial begin
    int length;
    int unsigned seed;
    cycles = 1200;
    seed = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    if (cycles > MAX_CYCLES || cycles < 256) begin
      $fatal(1, "scan shift: %0d cycles asked for, 256 to %0d allowed", cycles, MAX_CYCLES);
    end
    void'($urandom(seed));

    // Shift mode: every clock gate open, collars on their functional side
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    test_mode = 1'b1;
    mbist_mode = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    $display("scan shift: %0d chains, %0d cycles of %0.1f ns", CHAINS, cycles, SHIFT_PERIOD / 1ns);

    // Drive each bit half a period before the edge that takes it, and
    // sample the outputs of the edge before
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      seen[c] = scan_out;
      for (int k = 0; k < CHAINS; k++) begin
        sent[c][k] = 1'($urandom);
      end
      scan_in = sent[c];
      if (c % 200 == 0) begin
        $display("scan shift: cycle %0d", c);
      end
    end

    // Measure every chain
    for (int k = 0; k < CHAINS; k++) begin
      length = 0;
      for (int n = 1; n <= cycles - 256; n++) begin
        if (delayed_by(k, n)) begin
          length = n;
          break;
        end
      end
      if (length > 0) begin
        $display("chain %0d length %0d", k, length);
      end else begin
        $display("chain %0d no data", k);
      end
    end
    $display("scan shift: done");
    $finish;
  end

endmodule
