// BIST controller done flag

`timescale 1ns / 1ps

module tb_mbist_done;

  import srs_pkg::*;

  // MBIST_DONE must rise within this many cycles of the start (interface document)
  localparam int DONE_LIMIT = 6000;
  localparam int IDLE_CYCLES = 300;
  localparam int HOLD_CYCLES = 2000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   mbist_mode = 1'b0;
  logic                   start = 1'b0;
  bist_op_t               op;
  logic                   clear;
  logic [PART_MACROS-1:0] fail;
  logic                   done;

  logic                   seen;
  int errors = 0;

  always #0.5 clk = ~clk;

  srs_mbist_ctrl #(.MACROS(PART_MACROS)) u_ctrl (
    .clk        (clk),
    .rst_n      (rst_n),
    .mbist_mode (mbist_mode),
    .start      (start),
    .op         (op),
    .clear      (clear),
    .fail_in    ('0),
    .done       (done),
    .fail       (fail)
  );

  function automatic void check(bit condition, string name, string text);
    if (!condition) begin
      $error("%s: %s", name, text);
      errors++;
    end
  endfunction

  task automatic pulse_start();
    @(negedge clk);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
  endtask

  // Watch done for a span and return the first cycle at which it differs from the value given
  task automatic watch(input logic value, input int cycles, output int changed_at);
    changed_at = -1;
    for (int c = 0; c < cycles; c++) begin
      @(posedge clk);
      #0.1;
      if (done !== value && changed_at < 0) begin
        changed_at = c;
        seen = done;
      end
    end
  endtask

  // Run one sweep and return the cycles from the start to done
  task automatic run_sweep(input string what, output int cycles);
    pulse_start();
    cycles = 1;
    while (done !== 1'b1 && cycles < DONE_LIMIT + 100) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(done === 1'b1 && cycles <= DONE_LIMIT, "done_rise",
          $sformatf("%s: done is %b %0d cycles after the start", what, done, cycles));
    $display("tb_mbist_done: %s: done after %0d cycles", what, cycles);
  endtask

  initial begin
    int changed_at;
    int cycles;

    // Hold the reset, then release it with no run asked for
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("tb_mbist_done: reset released");

    // No run has finished since the reset, so done stays low
    watch(1'b0, IDLE_CYCLES, changed_at);
    check(changed_at < 0, "done_after_reset",
          $sformatf("done was %b at cycle %0d after the reset, with no run started", seen, changed_at));
    $display("tb_mbist_done: done low for %0d cycles after the reset", IDLE_CYCLES);

    // A start with mbist_mode low is ignored
    pulse_start();
    watch(1'b0, IDLE_CYCLES, changed_at);
    check(changed_at < 0, "done_ignored_start",
          $sformatf("done was %b at cycle %0d after a start with mbist_mode low", seen, changed_at));

    // A whole sweep sets done, which then holds until the next start
    mbist_mode = 1'b1;
    run_sweep("first sweep", cycles);
    watch(1'b1, HOLD_CYCLES, changed_at);
    check(changed_at < 0, "done_held",
          $sformatf("done was %b at cycle %0d after it rose, with no start", seen, changed_at));
    $display("tb_mbist_done: done held for %0d cycles after the sweep", HOLD_CYCLES);

    // A second start clears done for the length of its sweep
    pulse_start();
    repeat (4) @(posedge clk);
    #0.1;
    check(done === 1'b0, "done_cleared", $sformatf("done is %b 4 cycles after a second start", done));
    watch(1'b0, 4000, changed_at);
    check(changed_at < 0, "done_cleared",
          $sformatf("done was %b at cycle %0d of the second sweep", seen, changed_at));
    cycles = 0;
    while (done !== 1'b1 && cycles < DONE_LIMIT) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(done === 1'b1, "done_rise", "the second sweep never set done");
    watch(1'b1, HOLD_CYCLES, changed_at);
    check(changed_at < 0, "done_held",
          $sformatf("done was %b at cycle %0d after the second sweep ended", seen, changed_at));

    if (errors == 0) begin
      $display("tb_mbist_done: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_mbist_done: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
