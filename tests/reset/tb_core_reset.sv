// Core reset during a search

`timescale 1ns/1ps

module tb_core_reset;

  import srs_pkg::*;
  import srs_fft_pkg::*;
  import srs_tb_pkg::*;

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

  // Count multiply operands issued without a reference beat, in all four
  // partitions. Only a core reset in the multiply step gives any.
  int bare_operands = 0;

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

  // Watch each partition's FFT as its reference check does
`define SRS_WATCH(NAME) \
  always @(posedge dut.NAME.gclk) begin \
    if (dut.NAME.u_fft.rst_n === 1'b1 && dut.NAME.u_fft.pipe_valid[2] === 1'b1 \
        && step_kind(dut.NAME.u_fft.pipe[2].step) == KIND_MULTIPLY && dut.NAME.u_fft.ref_valid !== 1'b1) begin \
      bare_operands++; \
    end \
  end

  `SRS_WATCH(u_part_nw)
  `SRS_WATCH(u_part_ne)
  `SRS_WATCH(u_part_sw)
  `SRS_WATCH(u_part_se)

`undef SRS_WATCH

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
      fail($sformatf("%s reads %04h after a write of %04h", what, back, value));
    end
  endtask

  // Write the case's settings, which a core reset clears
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
      fail($sformatf("REF_ADDR reads %04h after the whole reference", address));
    end
    note($sformatf("reference of %s written in %0d cycles", c.name, cycle - start));
  endtask

  // Arm, then play the case from its first mark; return the index of the
  // mark that starts the occasion's last search
  task automatic start_occasion(input srs_case c, output int search_mark);
    logic [15:0] status;
    u_source.stop();
    write_settings(c);
    u_ring.write(REG_CTRL, CTRL_ARM);
    u_ring.read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_ARM_REFUSED] !== 1'b0) begin
      fail($sformatf("STATUS %04h after ARM", status));
    end
    search_mark = u_source.mark_total + c.setting("symbols", 0) + BLOCKS;
    u_source.play(c, c.setting("first_mark", 0));
    u_source.filler_marks = 1'b1;
  endtask

  // Pulse rst_n alone, 128 cycles, falling and rising between clk edges
  task automatic core_reset(output realtime fall_time);
    @(posedge clk);
    #0.3;
    rst_n = 1'b0;
    fall_time = $realtime;
    wait_cycles(CORE_RESET_CYCLES);
    #0.3;
    rst_n = 1'b1;
  endtask

  // Reset an occasion's search at a cycle after its mark, then check that
  // the occasion ends without a report and that the next one reports right
  task automatic reset_in_search(input srs_case c, input int offset);
    int search_mark;
    int bare_before;
    longint unsigned mark;
    logic [15:0] status;
    report_t got;
    longint unsigned first_cycle;
    realtime fall_time;

    start_occasion(c, search_mark);
    wait (u_source.mark_total > search_mark);
    mark = u_source.mark_cycle[search_mark];
    while (cycle < mark + longint'(offset)) begin
      @(posedge clk);
    end
    bare_before = bare_operands;
    core_reset(fall_time);
    note($sformatf("rst_n fell at %0t, %0d cycles after the search mark, %0d multiply operands without a reference beat",
                   fall_time, offset, bare_operands - bare_before));
    if (bare_operands == bare_before) begin
      fail($sformatf("reset at %0d cycles after the mark missed the multiply step", offset));
    end

    // The reset ends the occasion without a report
    u_source.stop();
    wait_cycles(2 * CORE_RESET_CYCLES);
    u_ring.read(REG_STATUS, status);
    if (status[ST_BUSY] !== 1'b0 || status[ST_REPORT_HELD] !== 1'b0) begin
      fail($sformatf("STATUS %04h after the core reset", status));
    end
    if (u_monitor.reports.size() != 0) begin
      fail("a report came from the occasion that the reset ended");
    end

    // The next occasion reports as the model does
    start_occasion(c, search_mark);
    u_monitor.wait_report(cycle + 400000, got, first_cycle, "the occasion after the reset");
    check_report(got, c.report(0), $sformatf("report after the reset at %0d cycles", offset));
  endtask

  initial begin
    srs_case c;
    string case_name;
    int block;
    int first;
    int last;
    int step;
    int points;

    case_name = "single_d584";
    block = 0;
    first = 6300;
    last = 7000;
    step = 100;
    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("block=%d", block));
    void'($value$plusargs("first=%d", first));
    void'($value$plusargs("last=%d", last));
    void'($value$plusargs("step=%d", step));
    test_name = "tb_core_reset";
    $timeformat(-9, 1, " ns", 10);
    points = (last - first) / step + 1;

    // Start the clocks, ring_clk at a phase of its own
    fork
      forever begin
        #0.452;
        clk = ~clk;
      end
      begin
        #7.3;
        forever begin
          ring_clk = ~ring_clk;
          #5;
        end
      end
    join_none

    // Stop a run that hangs
    fork
      begin
        repeat (200 + 450 * points) begin
          #1us;
        end
        fail("watchdog: no verdict in time");
      end
    join_none

    // Power up with both resets
    wait_cycles(CORE_RESET_CYCLES + 4);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    u_ring.checking = 1'b1;
    u_monitor.checking = 1'b1;

    c = new(case_name);
    c.load();
    if (c.setting("blocks", 0) != BLOCKS || c.setting("symbols", 0) != 1 || c.setting("reference", 0) != 0) begin
      fail($sformatf("case %s is not a one-symbol occasion on %0d blocks", case_name, BLOCKS));
    end
    load_reference(c);

    // Resets in the multiply step of the chosen block
    note($sformatf("block %0d: rst_n falls %0d to %0d cycles after the search mark, every %0d", block,
                   block * BLOCK_CYCLES + first, block * BLOCK_CYCLES + last, step));
    for (int offset = first; offset <= last; offset += step) begin
      reset_in_search(c, block * BLOCK_CYCLES + offset);
    end
    $display("%0d resets in block %0d passed", points, block);
    $display("BENCH PASS");
    $finish;
  end

endmodule
