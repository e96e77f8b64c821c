// BIST controller testbench

`timescale 1ns / 1ps

module tb_mbist;

  import srs_pkg::*;

  localparam int RUN_CYCLES = 5125;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic mbist_mode = 1'b0;
  logic start = 1'b0;
  logic start_small = 1'b0;

  bist_op_t                 op;
  logic                     clear;
  logic [PART_MACROS-1:0]   fail_in;
  logic                     done;
  logic [PART_MACROS-1:0]   fail;

  bist_op_t                 small_op;
  logic                     small_clear;
  logic [SPINE_MACROS-1:0]  small_fail_in;
  logic                     small_done;
  logic [SPINE_MACROS-1:0]  small_fail;

  int errors = 0;

  always #0.5 clk = ~clk;

  // Partition-sized controller with its 14 collars
  srs_mbist_ctrl #(.MACROS(PART_MACROS)) u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .start      (start),
    .op         (op),
    .clear      (clear),
    .fail_in    (fail_in),
    .done       (done),
    .fail       (fail)
  );

  for (genvar m = 0; m < 4; m++) begin : g_ring
    srs_sram_256x128 u_sram (
      .clk (clk), .test_mode (1'b0), .mbist_mode (mbist_mode),
      .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
      .bist_op (op), .bist_clear (clear), .bist_fail (fail_in[m])
    );
  end

  for (genvar m = 0; m < 8; m++) begin : g_bank
    srs_rf_128x64 u_rf (
      .clk (clk), .test_mode (1'b0), .mbist_mode (mbist_mode),
      .re (1'b0), .raddr ('0), .rdata (), .we (1'b0), .waddr ('0), .wdata ('0),
      .bist_op (op), .bist_clear (clear), .bist_fail (fail_in[4 + m])
    );
  end

  for (genvar m = 0; m < 2; m++) begin : g_acc
    srs_sram_256x128 u_sram (
      .clk (clk), .test_mode (1'b0), .mbist_mode (mbist_mode),
      .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
      .bist_op (op), .bist_clear (clear), .bist_fail (fail_in[12 + m])
    );
  end

  // Spine-sized controller with its two collars
  srs_mbist_ctrl #(.MACROS(SPINE_MACROS)) u_small (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .start      (start_small),
    .op         (small_op),
    .clear      (small_clear),
    .fail_in    (small_fail_in),
    .done       (small_done),
    .fail       (small_fail)
  );

  for (genvar m = 0; m < 2; m++) begin : g_ref
    srs_sram_256x128 u_sram (
      .clk (clk), .test_mode (1'b0), .mbist_mode (mbist_mode),
      .ce (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
      .bist_op (small_op), .bist_clear (small_clear), .bist_fail (small_fail_in[m])
    );
  end

  // Count the operations of a run
  int reads_seen;
  int writes_seen;

  always @(posedge clk) begin
    if (op.rd) reads_seen++;
    if (op.wr) writes_seen++;
    if (op.rd && op.wr) begin
      $error("read and write in one operation");
      errors++;
    end
  end

  function automatic void check(bit condition, string what);
    if (!condition) begin
      $error("%s", what);
      errors++;
    end
  endfunction

  // Start one run and return the cycles from start to done
  task automatic run(output int cycles);
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    cycles = 1;
    while (!done && cycles < 20000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  // Name of the macro model behind fail bit m
  function automatic string macro_path(int m);
    if (m < 4) return $sformatf("g_ring[%0d].u_sram.u_macro", m);
    if (m < 12) return $sformatf("g_bank[%0d].u_rf.u_macro", m - 4);
    return $sformatf("g_acc[%0d].u_sram.u_macro", m - 12);
  endfunction

  initial begin
    int cycles;
    int hold_cycles;
    int small_cycles;
    logic [PART_MACROS-1:0] late_fail;

    // Check the reset values
    $display("tb_mbist: reset");
    repeat (4) @(negedge clk);
    check(op == '0, "op not idle in reset");
    check(clear === 1'b1, "clear low in reset");
    check(done === 1'b0, "done not low in reset");
    rst_n = 1'b1;
    @(negedge clk);
    check(clear === 1'b0, "clear stays high after reset");
    check(fail === '0 && done === 1'b0, "outputs not clear after reset");

    // Ignore a start with the mode low
    $display("tb_mbist: start with mbist_mode low");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (10) @(negedge clk);
    check(op == '0 && done === 1'b0, "run started with mbist_mode low");

    // Run clean and count the operations
    $display("tb_mbist: clean run");
    mbist_mode = 1'b1;
    repeat (2) @(negedge clk);
    reads_seen = 0;
    writes_seen = 0;
    run(cycles);
    $display("tb_mbist: start to done %0d cycles, %0d reads, %0d writes", cycles, reads_seen, writes_seen);
    check(cycles == RUN_CYCLES, $sformatf("start to done took %0d cycles, expected %0d", cycles, RUN_CYCLES));
    check(reads_seen == 10 * 256 && writes_seen == 10 * 256, "wrong operation count");
    check(fail === '0, $sformatf("clean run failed: %b", fail));
    @(negedge clk);
    check(done === 1'b1 && op == '0, "done does not stay high");

    // Ignore a second start during a run
    $display("tb_mbist: start during a run");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (100) @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    hold_cycles = 102;
    while (!done && hold_cycles < 20000) begin
      @(negedge clk);
      hold_cycles++;
    end
    check(hold_cycles == RUN_CYCLES, $sformatf("restart changed the run: %0d cycles", hold_cycles));

    // Fault each macro in turn
    for (int m = 0; m < PART_MACROS; m++) begin
      srs_fault_pkg::fault_path = macro_path(m);
      srs_fault_pkg::fault_word = (m * 37) % 128;
      srs_fault_pkg::fault_bit = (m * 11) % 64;
      run(cycles);
      $display("tb_mbist: fault in %s word %0d bit %0d: fail %b after %0d cycles",
               srs_fault_pkg::fault_path, srs_fault_pkg::fault_word, srs_fault_pkg::fault_bit, fail, cycles);
      check(fail === PART_MACROS'(1) << m, $sformatf("macro %0d: fail bits %b", m, fail));
      check(cycles == RUN_CYCLES, "faulted run length");
    end

    // Clear the fail bits with the next clean start
    srs_fault_pkg::fault_path = "";
    run(cycles);
    check(fail === '0, "fail bits not cleared by a clean run");

    // Fault only the last read of the sweep: its miss must be in the fail
    // bits in the cycle before done rises
    $display("tb_mbist: fault in the last read");
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    while (!(op.rd && op.addr == 8'd255 && op.checkerboard && u_ctrl.element == 3'd5)) begin
      @(negedge clk);
    end
    srs_fault_pkg::fault_path = macro_path(0);
    srs_fault_pkg::fault_word = 255;
    srs_fault_pkg::fault_bit = 1;
    late_fail = '0;
    while (!done) begin
      late_fail = fail;
      @(negedge clk);
    end
    srs_fault_pkg::fault_path = "";
    $display("tb_mbist: fail bits %b the cycle before done, %b at done", late_fail, fail);
    check(late_fail === PART_MACROS'(1) && fail === PART_MACROS'(1), "a miss in the last read was not settled before done");

    // Run the spine-sized controller with a fault in its second macro
    $display("tb_mbist: two-macro controller");
    srs_fault_pkg::fault_path = "g_ref[1].u_sram.u_macro";
    srs_fault_pkg::fault_word = 200;
    srs_fault_pkg::fault_bit = 127;
    @(negedge clk);
    start_small = 1'b1;
    @(negedge clk);
    start_small = 1'b0;
    small_cycles = 1;
    while (!small_done && small_cycles < 20000) begin
      @(negedge clk);
      small_cycles++;
    end
    $display("tb_mbist: two-macro run %0d cycles, fail %b", small_cycles, small_fail);
    check(small_cycles == RUN_CYCLES && small_fail === 2'b10, "two-macro controller");

    // Clear everything with a reset
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    check(done === 1'b0 && small_done === 1'b0 && fail === '0 && small_fail === '0, "reset does not clear results");

    if (errors == 0) begin
      $display("tb_mbist: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_mbist: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
