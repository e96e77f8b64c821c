// Partition clock-gate enable bench

module tb_gate_enable;
  import srs_pkg::*;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   occasion_window = 1'b0;
  logic                   bist_active = 1'b0;
  logic                   ref_pending = 1'b0;
  logic                   boundary_idle = 1'b1;
  logic                   dut_idle;
  logic [ANTENNAS-1:0]    part_cg_en;
  logic [ANTENNAS-1:0]    gated_clk;

  int                     errors = 0;
  int                     corrupt = 0;
  int                     closings = 0;
  int                     openings = 0;
  int                     cycles_since_release = -1;
  logic                   request_before = 1'b1;
  logic [ANTENNAS-1:0]    pulsed_before = '0;
  logic                   idle_before = 1'b0;
  logic                   idle_last_edge = 1'b0;
  logic [ANTENNAS-1:0]    pulsed;
  int                     edges = 0;

  assign dut_idle = (corrupt != 0) ? 1'b1 : boundary_idle;

  srs_gate_enable u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .occasion_window  (occasion_window),
    .bist_active      (bist_active),
    .ref_pending      (ref_pending),
    .boundary_idle    (dut_idle),
    .part_cg_en       (part_cg_en)
  );

  // Gate each partition clock as the partition's root gate does
  for (genvar a = 0; a < ANTENNAS; a++) begin : g_gate
    srs_clock_gate u_gate (
      .clk       (clk),
      .enable    (part_cg_en[a]),
      .test_mode (1'b0),
      .gated_clk (gated_clk[a])
    );
  end

  always #452 clk = ~clk;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // Check the rules at every edge
  always @(posedge clk) begin
    #1;
    pulsed = gated_clk;
    edges++;
    if (!rst_n && edges < 3) begin
      cycles_since_release = -1;
    end else if (!rst_n) begin
      cycles_since_release = 0;
    end else if (cycles_since_release >= 0) begin
      cycles_since_release++;
    end
    if (cycles_since_release >= 0 && cycles_since_release <= 6 && pulsed !== '1) begin
      fail($sformatf("gate closed %0d cycles after the reset", cycles_since_release));
    end
    if (rst_n) begin
      for (int a = 0; a < ANTENNAS; a++) begin
        if (pulsed_before[a] && !pulsed[a]) begin
          closings++;
          if (!idle_last_edge) begin
            fail($sformatf("partition %0d: last edge captured a busy boundary", a));
          end
        end
        if (!pulsed_before[a] && pulsed[a]) begin
          openings++;
        end
      end
      if (request_before && part_cg_en !== '1) begin
        fail("enable low after an open request");
      end
      if (part_cg_en !== {ANTENNAS{part_cg_en[0]}}) begin
        fail("partition enables differ");
      end
    end
    pulsed_before = pulsed;
    idle_last_edge = idle_before;
  end

  // Sample the inputs that the next edge acts on
  always @(negedge clk) begin
    #10;
    idle_before = boundary_idle;
    request_before = occasion_window | bist_active | ref_pending;
  end

  // Drive random windows and boundary traffic
  task automatic run_phase(input int cycles, input int traffic_percent, input int request_percent);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      boundary_idle = ($urandom_range(99, 0) >= traffic_percent);
      if ($urandom_range(99, 0) < request_percent) begin
        case ($urandom_range(2, 0))
          0: occasion_window = ~occasion_window;
          1: bist_active = ~bist_active;
          default: ref_pending = ~ref_pending;
        endcase
      end
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_gate_enable: seed %0d", seed);
    repeat (6) @(negedge clk);
    boundary_idle = 1'b1;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    run_phase(20000, 30, 2);
    $display("tb_gate_enable: random phase, %0d closings, %0d openings", closings, openings);
    run_phase(20000, 90, 1);
    $display("tb_gate_enable: busy boundary, %0d closings, %0d openings", closings, openings);

    // Reset again in mid-traffic
    rst_n = 1'b0;
    run_phase(10, 50, 0);
    rst_n = 1'b1;
    occasion_window = 1'b0;
    bist_active = 1'b0;
    ref_pending = 1'b0;
    run_phase(200, 50, 0);
    $display("tb_gate_enable: after reset, %0d closings, %0d openings", closings, openings);
    if (closings == 0 || openings == 0) begin
      fail("no gate closed or opened");
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_gate_enable: %0d errors", errors);
    end
    $finish;
  end

endmodule
