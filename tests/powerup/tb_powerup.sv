// Power-up with one reset

`timescale 1ns/1ps

module srs_powerup_tb;

  import srs_pkg::*;
  import srs_tb_pkg::*;

  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_n;
  logic                       ring_rst_n;
  logic                       smp_tready;
  logic [63:0]                rpt_tdata;
  logic                       rpt_tvalid;
  logic                       rpt_tlast;
  logic [RING_BITS-1:0]       ring_in;
  logic [RING_BITS-1:0]       ring_out;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  // Which reset is pulsed: "core" (rst_n alone) or "ring" (ring_rst_n alone)
  string pulsed = "core";
  bit core_pulsed;
  longint unsigned cycle = 0;
  bit outputs_watched = 1'b0;
  int passed = 0;
  int failed = 0;
  string first_unknown [string];

  srs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_tdata  ('0),
    .smp_tvalid (1'b0),
    .smp_tready (smp_tready),
    .smp_tuser  ('0),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (1'b1),
    .rpt_tlast  (rpt_tlast),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .test_mode  (1'b0),
    .mbist_mode (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  srs_tb_ring u_ring (
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  srs_tb_pending u_pending (
    .ring_clk   (ring_clk),
    .rst_n      (rst_n),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (ring_out)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Judge one check, keep going either way
  function automatic void judge(bit ok, string name, string text);
    if (ok) begin
      passed++;
      $display("%t PASS %s: %s", $realtime, name, text);
    end else begin
      failed++;
      $display("%t FAIL %s: %s", $realtime, name, text);
    end
  endfunction

  // Note the first time each output is unknown after the reset
  function automatic void note_unknown(string name, logic [127:0] value, bit unknown);
    if (unknown && !first_unknown.exists(name)) begin
      first_unknown[name] = $sformatf("%0t, value %0h", $realtime, value);
      $display("%t unknown: %s is %0h", $realtime, name, value);
    end
  endfunction

  always @(posedge clk) begin
    if (outputs_watched) begin
      note_unknown("smp_tready", 128'(smp_tready), $isunknown(smp_tready));
      note_unknown("rpt_tvalid", 128'(rpt_tvalid), $isunknown(rpt_tvalid));
      note_unknown("rpt_tlast", 128'(rpt_tlast), $isunknown(rpt_tlast));
      note_unknown("rpt_tdata", 128'(rpt_tdata), rpt_tvalid === 1'b1 && $isunknown(rpt_tdata));
      note_unknown("scan_out", 128'(scan_out), $isunknown(scan_out));
    end
  end

  always @(posedge ring_clk) begin
    if (outputs_watched) begin
      note_unknown("ring_out", 128'(ring_out), $isunknown(ring_out));
    end
  end

  // Send one request until it comes back accepted, or give up after a number of tries
  task automatic access(input bit write, input logic [9:0] index, input logic [15:0] data,
                        output logic [15:0] value, output bit accepted, input int limit = 40);
    logic [35:0] back;
    accepted = 1'b0;
    value = 'x;
    for (int tries = 0; tries < limit && !accepted; tries++) begin
      u_ring.exchange(request(write, index, data), back);
      if (back[RING_ACCEPT] === 1'b1) begin
        accepted = 1'b1;
        value = back[15:0];
      end else if ($isunknown(back[RING_ACCEPT])) begin
        value = back[15:0];
        break;
      end
    end
  endtask

  task automatic expect_reg(input logic [9:0] index, input string name, input logic [15:0] expected);
    logic [15:0] value;
    bit accepted;
    access(1'b0, index, 16'h0000, value, accepted);
    judge(accepted && value === expected, $sformatf("reset_value %s", name),
          $sformatf("index %03h reads %04h%s, expected %04h", index, value, accepted ? "" : " (not accepted)",
                    expected));
  endtask

  task automatic write_reg(input logic [9:0] index, input logic [15:0] data, input string name);
    logic [15:0] value;
    bit accepted;
    access(1'b1, index, data, value, accepted);
    judge(accepted, $sformatf("write %s", name), $sformatf("index %03h written with %04h", index, data));
  endtask

  // Read STATUS until a bit reads the value asked for, or give up after a number of reads
  task automatic wait_status(input int bit_index, input logic value, input int reads, output logic [15:0] status);
    bit accepted;
    for (int r = 0; r < reads; r++) begin
      access(1'b0, REG_STATUS, 16'h0000, status, accepted);
      if (accepted && status[bit_index] === value) begin
        return;
      end
    end
  endtask

  // Read ID on every ring edge from the release until one is accepted
  task automatic first_accept(input realtime released, output realtime accepted_at, output logic [15:0] id);
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    accepted_at = 0.0;
    id = 'x;
    u_ring.lock();
    for (int i = 0; i < 60; i++) begin
      u_ring.post(request(1'b0, REG_ID, 16'(i)));
    end
    for (int i = 0; i < 60; i++) begin
      u_ring.take(sent, back, driven);
      if (back[RING_ACCEPT] === 1'b1 && accepted_at == 0.0 && driven + RING_PERIOD_NS > released) begin
        accepted_at = driven + RING_PERIOD_NS;
        id = back[15:0];
      end
    end
    u_ring.unlock();
  endtask

  initial begin
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] address;
    bit accepted;
    realtime released;
    realtime accepted_at;
    realtime bound;
    int reset_cycles;

    void'($value$plusargs("pulsed=%s", pulsed));
    core_pulsed = (pulsed == "core");
    test_name = {"powerup_", pulsed};
    $timeformat(-9, 1, " ns", 10);
    random_seed(1);
    $display("power-up with %s reset alone", core_pulsed ? "the core" : "the ring");

    // The reset that is not pulsed stays high from time zero
    rst_n = core_pulsed ? 1'b0 : 1'b1;
    ring_rst_n = core_pulsed ? 1'b1 : 1'b0;
    fork
      forever begin
        #0.452;
        clk = ~clk;
      end
      begin
        #3.7;
        forever begin
          ring_clk = ~ring_clk;
          #5;
        end
      end
    join_none

    // Hold the pulsed reset past its minimum length, counted with both clocks running
    @(posedge ring_clk);
    if (core_pulsed) begin
      reset_cycles = CORE_RESET_CYCLES + 40;
      repeat (CORE_DOWN_EDGES) @(posedge clk);
      #0.1;
      judge(smp_tready === 1'b0 && rpt_tvalid === 1'b0, "outputs_in_reset",
            $sformatf("smp_tready %b rpt_tvalid %b from edge %0d of the reset", smp_tready, rpt_tvalid,
                      CORE_DOWN_EDGES));
      repeat (reset_cycles - CORE_DOWN_EDGES) @(posedge clk);
      @(negedge clk);
      rst_n = 1'b1;
    end else begin
      reset_cycles = RING_RESET_CYCLES + 4;
      repeat (reset_cycles) @(posedge ring_clk);
      #2;
      ring_rst_n = 1'b1;
    end
    released = $realtime;
    outputs_watched = 1'b1;
    $display("%t %s reset released after %0d cycles", $realtime, core_pulsed ? "core" : "ring", reset_cycles);

    // The ring forwards and takes requests within its bound of the release
    first_accept(released, accepted_at, value);
    bound = core_pulsed ? released + (RING_UP_CYCLES + 3) * RING_PERIOD_NS + CORE_UP_CYCLES * CLK_PERIOD_NS
                        : released + (RING_UP_CYCLES + 1) * RING_PERIOD_NS;
    judge(accepted_at > 0.0 && accepted_at <= bound && value === ID_VALUE, "ring_accepts",
          (accepted_at > 0.0) ? $sformatf("first ID read taken at %0t, bound %0t, read %04h", accepted_at, bound, value)
                              : "no ID read accepted in 60 ring cycles");

    // Without a core reset only the ring's own forwarding is judged, because
    // STATUS then carries core flags that nothing has set
    if (!core_pulsed) begin
      outputs_watched = 1'b0;
      judge(!first_unknown.exists("ring_out"), "known_outputs",
            first_unknown.exists("ring_out") ? $sformatf("ring_out unknown at %s", first_unknown["ring_out"])
                                             : "ring_out known while it forwards and answers ID");
    end

    // STATUS shows the core out of reset and idle, with no held word
    wait_status(0, 1'b0, 20, status);
    if (core_pulsed) begin
      judge(status === 16'h0000, "status", $sformatf("STATUS reads %04h, expected 0000", status));
      judge(status[ST_REF_PENDING] === 1'b0, "held_word",
            $sformatf("STATUS.REF_PENDING reads %b, and nothing was committed", status[ST_REF_PENDING]));
    end else begin
      $display("%t note: STATUS reads %04h", $realtime, status);
    end
    $display("%t inside: ref_pending %b, commit_address %03h, part_cg_en %b", $realtime,
             dut.u_spine.u_regs.ref_pending, dut.u_spine.u_regs.commit_address, dut.u_spine.part_cg_en);

    // Core registers read their reset values (after the core reset only)
    if (core_pulsed) begin
      expect_reg(REG_CTRL, "CTRL", 16'h0000);
      expect_reg(REG_SYMBOLS, "SYMBOLS", 16'h0000);
      expect_reg(REG_CFAR_WINDOW, "CFAR_WINDOW", 16'h0002);
      expect_reg(REG_CFAR_GUARD, "CFAR_GUARD", 16'h0000);
      expect_reg(REG_CFAR_SCALE, "CFAR_SCALE", 16'h0080);
      expect_reg(REG_POWER_SHIFT, "POWER_SHIFT", 16'h0000);
      expect_reg(REG_TAG, "TAG", 16'h0000);
      expect_reg(REG_DROP_COUNT, "DROP_COUNT", 16'h0000);
      expect_reg(REG_REF_ADDR, "REF_ADDR", 16'h0000);
      expect_reg(REG_COMB, "COMB", 16'h0000);
      for (int i = 0; i < 4; i++) begin
        expect_reg(REG_MBIST_FAIL0 + 10'(i), $sformatf("MBIST_FAIL%0d", i), 16'h0000);
      end
    end

    // Ring registers: the ring reset clears them, the core reset does not
    for (int i = 0; i < 8; i++) begin
      access(1'b0, REG_REF_DATA0 + 10'(i), 16'h0000, value, accepted);
      if (core_pulsed) begin
        $display("%t note: REF_DATA%0d reads %04h%s (no ring reset, so no value is defined)", $realtime, i,
                 value, accepted ? "" : " (not accepted)");
      end else begin
        judge(accepted && value === 16'h0000, $sformatf("reset_value REF_DATA%0d", i),
              $sformatf("reads %04h, expected 0000", value));
      end
    end

    // One reference word goes through: committed, written, REF_ADDR advanced
    if (core_pulsed) begin
      write_reg(REG_REF_ADDR, 16'h0005, "REF_ADDR");
      for (int i = 0; i < 8; i++) begin
        write_reg(REG_REF_DATA0 + 10'(i), 16'(16'h1111 * (i + 1)), $sformatf("REF_DATA%0d", i));
      end
      write_reg(REG_REF_COMMIT, 16'h0000, "REF_COMMIT");
      wait_status(ST_REF_PENDING, 1'b0, 20, status);
      judge(status[ST_REF_PENDING] === 1'b0, "commit_written",
            $sformatf("STATUS %04h after the commit", status));
      access(1'b0, REG_REF_ADDR, 16'h0000, address, accepted);
      judge(accepted && address === 16'h0006, "commit_written", $sformatf("REF_ADDR reads %04h, expected 0006", address));
    end

    // Outputs stayed known from the release on, where the core was reset
    repeat (200) @(posedge ring_clk);
    outputs_watched = 1'b0;
    foreach (first_unknown[name]) begin
      $display("note: %s first unknown at %s", name, first_unknown[name]);
    end
    if (core_pulsed) begin
      judge(first_unknown.size() == 0, "known_outputs",
            $sformatf("%0d of 6 outputs unknown after the release", first_unknown.size()));
    end else begin
      $display("note: the core was never reset, so its outputs are not judged (%0d unknown)",
               first_unknown.size());
    end

    $display("powerup_%s: %0d passed, %0d failed", pulsed, passed, failed);
    if (failed == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL");
      $fatal(1, "power-up with the %s reset alone: %0d checks failed", pulsed, failed);
    end
  end

  // Stop a run that hangs
  initial begin
    #200us;
    $display("BENCH FAIL");
    $fatal(1, "watchdog: no verdict after 200 us");
  end

endmodule
