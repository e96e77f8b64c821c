// Copy-pass cases at the top level

`timescale 1ns/1ps

module tb_edge;

  import srs_pkg::*;
  import srs_tb_pkg::*;

  localparam string CASE_FOLDER = "tests/mutants/top/cases";
  localparam int SEARCH_LIMIT_CYCLES = SHORT_SYMBOL_BEATS * BEAT_CYCLES;

  logic                       clk = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic [127:0]               smp_tdata;
  logic                       smp_tvalid;
  logic                       smp_tready;
  logic [1:0]                 smp_tuser;
  logic [63:0]                rpt_tdata;
  logic                       rpt_tvalid;
  logic                       rpt_tready;
  logic                       rpt_tlast;
  logic [RING_BITS-1:0]       ring_in;
  logic [RING_BITS-1:0]       ring_out;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;

  longint unsigned cycle = 0;
  logic [9:0] half_ps = '0;

  srs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .smp_tuser  (smp_tuser),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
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

  srs_tb_source u_source (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (smp_tready),
    .smp_tuser  (smp_tuser)
  );

  srs_tb_monitor u_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .cycle      (cycle),
    .rpt_tdata  (rpt_tdata),
    .rpt_tvalid (rpt_tvalid),
    .rpt_tready (rpt_tready),
    .rpt_tlast  (rpt_tlast)
  );

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  task automatic write_checked(input logic [9:0] index, input logic [15:0] value, input string what);
    logic [15:0] back;
    u_ring.write(index, value);
    u_ring.read(index, back);
    if (back !== value) begin
      fail($sformatf("settings: %s reads %04h after a write of %04h", what, back, value));
    end
  endtask

  task automatic write_settings(input srs_case c);
    write_checked(REG_SYMBOLS, 16'(c.setting("symbols", 0) - 1), "SYMBOLS");
    write_checked(REG_CFAR_WINDOW, 16'($clog2(c.setting("window", 0)) - 1), "CFAR_WINDOW");
    write_checked(REG_CFAR_GUARD, 16'(c.setting("guard", 0)), "CFAR_GUARD");
    write_checked(REG_CFAR_SCALE, 16'(c.setting("scale", 0)), "CFAR_SCALE");
    write_checked(REG_POWER_SHIFT, 16'(c.setting("power_shift", 0)), "POWER_SHIFT");
    write_checked(REG_TAG, 16'(c.setting("tag", 0)), "TAG");
    write_checked(REG_COMB, 16'($clog2(c.setting("comb", 0))), "COMB");
  endtask

  // Write all 512 reference words from REF_ADDR 0
  task automatic load_reference(input srs_case c);
    longint unsigned start;
    logic [15:0] address;
    start = cycle;
    u_ring.write(REG_REF_ADDR, 16'h0000);
    for (int word = 0; word < REF_WORDS; word++) begin
      u_ring.write_reference_data(c.reference[word]);
      u_ring.write(REG_REF_COMMIT, 16'h0000);
    end
    u_ring.read(REG_REF_ADDR, address);
    if (address !== 16'h0000) begin
      fail($sformatf("reference: REF_ADDR reads %04h after the whole reference", address));
    end
    note($sformatf("reference of %s written in %0d cycles", c.name, cycle - start));
  endtask

  function automatic srs_case load_case(input string name);
    srs_case c;
    c = new(name);
    c.folder = {CASE_FOLDER, "/", name};
    c.load();
    if (c.occasions() != 1 || c.setting("blocks", 0) != BLOCKS || c.setting("reference", 0) != 0) begin
      fail($sformatf("case %s is not one occasion on %0d blocks", name, BLOCKS));
    end
    return c;
  endfunction

  // Play one case from its first mark and check its report and the idle block after it
  task automatic run_case(input string name);
    srs_case c;
    logic [15:0] status;
    report_t got;
    int search_mark;
    longint unsigned limit;
    longint unsigned first_cycle;

    c = load_case(name);
    u_source.stop();
    write_settings(c);
    load_reference(c);

    // Arm, then play the case
    u_ring.write(REG_CTRL, CTRL_ARM);
    u_ring.read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_ARM_REFUSED] !== 1'b0) begin
      fail($sformatf("arm: STATUS %04h after ARM", status));
    end
    search_mark = u_source.mark_total + c.setting("symbols", 0) + BLOCKS;
    u_source.play(c, c.setting("first_mark", 0));
    u_source.filler_marks = 1'b1;
    note($sformatf("case %s armed, playing from beat %0d", name, c.setting("first_mark", 0)));

    // The report must follow the mark of the last search within a symbol
    wait (u_source.mark_total > search_mark);
    limit = u_source.mark_cycle[search_mark] + longint'(SEARCH_LIMIT_CYCLES);
    while (u_monitor.reports.size() == 0) begin
      if (cycle >= limit) begin
        fail($sformatf("report_sent: no report for %s within %0d cycles of the mark that starts the last search",
                       name, SEARCH_LIMIT_CYCLES));
      end
      @(posedge clk);
    end
    got = u_monitor.reports.pop_front();
    first_cycle = u_monitor.report_cycle.pop_front();
    if (first_cycle <= u_source.mark_cycle[search_mark]) begin
      fail($sformatf("report_sent: report of %s offered before the mark that starts the last search", name));
    end
    note($sformatf("report of %s %0d cycles after the search mark", name, first_cycle - u_source.mark_cycle[search_mark]));
    check_report(got, c.report(0), $sformatf("report_equal: report of %s", name));

    // Then BUSY falls, and nothing follows
    limit = cycle + 2000;
    do begin
      u_ring.read(REG_STATUS, status);
      if (cycle > limit) begin
        fail($sformatf("busy_clear: STATUS %04h 2000 cycles after the report of %s", status, name));
      end
    end while (status[ST_BUSY] !== 1'b0);
    wait_cycles(200);
    if (u_monitor.reports.size() != 0) begin
      fail($sformatf("report_sent: a second report after the one of %s", name));
    end
  endtask

  initial begin
    string case_list;
    string names [$];
    real period_ns;
    int half_steps;
    logic [15:0] id;

    case_list = "edge_1008";
    period_ns = CLK_PERIOD_NS;
    void'($value$plusargs("case=%s", case_list));
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = "tb_edge";
    $timeformat(-9, 1, " ns", 10);

    // Split the comma-separated case names
    names.push_back("");
    for (int i = 0; i < case_list.len(); i++) begin
      if (case_list[i] == ",") begin
        names.push_back("");
      end else begin
        names[names.size() - 1] = {names[names.size() - 1], case_list.substr(i, i)};
      end
    end

    // Start clk at the period asked for, ring_clk at a phase of its own.
    // Every delay is a constant, because Verilator runs the whole bench far
    // slower once it holds a delay that could be zero. The package's period
    // takes one delay a half cycle and any other period up to ten.
    half_steps = int'(period_ns * 500.0);
    if (half_steps < 1 || half_steps > 1023) begin
      fail($sformatf("clk period of %0.4f ns", period_ns));
    end
    half_ps = 10'(half_steps);
    fork
      if (int'(half_ps) == int'(CLK_PERIOD_NS * 500.0)) begin
        forever begin
          #(CLK_PERIOD_NS / 2.0);
          clk = ~clk;
        end
      end else begin
        forever begin
          if (half_ps[9]) #512ps;
          if (half_ps[8]) #256ps;
          if (half_ps[7]) #128ps;
          if (half_ps[6]) #64ps;
          if (half_ps[5]) #32ps;
          if (half_ps[4]) #16ps;
          if (half_ps[3]) #8ps;
          if (half_ps[2]) #4ps;
          if (half_ps[1]) #2ps;
          if (half_ps[0]) #1ps;
          clk = ~clk;
        end
      end
      begin
        #7.3;
        forever begin
          ring_clk = ~ring_clk;
          #5;
        end
      end
    join_none
    note($sformatf("clk period %0.3f ns, cases %s", 2 * half_ps / 1000.0, case_list));

    // Stop a run that hangs
    fork
      begin
        repeat (500 * names.size()) begin
          #1us;
        end
        fail($sformatf("watchdog: no verdict after %0d us", 500 * names.size()));
      end
    join_none

    // Hold both resets past their minimum lengths, then release each away from its clock edge
    wait_cycles(CORE_RESET_CYCLES + 8);
    repeat (RING_RESET_CYCLES + 4) begin
      @(posedge ring_clk);
    end
    #2;
    ring_rst_n = 1'b1;
    @(negedge clk);
    rst_n = 1'b1;

    // Judge the ring and the report port once both resets have acted
    repeat (4) begin
      @(posedge ring_clk);
    end
    u_ring.checking = 1'b1;
    u_monitor.checking = 1'b1;
    u_ring.read(REG_ID, id);
    if (id !== ID_VALUE) begin
      fail($sformatf("power-up: ID reads %04h", id));
    end

    foreach (names[i]) begin
      run_case(names[i]);
    end
    note($sformatf("every report as the model gives it (%s)", case_list));
    $display("tb_edge: 1 passed, 0 failed");
    $display("BENCH PASS");
    $finish;
  end

endmodule
