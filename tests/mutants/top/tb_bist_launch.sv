// BIST sequencer launch cycle

`timescale 1ns / 1ps

module tb_bist_launch;

  import srs_pkg::*;

  localparam int CONTROLLERS = ANTENNAS + 1;
  // The starts rise at this edge after the accepting edge (specification)
  localparam int LAUNCH_EDGE = 3;
  // MBIST_DONE must rise within this many cycles of the start (interface document)
  localparam int DONE_LIMIT = 6000;
  localparam int RANDOM_CYCLES = 20000;
  localparam int REPORT_LIMIT = 5;

  logic                                  clk = 1'b0;
  logic                                  rst_n = 1'b0;
  logic                                  mbist_mode = 1'b0;
  logic                                  start_request = 1'b0;
  logic                                  occasion_busy = 1'b0;
  logic                                  active;
  logic [ANTENNAS-1:0]                   part_bist_start;
  logic [ANTENNAS-1:0]                   part_bist_done;
  logic [ANTENNAS-1:0][PART_MACROS-1:0]  part_bist_fail;
  logic                                  spine_start;
  logic                                  spine_done;
  logic [SPINE_MACROS-1:0]               spine_fail;
  logic                                  mbist_done;
  logic                                  mbist_fail;
  logic [ALL_MACROS-1:0]                 fail_bits;

  logic [CONTROLLERS-1:0]                starts;
  logic [CONTROLLERS-1:0]                stand_in_done;

  // Bench model of the sequencer's idle state
  bit     idle = 1'b1;
  longint edge_number = 0;
  longint accept_edge = -1;
  longint launch_edge = -1;
  int     accepts = 0;
  int     launches = 0;
  logic   done_before = 1'b0;

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_bist_seq u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (1'b0),
    .mbist_mode      (mbist_mode),
    .start_request   (start_request),
    .occasion_busy   (occasion_busy),
    .active          (active),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail),
    .spine_start     (spine_start),
    .spine_done      (spine_done),
    .spine_fail      (spine_fail),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .fail_bits       (fail_bits)
  );

  assign starts = {spine_start, part_bist_start};
  assign part_bist_done = stand_in_done[ANTENNAS-1:0];
  assign spine_done = stand_in_done[ANTENNAS];

  function automatic void check(bit condition, string name, string text);
    if (!condition) begin
      if (errors < REPORT_LIMIT) begin
        $display("%s: %s", name, text);
      end
      errors++;
    end
  endfunction

  // Stand-in controllers
  // Each takes its start at the edge after it rises, as a controller's flop
  // does. Its done keeps the last run's value for up to 3 cycles, then stays
  // low for a random run length, because a real partition's done lags its start.
  for (genvar c = 0; c < CONTROLLERS; c++) begin : g_stand_in
    logic                   done;
    logic [PART_MACROS-1:0] fail;
    int                     hold;
    int                     length;
    int                     age;
    bit                     busy;

    assign stand_in_done[c] = done;
    if (c < ANTENNAS) begin : g_part
      assign part_bist_fail[c] = fail;
    end else begin : g_spine
      assign spine_fail = fail[SPINE_MACROS-1:0];
    end

    always @(posedge clk) begin
      if (!rst_n) begin
        done <= 1'b0;
        fail <= '0;
        busy = 1'b0;
      end else if (starts[c]) begin
        hold = $urandom_range(3, 0);
        length = $urandom_range(120, 10);
        age = 0;
        busy = 1'b1;
        if (hold == 0) begin
          done <= 1'b0;
          fail <= '0;
        end
      end else if (busy) begin
        age++;
        if (age == hold) begin
          done <= 1'b0;
          fail <= '0;
        end
        if (age == hold + length) begin
          done <= 1'b1;
          fail <= ($urandom_range(7, 0) == 0) ? PART_MACROS'($urandom) : '0;
          busy = 1'b0;
        end
      end
    end
  end

  // Launch monitor
  always @(posedge clk) begin
    logic [CONTROLLERS-1:0] expected;
    longint after;

    edge_number++;

    // Take the inputs as this edge does
    if (!rst_n) begin
      idle = 1'b1;
      launch_edge = -1;
    end else if (idle && start_request && mbist_mode && !occasion_busy) begin
      idle = 1'b0;
      accept_edge = edge_number;
      launch_edge = edge_number + longint'(LAUNCH_EDGE);
      accepts++;
      $display("tb_bist_launch: request accepted at edge %0d", edge_number);
    end

    // Compare every start just after the edge
    #0.1;
    expected = (edge_number == launch_edge) ? '1 : '0;
    after = edge_number - accept_edge;
    if (accept_edge < 0) begin
      check(starts === expected, "launch_cycle",
            $sformatf("starts %b at edge %0d, before any accepted request", starts, edge_number));
    end else begin
      check(starts === expected, "launch_cycle",
            $sformatf("starts %b at edge %0d, %0d after the accepting edge, expected %b",
                      starts, edge_number, after, expected));
    end
    if (expected[0] && starts === expected) begin
      launches++;
    end

    // Mark the run as ended once mbist_done rises
    if (!idle && rst_n) begin
      if (mbist_done === 1'b1 && done_before === 1'b0) begin
        idle = 1'b1;
        $display("tb_bist_launch: run ended at edge %0d, %0d after the accepting edge", edge_number, after);
      end else if (after > longint'(DONE_LIMIT)) begin
        check(1'b0, "run_end", $sformatf("mbist_done did not rise within %0d cycles of edge %0d",
                                         DONE_LIMIT, accept_edge));
        idle = 1'b1;
      end
    end
    done_before = rst_n ? mbist_done : 1'b0;
  end

  // Stimulus helpers
  task automatic wait_cycles(input int cycles);
    repeat (cycles) @(negedge clk);
  endtask

  task automatic wait_run_end();
    while (!idle) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_accept(input int previous);
    int cycles = 0;
    while (accepts == previous && cycles < 1000) begin
      @(negedge clk);
      cycles++;
    end
  endtask

  task automatic request(input int cycles);
    @(negedge clk);
    start_request = 1'b1;
    wait_cycles(cycles);
    start_request = 1'b0;
  endtask

  task automatic expect_accepts(input int previous, input int taken, input string what);
    check(accepts == previous + taken, "request_taken",
          $sformatf("%s: %0d requests accepted, expected %0d", what, accepts - previous, taken));
    $display("tb_bist_launch: %s: %0d accepted, %0d launches so far", what, accepts - previous, launches);
  endtask

  initial begin
    int previous;

    // Hold the reset, then release it
    repeat (8) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    $display("tb_bist_launch: reset released");

    // Refuse a request with mbist_mode low
    previous = accepts;
    request(1);
    wait_cycles(40);
    expect_accepts(previous, 0, "request with mbist_mode low");

    // Refuse a request while an occasion is busy
    mbist_mode = 1'b1;
    occasion_busy = 1'b1;
    previous = accepts;
    request(3);
    wait_cycles(40);
    occasion_busy = 1'b0;
    expect_accepts(previous, 0, "request with an occasion busy");

    // First run after the reset, from a one-cycle request
    previous = accepts;
    request(1);
    wait_run_end();
    expect_accepts(previous, 1, "one-cycle request");

    // Hold a request for several cycles
    previous = accepts;
    request(6);
    wait_run_end();
    expect_accepts(previous, 1, "request held for 6 cycles");

    // Chain runs back to back
    // The request stays high through each run, so it is refused at every
    // step of the run and taken again at the first idle edge.
    previous = accepts;
    @(negedge clk);
    start_request = 1'b1;
    for (int run = 0; run < 5; run++) begin
      wait_accept(accepts);
      if (run == 4) begin
        start_request = 1'b0;
      end
      wait_run_end();
    end
    expect_accepts(previous, 5, "back-to-back runs");

    // Hold a request until the occasion ends
    previous = accepts;
    occasion_busy = 1'b1;
    @(negedge clk);
    start_request = 1'b1;
    wait_cycles(5);
    occasion_busy = 1'b0;
    wait_cycles(3);
    start_request = 1'b0;
    wait_run_end();
    expect_accepts(previous, 1, "request held across the end of an occasion");

    // Hold a request until mbist_mode rises
    previous = accepts;
    mbist_mode = 1'b0;
    @(negedge clk);
    start_request = 1'b1;
    wait_cycles(4);
    mbist_mode = 1'b1;
    wait_cycles(4);
    start_request = 1'b0;
    wait_run_end();
    expect_accepts(previous, 1, "request held until mbist_mode rises");

    // Reset in the middle of a run, then start at the first edge after it
    previous = accepts;
    request(1);
    wait_cycles(20);
    rst_n = 1'b0;
    wait_cycles(8);
    rst_n = 1'b1;
    start_request = 1'b1;
    wait_cycles(1);
    start_request = 1'b0;
    wait_run_end();
    expect_accepts(previous, 2, "run cut by a reset, then a request");

    // Random requests, occasions and mode changes
    previous = accepts;
    for (int cycle = 0; cycle < RANDOM_CYCLES; cycle++) begin
      @(negedge clk);
      start_request = ($urandom_range(7, 0) == 0);
      if ($urandom_range(15, 0) == 0) begin
        occasion_busy = ~occasion_busy;
      end
      // Change mbist_mode only while idle, since the interface keeps it high through a run
      if (idle && $urandom_range(63, 0) == 0) begin
        mbist_mode = ~mbist_mode;
      end
    end
    start_request = 1'b0;
    wait_run_end();
    check(accepts - previous > 20, "request_taken",
          $sformatf("only %0d requests accepted in %0d random cycles", accepts - previous, RANDOM_CYCLES));
    $display("tb_bist_launch: random stimulus: %0d accepted in %0d cycles", accepts - previous, RANDOM_CYCLES);

    // Every accepted request launched once
    wait_cycles(50);
    check(launches == accepts, "launch_cycle",
          $sformatf("%0d requests accepted, %0d launched on time", accepts, launches));
    $display("tb_bist_launch: %0d requests accepted, %0d launched on time", accepts, launches);

    if (errors == 0) begin
      $display("tb_bist_launch: 1 passed, 0 failed");
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("tb_bist_launch: 0 passed, 1 failed (%0d errors)", errors);
      $display("BENCH FAIL");
      $fatal(1, "tb_bist_launch: %0d checks failed", errors);
    end
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $display("BENCH FAIL");
    $fatal(1, "watchdog: no verdict after 1 ms");
  end

endmodule
