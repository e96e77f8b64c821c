// Partition gates closing when idle

`timescale 1ns / 1ps

module tb_gate_close;

  import srs_pkg::*;

  // The reset hold only covers the partition's reset tree, a few cycles. The
  // bound is far above it and below the 128 cycles of the shortest core reset,
  // so a hold that never ends cannot pass.
  localparam int CLOSE_LIMIT = 128;
  localparam int QUIET_CYCLES = 1000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   occasion_window = 1'b0;
  logic                   bist_active = 1'b0;
  logic                   ref_pending = 1'b0;
  logic                   boundary_idle = 1'b1;
  logic [ANTENNAS-1:0]    part_cg_en;
  logic [ANTENNAS-1:0]    gated_clk;
  int                     gated_edges [ANTENNAS];

  int errors = 0;

  always #0.5 clk = ~clk;

  srs_gate_enable u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .occasion_window (occasion_window),
    .bist_active     (bist_active),
    .ref_pending     (ref_pending),
    .boundary_idle   (boundary_idle),
    .part_cg_en      (part_cg_en)
  );

  // Gate each partition clock as its root gate does, and count its edges
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_gate
    srs_clock_gate u_gate (
      .clk       (clk),
      .enable    (part_cg_en[a]),
      .test_mode (1'b0),
      .gated_clk (gated_clk[a])
    );

    always @(posedge gated_clk[a]) begin
      gated_edges[a]++;
    end
  end

  function automatic void check(bit condition, string name, string text);
    if (!condition) begin
      $error("%s: %s", name, text);
      errors++;
    end
  endfunction

  // Wait for every enable to fall, with all requests low and the boundary idle
  task automatic expect_close(input string what, input int limit);
    int cycles;
    cycles = 0;
    while (part_cg_en !== '0 && cycles < limit) begin
      @(posedge clk);
      #0.1;
      cycles++;
    end
    check(part_cg_en === '0, "gates_close",
          $sformatf("%s: enables %b still set %0d cycles later with no request and an idle boundary",
                    what, part_cg_en, cycles));
    $display("tb_gate_close: %s: gates closed after %0d cycles", what, cycles);
  endtask

  // Check that a closed gate passes no edge while nothing asks for it
  task automatic expect_quiet(input string what);
    int edges_before [ANTENNAS];
    edges_before = gated_edges;
    repeat (QUIET_CYCLES) @(posedge clk);
    #0.1;
    for (int a = 0; a < ANTENNAS; a++) begin
      check(gated_edges[a] == edges_before[a], "gates_stay_closed",
            $sformatf("%s: partition %0d took %0d clock edges in %0d idle cycles", what, a,
                      gated_edges[a] - edges_before[a], QUIET_CYCLES));
    end
  endtask

  // Raise one request for a while, then drop it
  task automatic request(input int kind, input int cycles);
    @(negedge clk);
    case (kind)
      0: occasion_window = 1'b1;
      1: bist_active = 1'b1;
      default: ref_pending = 1'b1;
    endcase
    repeat (2) @(posedge clk);
    #0.1;
    check(part_cg_en === '1, "gates_open", $sformatf("request %0d: enables %b", kind, part_cg_en));
    repeat (cycles) @(negedge clk);
    occasion_window = 1'b0;
    bist_active = 1'b0;
    ref_pending = 1'b0;
  endtask

  initial begin
    foreach (gated_edges[a]) begin
      gated_edges[a] = 0;
    end

    // Power up in reset; the gates stay open through it
    repeat (130) @(posedge clk);
    #0.1;
    check(part_cg_en === '1, "gates_open", $sformatf("enables %b during the reset", part_cg_en));
    @(negedge clk);
    rst_n = 1'b1;
    $display("tb_gate_close: reset released");

    // The reset hold ends and nothing else asks for a clock
    expect_close("after the reset", CLOSE_LIMIT);
    expect_quiet("after the reset");

    // Each request opens the gates, kind close again once it ends
    for (int kind = 0; kind < 3; kind++) begin
      request(kind, 50);
      expect_close($sformatf("after request %0d", kind), 8);
      expect_quiet($sformatf("after request %0d", kind));
    end

    // A busy boundary keeps them open until one idle cycle passes
    request(0, 20);
    boundary_idle = 1'b0;
    repeat (20) @(posedge clk);
    #0.1;
    check(part_cg_en === '1, "gates_wait_idle", $sformatf("enables %b with a busy boundary", part_cg_en));
    @(negedge clk);
    boundary_idle = 1'b1;
    expect_close("after the boundary went idle", 8);

    // A second reset holds them open, then they close again
    @(negedge clk);
    rst_n = 1'b0;
    repeat (130) @(negedge clk);
    rst_n = 1'b1;
    expect_close("after a second reset", CLOSE_LIMIT);

    if (errors == 0) begin
      $display("tb_gate_close: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_gate_close: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
