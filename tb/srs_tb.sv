// Kamacite-SRS top-level testbench

`timescale 1ns/1ps

module srs_tb;

  import srs_pkg::*;
  import srs_tb_pkg::*;

  typedef struct {
    int symbols;
    int window;
    int guard;
    int scale;
    int power_shift;
    int tag;
    int comb;
  } settings_t;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       ring_clk = 1'b0;
  logic                       ring_rst_n = 1'b0;
  logic [127:0]               smp_tdata;
  logic                       smp_tvalid;
  logic                       smp_tready;
  logic [1:0]                 smp_tuser;
  logic [63:0]                rpt_tdata;
  logic                       rpt_tvalid;
  logic                       rpt_tready;
  logic                       dut_rpt_tready;
  logic                       rpt_tlast;
  logic [RING_BITS-1:0]       ring_in;
  logic [RING_BITS-1:0]       ring_out;
  logic                       mbist_mode = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic                       dut_smp_tready;
  logic [63:0]                dut_rpt_tdata;
  logic                       dut_rpt_tvalid;
  logic                       dut_rpt_tlast;
  logic [RING_BITS-1:0]       dut_ring_out;
  logic [TOP_SCAN_CHAINS-1:0] dut_scan_out;

  longint unsigned cycle = 0;
  real ring_phase_ns = 0.0;
  realtime core_fall_time = 0.0;
  realtime core_rise_time = 0.0;
  realtime ring_fall_time = 0.0;
  realtime ring_rise_time = 0.0;
  bit outputs_checked = 1'b0;
  realtime slowest_release = 0.0;

  // Longest search and report latency of the run's occasions
  localparam int SEARCH_LIMIT_CYCLES = SHORT_SYMBOL_BEATS * BEAT_CYCLES;
  longint unsigned slowest_search = 0;
  longint unsigned slowest_latency = 0;

  // Macros that take a stuck bit in the BIST run, and their fail bits
  localparam int FAULT_TARGETS = 5;
  string fault_paths [FAULT_TARGETS] = '{
    "u_part_ne.u_ring.g_macro[2].u_sram.u_macro",
    "u_part_nw.u_fft.u_store.gen_bank[1].u_rf.u_macro",
    "u_part_sw.u_fft.u_store.gen_bank[5].u_rf.u_macro",
    "u_part_se.u_accum.g_macro[1].u_sram.u_macro",
    "u_spine.u_ref_store.g_macro[1].u_sram.u_macro"
  };
  int fault_macros [FAULT_TARGETS] = '{16, 5, 37, 55, 57};

  // Every macro instance ends in the first name and every SRAM in the second,
  // so a fault on them hits all 58 or the 26 SRAMs
  localparam string EVERY_MACRO = "u_macro";
  localparam string EVERY_SRAM = "u_sram.u_macro";

  // The first operation of a BIST sweep comes this many cycles before the ring
  // accepts the start (measured), and a pass of March C- takes 2,560 operations
  localparam int BIST_FIRST_OP_LEAD = 46;
  localparam int BIST_PASS_OPS = 2560;
  localparam int FAULT_WINDOW_CYCLES = 200;

  // A STATUS read takes four ring_clk cycles, so the measured length of a
  // BIST run can move by that much with the phase of the two clocks
  localparam int MBIST_POLL_CYCLES = 45;

  // A core request must be accepted by its third copy. The request reaches
  // the core and its acknowledge leaves within one ring cycle, the
  // acknowledge crosses back in two and sets the node's complete flag in one
  // more, and the driver sends a copy every four ring cycles or more. The
  // third copy allows for a synchronizer that resolves a cycle late.
  localparam int OPEN_COPIES = 3;

  // Longest wait of a core request in the failing case, in ring cycles
  int slowest_open = 0;
  string slowest_open_what = "";
  int slowest_open_copies = 0;

  // Phases of the lock's end in test lock_end, in half clk cycles
  localparam int FALL_STEPS = 24;
  localparam int RESET_STEPS = 14;

  // Phases of the ring reset's fall in test reset_overlap, 100 ps apart
  localparam int OVERLAP_STEPS = 80;

  // Ring cycles of a commit's transfer that test held_resets meets with a reset
  localparam int RESEND_STEPS = 7;

  // Reference words as last written, to skip words that a new case keeps
  logic [127:0] reference_shadow [REF_WORDS];
  bit reference_known [REF_WORDS];

  srs_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .smp_tdata  (smp_tdata),
    .smp_tvalid (smp_tvalid),
    .smp_tready (dut_smp_tready),
    .smp_tuser  (smp_tuser),
    .rpt_tdata  (dut_rpt_tdata),
    .rpt_tvalid (dut_rpt_tvalid),
    .rpt_tready (dut_rpt_tready),
    .rpt_tlast  (dut_rpt_tlast),
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .ring_in    (ring_in),
    .ring_out   (dut_ring_out),
    .test_mode  (1'b0),
    .mbist_mode (mbist_mode),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (dut_scan_out)
  );

  // Pass the outputs on, or corrupt one of them to show that a check fails
  srs_tb_faults u_faults (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .dut_smp_tready (dut_smp_tready),
    .dut_rpt_tdata  (dut_rpt_tdata),
    .dut_rpt_tvalid (dut_rpt_tvalid),
    .dut_rpt_tlast  (dut_rpt_tlast),
    .dut_ring_out   (dut_ring_out),
    .dut_scan_out   (dut_scan_out),
    .ring_in        (ring_in),
    .rpt_tready     (rpt_tready),
    .dut_rpt_tready (dut_rpt_tready),
    .smp_tready     (smp_tready),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tlast      (rpt_tlast),
    .ring_out       (ring_out),
    .scan_out       (scan_out)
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

  // Check the scan outputs once reset has acted
  always @(posedge clk) begin
    if (outputs_checked && scan_out !== '0) begin
      fail($sformatf("scan_out is %h with test_mode low", scan_out));
    end
  end

  // ------------------------------------------------------------------
  // Held reports

  // Spans in which the DUT's report ports show a report held: from the clk
  // edge that first samples rpt_tvalid high to the edge that takes the last
  // beat before rpt_tvalid stays low, or to the first edge of a core reset
  localparam real SPAN_OPEN = 1.0e18;
  realtime span_start [$];
  realtime span_end [$];
  bit span_open = 1'b0;
  bit last_taken = 1'b0;
  realtime last_take_time = 0.0;
  int held_reads_judged = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      // The queue may clear at once with the reset, so end the span one cycle early
      if (span_open) begin
        span_end[span_end.size() - 1] = $realtime - CLK_PERIOD_NS;
        span_open = 1'b0;
      end
      last_taken = 1'b0;
    end else begin
      if (span_open && last_taken && dut_rpt_tvalid !== 1'b1) begin
        span_end[span_end.size() - 1] = last_take_time;
        span_open = 1'b0;
      end
      if (!span_open && dut_rpt_tvalid === 1'b1) begin
        span_start.push_back($realtime);
        span_end.push_back(SPAN_OPEN);
        span_open = 1'b1;
        while (span_start.size() > 8) begin
          void'(span_start.pop_front());
          void'(span_end.pop_front());
        end
      end
      last_taken = dut_rpt_tvalid === 1'b1 && dut_rpt_tready === 1'b1 && dut_rpt_tlast === 1'b1;
      if (last_taken) begin
        last_take_time = $realtime;
      end
    end
  end

  // Judge REPORT_HELD in every accepted STATUS read driven while a span
  // holds a report. The register and the synchronizer add one clk cycle and
  // two ring_clk cycles to the span's start, and a read driven one ring_clk
  // cycle before the count can fall still shows it high. Each read is judged
  // one ring edge after it returns, so that a test's own check of the same
  // read comes first.
  logic [35:0] held_in_seen;
  logic [35:0] held_entered;
  bit held_pending = 1'b0;
  bit held_value;
  realtime held_driven;

  initial begin
    held_in_seen = '0;
    held_entered = '0;
  end

  always @(posedge ring_clk) begin
    if (held_pending) begin
      held_pending = 1'b0;
      foreach (span_start[i]) begin
        if (held_driven >= span_start[i] + 2 * RING_PERIOD_NS &&
            held_driven <= span_end[i] + CLK_PERIOD_NS - RING_PERIOD_NS) begin
          held_reads_judged++;
          held_shown: assert (held_value === 1'b1)
            else fail($sformatf("held_shown: STATUS read driven at %0t reads REPORT_HELD %b, with a report offered from %0t%s",
                                held_driven, held_value, span_start[i],
                                (span_end[i] == SPAN_OPEN) ? " and still held"
                                                           : $sformatf(" until %0t", span_end[i])));
        end
      end
    end
    if (is_request(held_entered) && !held_entered[RING_WRITE] && held_entered[25:16] == REG_STATUS &&
        ring_out[RING_ACCEPT] === 1'b1) begin
      held_pending = 1'b1;
      held_value = ring_out[ST_REPORT_HELD];
      held_driven = $realtime - 3 * RING_PERIOD_NS;
    end
    held_in_seen <= ring_in;
    held_entered <= held_in_seen;
  end

  // ------------------------------------------------------------------
  // Register access

  task automatic read_reg(input logic [9:0] index, output logic [15:0] value);
    u_ring.read(index, value);
  endtask

  task automatic write_reg(input logic [9:0] index, input logic [15:0] value);
    u_ring.write(index, value);
  endtask

  task automatic expect_reg(input logic [9:0] index, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_reg(index, value);
    if (value !== expected) begin
      fail($sformatf("%s: index %03h reads %04h, expected %04h", what, index, value, expected));
    end
  endtask

  task automatic read_status(output logic [15:0] status);
    read_reg(REG_STATUS, status);
    if (status[15:8] !== '0) begin
      fail($sformatf("STATUS %04h sets bits that the interface does not name", status));
    end
  endtask

  // Poll STATUS until one bit takes a value
  task automatic wait_status(input int bit_index, input bit value, input longint unsigned limit_cycles,
                             input string what, output logic [15:0] status, input int gap_cycles = 0);
    longint unsigned deadline;
    deadline = cycle + limit_cycles;
    forever begin
      read_status(status);
      if (status[bit_index] === value) begin
        break;
      end
      if (cycle > deadline) begin
        fail($sformatf("STATUS bit %0d not %0d within %0d cycles (%s), STATUS %04h",
                       bit_index, value, limit_cycles, what, status));
      end
      repeat (gap_cycles) begin
        @(posedge clk);
      end
    end
  endtask

  task automatic wait_cycles(input int count);
    repeat (count) begin
      @(posedge clk);
    end
  endtask

  // ------------------------------------------------------------------
  // Clocks and resets

  function automatic realtime ring_edge_after(realtime moment);
    real edges;
    edges = $floor((moment - ring_phase_ns) / RING_PERIOD_NS) + 1.0;
    return ring_phase_ns + edges * RING_PERIOD_NS;
  endfunction

  // Wait without a delay that Verilator cannot see to be nonzero, which would slow every cycle
  task automatic pause_ps(input int picoseconds);
    repeat (picoseconds / 100) begin
      #100ps;
    end
    repeat (picoseconds % 100) begin
      #1ps;
    end
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    pause_ps(random_range(40, 860));
    rst_n = 1'b0;
    core_fall_time = $realtime;
  endtask

  task automatic core_reset_release(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
    end
    pause_ps(random_range(40, 860));
    rst_n = 1'b1;
    core_rise_time = $realtime;
  endtask

  task automatic ring_reset_assert();
    @(posedge ring_clk);
    pause_ps(random_range(500, 9500));
    ring_rst_n = 1'b0;
    ring_fall_time = $realtime;
  endtask

  task automatic ring_reset_release(input int cycles);
    repeat (cycles) begin
      @(posedge ring_clk);
    end
    pause_ps(random_range(500, 9500));
    ring_rst_n = 1'b1;
    ring_rise_time = $realtime;
  endtask

  // Latest time by which a request must be taken after the resets end
  function automatic realtime ready_bound(bit core, bit ring);
    realtime bound;
    bound = 0.0;
    if (core) begin
      bound = ring_edge_after(core_rise_time + CORE_UP_CYCLES * CLK_PERIOD_NS) + (2 + RING_UP_CYCLES) * RING_PERIOD_NS;
    end
    if (ring && ring_edge_after(ring_rise_time) + RING_UP_CYCLES * RING_PERIOD_NS > bound) begin
      bound = ring_edge_after(ring_rise_time) + RING_UP_CYCLES * RING_PERIOD_NS;
    end
    return bound;
  endfunction

  // Reset drivers, each a process of its own. Tasks hand them work through
  // events rather than fork and join, because Verilator loses a join's state
  // when it splits a long initial block into several functions.
  event core_assert_go;
  event core_release_go;
  event ring_assert_go;
  event ring_release_go;
  int core_release_cycles;
  int ring_release_cycles;
  bit core_driver_busy;
  bit ring_driver_busy;

  initial begin
    forever begin
      @(core_assert_go or core_release_go);
      if (core_release_cycles < 0) begin
        core_reset_assert();
      end else begin
        core_reset_release(core_release_cycles);
      end
      core_driver_busy = 1'b0;
    end
  end

  initial begin
    forever begin
      @(ring_assert_go or ring_release_go);
      if (ring_release_cycles < 0) begin
        ring_reset_assert();
      end else begin
        ring_reset_release(ring_release_cycles);
      end
      ring_driver_busy = 1'b0;
    end
  end

  // Reset driver for a reset in the middle of a ring transfer
  event transfer_reset_go;
  bit transfer_reset_core;
  bit transfer_reset_ring;
  int transfer_reset_ps;
  bit transfer_reset_busy;

  initial begin
    forever begin
      @(transfer_reset_go);

      // Change a reset only between clk edges, never on one
      pause_ps(transfer_reset_ps);
      @(negedge clk);
      if (transfer_reset_core) begin
        rst_n = 1'b0;
        core_fall_time = $realtime;
      end
      if (transfer_reset_ring) begin
        ring_rst_n = 1'b0;
        ring_fall_time = $realtime;
      end
      transfer_reset_busy = 1'b0;
    end
  end

  // Assert the chosen resets, each in its own domain, and wait for both
  task automatic assert_resets(input bit core, input bit ring);
    core_driver_busy = core;
    ring_driver_busy = ring;
    core_release_cycles = -1;
    ring_release_cycles = -1;
    if (core) begin
      ->core_assert_go;
    end
    if (ring) begin
      ->ring_assert_go;
    end
    wait (!core_driver_busy && !ring_driver_busy);
  endtask

  // Release the chosen resets together and wait for both
  task automatic release_resets(input bit core, input bit ring, input int core_cycles, input int ring_cycles);
    core_driver_busy = core;
    ring_driver_busy = ring;
    core_release_cycles = core_cycles;
    ring_release_cycles = ring_cycles;
    if (core) begin
      ->core_release_go;
    end
    if (ring) begin
      ->ring_release_go;
    end
    wait (!core_driver_busy && !ring_driver_busy);
  endtask

  // Read ID on every ring edge across a reset release and judge each answer
  task automatic probe_release(input bit core, input bit ring, input int core_cycles, input int ring_cycles,
                               input string what, input bit quiet = 1'b0);
    int count;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    realtime captured;
    realtime refuse_from;
    realtime refuse_until;
    realtime bound;
    bit seen_accept;
    realtime first_accept;

    // Send probes from before the release until past the bound
    count = 40 + int'((core ? core_cycles : 0) * CLK_PERIOD_NS / RING_PERIOD_NS);
    u_ring.lock();
    for (int i = 0; i < count; i++) begin
      u_ring.post(request(1'b0, REG_ID, 16'(random_next())));
    end
    release_resets(core, ring, core_cycles, ring_cycles);

    refuse_from = core ? core_fall_time + 4 * CLK_PERIOD_NS + 3 * RING_PERIOD_NS : ring_fall_time + 3 * RING_PERIOD_NS;
    if (ring && core && ring_fall_time + 3 * RING_PERIOD_NS < refuse_from) begin
      refuse_from = ring_fall_time + 3 * RING_PERIOD_NS;
    end
    refuse_until = (core && ring) ? ((core_rise_time > ring_rise_time) ? core_rise_time : ring_rise_time)
                 : (core ? core_rise_time : ring_rise_time);
    bound = ready_bound(core, ring);
    seen_accept = 1'b0;
    first_accept = 0.0;

    for (int i = 0; i < count; i++) begin
      u_ring.take(sent, back, driven);
      captured = driven + RING_PERIOD_NS;
      if (back[RING_ACCEPT] === 1'b1) begin
        if (captured >= refuse_from && captured <= refuse_until) begin
          fail($sformatf("%s: request taken at %0t during the reset", what, captured));
        end
        if (back[15:0] !== ID_VALUE) begin
          fail($sformatf("%s: ID read at %0t returned %04h", what, captured, back[15:0]));
        end
        if (!seen_accept && captured > refuse_until) begin
          first_accept = captured;
        end
        seen_accept = seen_accept | (captured > refuse_until);
      end else begin
        if (captured >= bound) begin
          fail($sformatf("%s: request taken at %0t refused, later than the bound %0t", what, captured, bound));
        end
        if (seen_accept) begin
          fail($sformatf("%s: request taken at %0t refused after one was accepted", what, captured));
        end
      end
    end
    u_ring.unlock();
    if (!seen_accept) begin
      fail($sformatf("%s: no request accepted after the reset", what));
    end
    if (first_accept - refuse_until > slowest_release) begin
      slowest_release = first_accept - refuse_until;
    end
    if (!quiet) begin
      note($sformatf("%s: first request accepted %0.1f ns after the reset ended, bound %0.1f ns",
                     what, first_accept - refuse_until, bound - refuse_until));
    end
  endtask

  // Start both clocks and bring the block out of reset, at the minimum lengths where asked
  task automatic start_up(input bit minimum);
    logic [15:0] value;
    ring_phase_ns = 5.0 + random_range(100, 9900) / 1000.0;
    fork
      forever begin
        #0.452;
        clk = ~clk;
      end
      begin
        #5;
        pause_ps(int'((ring_phase_ns - 5.0) * 1000.0));
        forever begin
          ring_clk = ~ring_clk;
          #5;
        end
      end
    join_none
    note($sformatf("clk period %0.4f ns, ring_clk first edge at %0.3f ns", CLK_PERIOD_NS, ring_phase_ns));

    // Count both resets from the first cycle with both clocks running
    @(posedge ring_clk);
    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    probe_release(1'b1, 1'b1, CORE_RESET_CYCLES + (minimum ? 0 : random_range(4, 60)),
                  RING_RESET_CYCLES + (minimum ? 0 : random_range(2, 6)),
                  minimum ? "power-up with both resets at their minimum lengths" : "power-up");
    u_ring.checking = 1'b1;
    read_reg(REG_ID, value);
    if (value !== ID_VALUE) begin
      fail($sformatf("ID reads %04h", value));
    end
    outputs_checked = 1'b1;
    u_monitor.checking = 1'b1;
    note("out of reset");
  endtask

  // Check every register against its reset value
  task automatic check_reset_values(input string what, input bit ring_cleared);
    logic [15:0] status;
    read_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("%s: STATUS reads %04h after reset", what, status));
    end
    expect_reg(REG_CTRL, 16'h0000, what);
    expect_reg(REG_SYMBOLS, 16'h0000, what);
    expect_reg(REG_CFAR_WINDOW, 16'h0002, what);
    expect_reg(REG_CFAR_GUARD, 16'h0000, what);
    expect_reg(REG_CFAR_SCALE, 16'h0080, what);
    expect_reg(REG_POWER_SHIFT, 16'h0000, what);
    expect_reg(REG_TAG, 16'h0000, what);
    expect_reg(REG_DROP_COUNT, 16'h0000, what);
    expect_reg(REG_REF_ADDR, 16'h0000, what);
    expect_reg(REG_COMB, 16'h0000, what);
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_MBIST_FAIL0 + 10'(i), 16'h0000, what);
    end
    if (ring_cleared) begin
      for (int i = 0; i < 8; i++) begin
        expect_reg(REG_REF_DATA0 + 10'(i), 16'h0000, what);
      end
    end
  endtask

  // Check that unnamed bits read as zero and that an unlisted index is harmless
  task automatic check_register_masks();
    expect_reg(10'h003, 16'h0000, "unlisted index");
    expect_reg(10'h01F, 16'h0000, "unlisted index");
    expect_reg(10'h3FF, 16'h0000, "unlisted index");
    write_reg(10'h3FF, 16'hFFFF);
    expect_reg(10'h3FF, 16'h0000, "unlisted index after a write");
    write_reg(REG_SYMBOLS, 16'hFFFF);
    expect_reg(REG_SYMBOLS, 16'h0003, "SYMBOLS mask");
    write_reg(REG_CFAR_WINDOW, 16'hFFFF);
    expect_reg(REG_CFAR_WINDOW, 16'h0003, "CFAR_WINDOW mask");
    write_reg(REG_CFAR_GUARD, 16'hFFFF);
    expect_reg(REG_CFAR_GUARD, 16'h0007, "CFAR_GUARD mask");
    write_reg(REG_CFAR_SCALE, 16'hFFFF);
    expect_reg(REG_CFAR_SCALE, 16'h00FF, "CFAR_SCALE mask");
    write_reg(REG_POWER_SHIFT, 16'hFFFF);
    expect_reg(REG_POWER_SHIFT, 16'h003F, "POWER_SHIFT mask");
    write_reg(REG_TAG, 16'hFFFF);
    expect_reg(REG_TAG, 16'h00FF, "TAG mask");
    write_reg(REG_REF_ADDR, 16'hFFFF);
    expect_reg(REG_REF_ADDR, 16'h01FF, "REF_ADDR mask");
    write_reg(REG_COMB, 16'hFFFE);
    expect_reg(REG_COMB, 16'h0002, "COMB mask");
    write_reg(REG_COMB, 16'h0001);
    expect_reg(REG_COMB, 16'h0001, "COMB");
    write_reg(REG_REF_ADDR, 16'h0000);
    for (int i = 0; i < 8; i++) begin
      write_reg(REG_REF_DATA0 + 10'(i), 16'hA5C3 ^ 16'(i * 16'h1111));
    end
    for (int i = 0; i < 8; i++) begin
      expect_reg(REG_REF_DATA0 + 10'(i), 16'hA5C3 ^ 16'(i * 16'h1111), "REF_DATA");
    end
    note("register masks and unlisted indices as specified");
  endtask

  // ------------------------------------------------------------------
  // Cases, reference and settings

  function automatic srs_case load_case(string name);
    srs_case c;
    c = new(name);
    c.load();
    if (c.setting("blocks", 0) != BLOCKS) begin
      fail($sformatf("case %s was made for %0d blocks, the package gives %0d", name, c.setting("blocks", 0), BLOCKS));
    end
    return c;
  endfunction

  // Register values of one occasion's settings
  function automatic settings_t case_settings(srs_case c, int occasion);
    settings_t s;
    int cells;
    s.symbols = c.setting("symbols", occasion) - 1;
    cells = c.setting("window", occasion);
    s.window = (cells == 2) ? 0 : (cells == 4) ? 1 : (cells == 8) ? 2 : 3;
    if (cells != 2 && cells != 4 && cells != 8 && cells != 16) begin
      fail($sformatf("case %s: window of %0d cells", c.name, cells));
    end
    if (s.symbols < 0 || s.symbols > 3) begin
      fail($sformatf("case %s: %0d symbols", c.name, s.symbols + 1));
    end
    s.guard = c.setting("guard", occasion);
    s.scale = c.setting("scale", occasion);
    s.power_shift = c.setting("power_shift", occasion);
    s.tag = c.setting("tag", occasion);
    s.comb = $clog2(c.setting("comb", occasion));
    if (c.setting("comb", occasion) != 1 << s.comb || s.comb > 3) begin
      fail($sformatf("case %s: comb of %0d", c.name, c.setting("comb", occasion)));
    end
    return s;
  endfunction

  task automatic write_settings(input settings_t s);
    write_reg(REG_SYMBOLS, 16'(s.symbols));
    write_reg(REG_CFAR_WINDOW, 16'(s.window));
    write_reg(REG_CFAR_GUARD, 16'(s.guard));
    write_reg(REG_CFAR_SCALE, 16'(s.scale));
    write_reg(REG_POWER_SHIFT, 16'(s.power_shift));
    write_reg(REG_TAG, 16'(s.tag));
    write_reg(REG_COMB, 16'(s.comb));
    expect_reg(REG_SYMBOLS, 16'(s.symbols), "SYMBOLS");
    expect_reg(REG_CFAR_WINDOW, 16'(s.window), "CFAR_WINDOW");
    expect_reg(REG_CFAR_GUARD, 16'(s.guard), "CFAR_GUARD");
    expect_reg(REG_CFAR_SCALE, 16'(s.scale), "CFAR_SCALE");
    expect_reg(REG_POWER_SHIFT, 16'(s.power_shift), "POWER_SHIFT");
    expect_reg(REG_TAG, 16'(s.tag), "TAG");
    expect_reg(REG_COMB, 16'(s.comb), "COMB");
  endtask

  // Commit one reference word at the address that REF_ADDR holds
  task automatic commit_reference_word(input logic [127:0] word);
    u_ring.write_reference_data(word);
    write_reg(REG_REF_COMMIT, 16'h0000);
  endtask

  // Write a reference set, skipping words that are already in place
  task automatic load_reference(input srs_case c, input int set);
    int next_address;
    int written;
    logic [127:0] word;
    longint unsigned start;
    start = cycle;
    next_address = -1;
    written = 0;
    for (int address = 0; address < REF_WORDS; address++) begin
      word = c.reference[REF_WORDS * set + address];
      if (reference_known[address] && reference_shadow[address] === word) begin
        continue;
      end
      if (next_address != address) begin
        write_reg(REG_REF_ADDR, 16'(address));
      end
      commit_reference_word(word);
      reference_shadow[address] = word;
      reference_known[address] = 1'b1;
      next_address = (address + 1) % REF_WORDS;
      written++;
      if (written % 128 == 0) begin
        note($sformatf("reference of %s: %0d words written", c.name, written));
      end
    end
    if (written > 0) begin
      expect_reg(REG_REF_ADDR, 16'(next_address), "REF_ADDR after the reference");
    end
    note($sformatf("reference of %s in place, %0d words written in %0d cycles", c.name, written, cycle - start));
  endtask

  // ------------------------------------------------------------------
  // Occasions

  // Arm with the settings in place and play the case from its first mark
  task automatic start_occasion(input srs_case c, input int occasion, output int mark_base,
                                output longint unsigned start_cycle);
    logic [15:0] status;
    int first;
    first = c.setting("first_mark", occasion);
    if (first >= c.tuser.size() || c.tuser[first][0] !== 1'b1) begin
      fail($sformatf("case %s: beat %0d is not a mark", c.name, first));
    end
    u_source.stop();
    write_reg(REG_CTRL, CTRL_ARM);
    read_status(status);
    if (status[ST_BUSY] !== 1'b1) begin
      wait_status(ST_BUSY, 1'b1, 200, "BUSY after ARM", status);
    end
    if (status[ST_ARM_REFUSED] !== 1'b0) begin
      fail($sformatf("ARM_REFUSED set after an accepted ARM, STATUS %04h", status));
    end
    mark_base = u_source.mark_total;
    start_cycle = cycle;
    u_source.play(c, first);
    u_source.filler_marks = 1'b1;
    note($sformatf("occasion %0d of %s armed, playing from beat %0d", occasion, c.name, first));
  endtask

  // Wait for an occasion's report and compare it with the model
  task automatic finish_occasion(input srs_case c, input int occasion, input settings_t s, input int mark_base,
                                 input longint unsigned start_cycle, output longint unsigned search_cycles);
    report_t got;
    longint unsigned first_cycle;
    longint unsigned limit;
    longint unsigned latency;
    int search_mark;
    limit = start_cycle + occasion_cycles(s.symbols + 1);
    if (limit < cycle + 20000) begin
      limit = cycle + 20000;
    end
    u_monitor.wait_report(limit, got, first_cycle, $sformatf("occasion %0d of %s", occasion, c.name));
    search_mark = mark_base + s.symbols + 1 + BLOCKS;
    if (u_source.mark_cycle.size() <= search_mark || first_cycle <= u_source.mark_cycle[search_mark]) begin
      fail("report offered before the mark that starts the last search");
    end
    check_report(got, expected_report(c, occasion, s), $sformatf("report of occasion %0d of %s", occasion, c.name));

    // Time the search from its mark, and the report from the last sample of the last symbol
    search_cycles = first_cycle - u_source.mark_cycle[search_mark];
    latency = first_cycle - u_source.body_end_cycle[mark_base + s.symbols + 1];
    note($sformatf("search of the last symbol took %0d cycles, report %0d cycles after the symbol's last sample",
                   search_cycles, latency));
    if (search_cycles > SEARCH_LIMIT_CYCLES) begin
      fail($sformatf("search of the last symbol took %0d cycles, more than the %0d of a symbol", search_cycles,
                     SEARCH_LIMIT_CYCLES));
    end
    if (search_cycles > slowest_search) begin
      slowest_search = search_cycles;
    end
    if (latency > slowest_latency) begin
      slowest_latency = latency;
    end
  endtask

  // Report for an occasion's settings, from the model's profile
  function automatic report_t expected_report(input srs_case c, input int occasion, input settings_t s);
    if (s.symbols != c.setting("symbols", occasion) - 1) begin
      fail($sformatf("case %s: the profile is for %0d symbols, not %0d", c.name, c.setting("symbols", occasion),
                     s.symbols + 1));
    end
    return c.search_report(occasion, 2 << s.window, s.guard, s.scale, s.tag, 1 << s.comb);
  endfunction

  // Draw the CFAR settings and comb, which leave the profile as it is
  function automatic settings_t random_cfar(input settings_t s, input int window);
    s.window = window;
    s.guard = random_range(0, 7);
    s.scale = random_range(16, 255);
    s.tag = random_range(0, 255);
    s.comb = random_range(0, 3);
    return s;
  endfunction

  // Longest time from arming to the report
  function automatic longint unsigned occasion_cycles(input int symbols);
    return longint'(symbols + BLOCKS + 1) * LONG_SYMBOL_BEATS * BEAT_CYCLES + longint'(BLOCKS) * BLOCK_CYCLES + 8 * LAGS + 20000;
  endfunction

  // Delay the stream once during the last search, so that the occasion ends at another phase of the beats
  task automatic shift_end(input int mark_base, input int symbols, input int cycles);
    u_source.shift_cycles = cycles;
    u_source.shift_mark = mark_base + symbols + BLOCKS;
  endtask

  // Open and close the partition gates at a random phase with a commit of an unchanged word
  task automatic recommit_word();
    int address;
    wait_cycles(random_range(0, 2000));
    address = random_range(0, REF_WORDS - 1);
    write_reg(REG_REF_ADDR, 16'(address));
    commit_reference_word(reference_shadow[address]);
  endtask

  // One occasion from arming to its report
  task automatic run_occasion(input srs_case c, input int occasion, output longint unsigned search_cycles);
    settings_t s;
    int mark_base;
    longint unsigned start_cycle;
    s = case_settings(c, occasion);
    write_settings(s);
    start_occasion(c, occasion, mark_base, start_cycle);
    finish_occasion(c, occasion, s, mark_base, start_cycle, search_cycles);
  endtask

  // ------------------------------------------------------------------
  // Tests

  task automatic test_workload();
    srs_case c;
    longint unsigned search_cycles;
    logic [15:0] status;
    c = load_case("workload");
    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);
    wait_status(ST_BUSY, 1'b0, 2000, "BUSY after the report", status);
  endtask

  // Hold resets, check that requests in them come back unchanged, and probe the release
  task automatic reset_with_requests(input bit core, input bit ring, input int extra_cycles,
                                     input logic [35:0] requests [$], input string what);
    longint unsigned core_start;
    longint unsigned ring_start;
    int core_left;
    int ring_left;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    assert_resets(core, ring);
    core_start = cycle;
    ring_start = u_ring.edge_count;

    // Send the requests once the reset has reached the ring node
    repeat (4) begin
      @(posedge ring_clk);
    end
    u_ring.lock();
    foreach (requests[i]) begin
      u_ring.post(requests[i]);
    end
    foreach (requests[i]) begin
      u_ring.take(sent, back, driven);
      if (back !== sent) begin
        fail($sformatf("%s: request %09h taken during the reset, left as %09h", what, sent, back));
      end
    end
    u_ring.unlock();

    core_left = CORE_RESET_CYCLES + extra_cycles - int'(cycle - core_start);
    ring_left = RING_RESET_CYCLES + extra_cycles / 11 - int'(u_ring.edge_count - ring_start);
    probe_release(core, ring, (core_left > 0) ? core_left : 0, (ring_left > 0) ? ring_left : 0, what);
  endtask

  // A memory BIST run from the start write to the first STATUS read that shows it done.
  // With a window path, the stuck bit is on only around one operation of the sweep.
  task automatic run_mbist(input string what, input bit disturb, output longint unsigned cycles,
                           output logic [15:0] fails [4], input string window_path = "", input int window_op = 0);
    logic [15:0] status;
    longint unsigned start;
    longint unsigned op_cycle;
    write_reg(REG_CTRL, CTRL_MBIST_START);
    start = cycle;
    if (disturb) begin
      wait_cycles(1500);
      write_reg(REG_CTRL, CTRL_MBIST_START);
      write_reg(REG_CTRL, CTRL_ARM);
    end
    if (window_path != "") begin
      op_cycle = start - BIST_FIRST_OP_LEAD + window_op;
      while (cycle < op_cycle - FAULT_WINDOW_CYCLES) begin
        @(posedge clk);
      end
      srs_fault_pkg::fault_path = window_path;
      while (cycle < op_cycle + FAULT_WINDOW_CYCLES) begin
        @(posedge clk);
      end
      srs_fault_pkg::fault_path = "";
    end
    wait_status(ST_MBIST_DONE, 1'b1, MBIST_LIMIT_CYCLES + 100, what, status);
    cycles = cycle - start;
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_MBIST_FAIL0 + 10'(i), fails[i]);
    end
    note($sformatf("%s: done after %0d cycles, fail bits %04h %04h %04h %04h, STATUS %04h",
                   what, cycles, fails[3], fails[2], fails[1], fails[0], status));
    if (status[ST_MBIST_FAIL] !== (fails[0] != 0 || fails[1] != 0 || fails[2] != 0 || fails[3] != 0)) begin
      fail($sformatf("%s: STATUS.MBIST_FAIL is %b with fail bits %04h %04h %04h %04h",
                     what, status[ST_MBIST_FAIL], fails[3], fails[2], fails[1], fails[0]));
    end
    if (status[ST_BUSY] !== 1'b0) begin
      fail($sformatf("%s: BUSY set during memory BIST", what));
    end
  endtask

  // Check that one BIST run set exactly the fail bit of one macro
  task automatic expect_one_fail(input logic [15:0] fails [4], input int macro, input string what,
                                 output logic [15:0] expected [4]);
    for (int i = 0; i < 4; i++) begin
      expected[i] = (macro / 16 == i) ? 16'(1 << (macro % 16)) : 16'h0000;
      if (fails[i] !== expected[i]) begin
        fail($sformatf("fault in %s: MBIST_FAIL%0d reads %04h, expected %04h", what, i, fails[i], expected[i]));
      end
    end
  endtask

  // Place the stuck bit at a random word and bit that the macro has
  function automatic void draw_fault(input string path);
    bit register_file;
    register_file = 1'b0;
    for (int i = 0; i + 4 <= path.len(); i++) begin
      register_file |= path.substr(i, i + 3) == "u_rf";
    end
    srs_fault_pkg::fault_word = random_range(0, register_file ? 127 : 255);
    srs_fault_pkg::fault_bit = random_range(0, register_file ? 63 : 127);
  endfunction

  function automatic bit fail_bit(input logic [15:0] fails [4], input int macro);
    return fails[macro / 16][macro % 16];
  endfunction

  // Ring and accumulator macros of each partition, and the reference macros
  function automatic bit is_sram(input int macro);
    return macro >= ANTENNAS * PART_MACROS || macro % PART_MACROS < 4 || macro % PART_MACROS >= 12;
  endfunction

  task automatic test_mbist();
    longint unsigned cycles;
    longint unsigned clean_cycles;
    longint unsigned start;
    int reset_cycles [2];
    logic [15:0] fails [4];
    logic [15:0] pattern [3][4];
    logic [15:0] status;
    logic [15:0] expected [4];
    logic [35:0] requests [$];
    int macro;
    int word;
    int bit_index;

    // Clean run
    mbist_mode = 1'b1;
    run_mbist("memory BIST", 1'b0, cycles, fails);
    $display("FIGURE mbist_cycles %0d", cycles);
    clean_cycles = cycles;
    for (int i = 0; i < 4; i++) begin
      if (fails[i] !== 16'h0000) begin
        fail($sformatf("MBIST_FAIL%0d reads %04h with no fault", i, fails[i]));
      end
    end

    // A stuck bit in every macro at once, in each byte in turn: every collar
    // compares every byte of its word. Bytes 8 to 15 exist in the SRAMs only.
    for (int byte_index = 0; byte_index < 16; byte_index++) begin
      srs_fault_pkg::fault_path = (byte_index < 8) ? EVERY_MACRO : EVERY_SRAM;
      srs_fault_pkg::fault_word = random_range(0, 127);
      srs_fault_pkg::fault_bit = 8 * byte_index + random_range(0, 7);
      run_mbist($sformatf("BIST with bit %0d stuck in every macro that has it", srs_fault_pkg::fault_bit),
                1'b0, cycles, fails);
      for (int m = 0; m < ALL_MACROS; m++) begin
        expected[m / 16][m % 16] = byte_index < 8 || is_sram(m);
      end
      expected[3][15:ALL_MACROS - 48] = '0;
      for (int i = 0; i < 4; i++) begin
        if (fails[i] !== expected[i]) begin
          fail($sformatf("fault at bit %0d of every macro: MBIST_FAIL%0d reads %04h, expected %04h",
                         srs_fault_pkg::fault_bit, i, fails[i], expected[i]));
        end
      end
    end
    srs_fault_pkg::fault_path = "";

    // A start clears the fail bits that the last run left
    write_reg(REG_CTRL, CTRL_MBIST_START);
    start = cycle;
    for (int i = 0; i < 4; i++) begin
      read_reg(REG_MBIST_FAIL0 + 10'(i), fails[i]);
      if (fails[i] !== 16'h0000) begin
        fail($sformatf("MBIST_FAIL%0d reads %04h %0d cycles after a start", i, fails[i], cycle - start));
      end
    end
    note($sformatf("fail bits read as zero up to %0d cycles after a start that followed a failing run", cycle - start));
    wait_status(ST_MBIST_DONE, 1'b1, MBIST_LIMIT_CYCLES + 100, "clean BIST after a failing run", status);
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_MBIST_FAIL0 + 10'(i), 16'h0000, "clean BIST after a failing run");
    end

    // Checkerboard background. The third element of a pass reads back the
    // inverse of its background, and a stuck bit that only this read of one
    // word sees fails where the inverse holds 0. In the checkerboard pass that
    // value alternates from word to word and from bit to bit, so a stuck bit
    // must fail in every macro at one of two neighbouring words, and at one of
    // two neighbouring bits.
    word = 2 * random_range(0, 63);
    bit_index = 2 * random_range(0, 31);
    for (int k = 0; k < 3; k++) begin
      srs_fault_pkg::fault_word = word + ((k == 1) ? 1 : 0);
      srs_fault_pkg::fault_bit = bit_index + ((k == 2) ? 1 : 0);
      run_mbist($sformatf("BIST with word %0d bit %0d stuck in the checkerboard pass", srs_fault_pkg::fault_word,
                          srs_fault_pkg::fault_bit),
                1'b0, cycles, pattern[k], EVERY_MACRO, BIST_PASS_OPS + 3 * 256 + 2 * srs_fault_pkg::fault_word);
    end
    for (int m = 0; m < ALL_MACROS; m++) begin
      if (fail_bit(pattern[0], m) === fail_bit(pattern[1], m) || fail_bit(pattern[0], m) === fail_bit(pattern[2], m) ||
          fail_bit(pattern[0], m) !== fail_bit(pattern[0], 0)) begin
        fail($sformatf("checkerboard pass: macro %0d fails %b at word %0d bit %0d, %b at word %0d and %b at bit %0d, macro 0 %b at the first",
                       m, fail_bit(pattern[0], m), word, bit_index, fail_bit(pattern[1], m), word + 1,
                       fail_bit(pattern[2], m), bit_index + 1, fail_bit(pattern[0], 0)));
      end
    end
    if (fail_bit(pattern[0], 0)) begin
      note($sformatf("checkerboard pass: every macro fails at word %0d bit %0d only", word, bit_index));
    end else begin
      note($sformatf("checkerboard pass: every macro fails at word %0d bit %0d and word %0d bit %0d",
                     word + 1, bit_index, word, bit_index + 1));
    end

    // One stuck bit in turn in a ring macro, two FFT banks, an accumulator and a reference macro
    for (int target = 0; target < FAULT_TARGETS; target++) begin
      srs_fault_pkg::fault_path = fault_paths[target];
      draw_fault(fault_paths[target]);
      macro = fault_macros[target];
      run_mbist($sformatf("BIST with a fault in macro %0d at word %0d bit %0d", macro, srs_fault_pkg::fault_word,
                          srs_fault_pkg::fault_bit), target == 0, cycles, fails);
      expect_one_fail(fails, macro, fault_paths[target], expected);
      if (target == 0) begin
        if (cycles > MBIST_LIMIT_CYCLES + 100) begin
          fail("a start during the run restarted it");
        end
        read_status(status);
        if (status[ST_ARM_REFUSED] !== 1'b1) begin
          fail($sformatf("ARM during memory BIST not refused, STATUS %04h", status));
        end
      end
    end
    srs_fault_pkg::fault_path = "";

    // A start with mbist_mode low is ignored
    mbist_mode = 1'b0;
    write_reg(REG_CTRL, CTRL_MBIST_START);
    wait_cycles(MBIST_LIMIT_CYCLES + 500);
    read_status(status);
    if (status[ST_MBIST_DONE] !== 1'b1 || status[ST_MBIST_FAIL] !== 1'b1) begin
      fail($sformatf("a start with mbist_mode low changed STATUS to %04h", status));
    end
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_MBIST_FAIL0 + 10'(i), expected[i], "fail bits after an ignored start");
    end

    // A core reset clears the results
    requests.delete();
    reset_with_requests(1'b1, 1'b0, 0, requests, "core reset after memory BIST");
    check_reset_values("after the core reset", 1'b0);

    // The partition gates closed after the reset, and a start must still reach every controller
    mbist_mode = 1'b1;
    srs_fault_pkg::fault_path = "u_part_nw.u_accum.g_macro[0].u_sram.u_macro";
    draw_fault(srs_fault_pkg::fault_path);
    run_mbist("BIST after the core reset", 1'b0, cycles, fails);
    expect_one_fail(fails, 12, srs_fault_pkg::fault_path, expected);
    srs_fault_pkg::fault_path = "";

    // Core resets in mid-sweep, each followed by a whole clean run. The second
    // lands in the last element of the checkerboard pass, in which every
    // operation is a read, so that the reset always meets a read in flight.
    reset_cycles[0] = random_range(1000, 3000);
    reset_cycles[1] = 2 * BIST_PASS_OPS - 256 - BIST_FIRST_OP_LEAD + random_range(16, 200);
    foreach (reset_cycles[k]) begin
      write_reg(REG_CTRL, CTRL_MBIST_START);
      start = cycle;
      wait_cycles(reset_cycles[k]);
      note($sformatf("core reset %0d cycles into a BIST run", cycle - start));
      requests.delete();
      reset_with_requests(1'b1, 1'b0, 0, requests, "core reset in mid-sweep");
      check_reset_values("after the core reset in mid-sweep", 1'b0);

      run_mbist("BIST after a core reset in mid-sweep", 1'b0, cycles, fails);
      if (cycles + MBIST_POLL_CYCLES < clean_cycles || cycles > clean_cycles + MBIST_POLL_CYCLES) begin
        fail($sformatf("BIST after a core reset in mid-sweep took %0d cycles, the clean run %0d", cycles,
                       clean_cycles));
      end
      for (int i = 0; i < 4; i++) begin
        if (fails[i] !== 16'h0000) begin
          fail($sformatf("MBIST_FAIL%0d reads %04h after a core reset in mid-sweep", i, fails[i]));
        end
      end
    end
    mbist_mode = 1'b0;
  endtask

  // Describe how the rules moved a case's report away from the CFAR's candidate
  function automatic report_t explain_case(srs_case c, int occasion);
    report_t model;
    model = c.report(occasion);
    void'(c.search_report(occasion, c.setting("window", occasion), c.setting("guard", occasion),
                          c.setting("scale", occasion), c.setting("tag", occasion), c.setting("comb", occasion)));
    note($sformatf("case %s: candidate at lag %0d, path at delay %0d reported at lag %0d", c.name, c.candidate,
                   model[0][27:16], model[0][43:32]));
    return model;
  endfunction

  // Check that the image cases test the image rule, then run them
  task automatic test_image();
    string names [3];
    srs_case cases [3];
    longint unsigned search_cycles;
    report_t model;
    names[0] = "single_d584";
    names[1] = "single_d900";
    names[2] = "image_1050";
    foreach (names[i]) begin
      cases[i] = load_case(names[i]);
      model = explain_case(cases[i], 0);

      // The CFAR finds the image, and the rules must move the report 72 lags on
      if (i < 2 && (cases[i].candidate >= LAGS / 2 || model[0][43:32] != cases[i].candidate + SHORT_PREFIX_SAMPLES ||
                    model[0][27:16] != model[0][43:32])) begin
        fail($sformatf("case %s does not report the path 72 lags after its image", names[i]));
      end

      // A path at delays 1,024 to 1,095 has no lag, and its image is reported
      if (i == 2 && (model[0][27:16] < LAGS / 2 || model[0][43:32] != cases[i].candidate ||
                     model[0][27:16] != model[0][43:32] + SHORT_PREFIX_SAMPLES)) begin
        fail($sformatf("case %s does not report a path without a lag of its own", names[i]));
      end
    end
    foreach (cases[i]) begin
      load_reference(cases[i], cases[i].reference_set(0));
      run_occasion(cases[i], 0, search_cycles);
    end
  endtask

  task automatic test_late();
    srs_case repeats;
    srs_case gap;
    srs_case paths;
    longint unsigned search_cycles;
    report_t model;

    // Three repeats of a path beyond lag 1,023, whose copy in block 0 crosses first
    repeats = load_case("repeats_late");
    model = explain_case(repeats, 0);
    if (repeats.setting("symbols", 0) < 2 || repeats.candidate >= LAGS / 2 || model[0][43:32] < LAGS / 2) begin
      fail("case repeats_late does not report the block 1 path of a copy that crosses first");
    end

    // One symbol before a long prefix, whose first crossing lag has lags 1,024 to 1,039 among its cells
    gap = load_case("gap");
    model = explain_case(gap, 0);
    if (gap.search_report(0, gap.setting("window", 0), gap.setting("guard", 0), gap.setting("scale", 0),
                          gap.setting("tag", 0), gap.setting("comb", 0), 1'b0) === model) begin
      fail("case gap reports the same with the gap's lags counted as cells");
    end

    // Paths at delays 300 and 1,300, whose later copy crosses first, so that only the second run gives the report
    paths = load_case("two_paths");
    model = explain_case(paths, 0);
    note($sformatf("case two_paths: %0d runs of crossing lags, second run peaks at lag %0d", paths.runs, paths.second));
    if (paths.runs < 3 || paths.search_report(0, paths.setting("window", 0), paths.setting("guard", 0),
                                              paths.setting("scale", 0), paths.setting("tag", 0),
                                              paths.setting("comb", 0), 1'b1, 1'b0) === model) begin
      fail("case two_paths reports the same without its second run, or has fewer than three runs");
    end

    load_reference(repeats, repeats.reference_set(0));
    run_occasion(repeats, 0, search_cycles);
    load_reference(gap, gap.reference_set(0));
    run_occasion(gap, 0, search_cycles);
    load_reference(paths, paths.reference_set(0));
    run_occasion(paths, 0, search_cycles);
  endtask

  task automatic test_comb();
    srs_case c;
    longint unsigned search_cycles;
    report_t model;

    // A replica leads the path, so the report holds only with the case's COMB
    c = load_case("comb4");
    model = explain_case(c, 0);
    if (c.setting("comb", 0) == 1 || c.search_report(0, c.setting("window", 0), c.setting("guard", 0),
                                                    c.setting("scale", 0), c.setting("tag", 0), 1) === model) begin
      fail("case comb4 reports the same without its comb");
    end
    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);

    // Pairs of samples whose first forward sum lands next to the butterfly's saturation bound
    c = load_case("saturation");
    void'(explain_case(c, 0));
    check_saturating_pairs(c);
    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);
  endtask

  // Count the body samples that block 0 pairs at -32,766 in its unshifted first forward stage
  task automatic check_saturating_pairs(input srs_case c);
    int starts [2];
    int found;
    int pairs;
    int value;
    found = 0;
    for (int i = c.setting("first_mark", 0); i < c.tuser.size() && found < 2; i++) begin
      if (c.tuser[i][0]) begin
        starts[found] = i + (c.tuser[i][1] ? LONG_PREFIX_SAMPLES : SHORT_PREFIX_SAMPLES);
        found++;
      end
    end
    pairs = 0;
    for (int n = 0; n < BLOCK_LAGS; n++) begin
      bit pinned;
      pinned = 1'b1;
      for (int k = 0; k < 2; k++) begin
        for (int half = 0; half < 2 * ANTENNAS; half++) begin
          value = int'($signed(c.tdata[starts[k] + n][16 * half +: 16]));
          if (value < -16384 || value > 16383) begin
            fail($sformatf("case %s: sample %0d of body %0d is %0d, so block 0 starts with a shift", c.name, n, k, value));
          end
          pinned &= value == -16383;
        end
      end
      pairs += pinned;
    end
    if (pairs == 0) begin
      fail($sformatf("case %s has no pair of samples that adds to -32766", c.name));
    end
    note($sformatf("case %s: %0d pairs of samples add to -32766 in block 0's first forward stage", c.name, pairs));
  endtask

  task automatic test_long_prefix();
    srs_case c;
    longint unsigned search_cycles;
    int peak;
    report_t got;
    logic [15:0] status;
    settings_t s;
    int mark_base;
    longint unsigned start_cycle;
    c = load_case("long_prefix");

    // The case must put the path at delay 1300 at one lag, 1228, in the model's summed profile
    peak = LAGS / 2;
    for (int lag = LAGS / 2; lag < LAGS; lag++) begin
      if (c.profile[lag] > c.profile[peak]) begin
        peak = lag;
      end
    end
    if (peak != 1228 || c.profile[peak - 16] > c.profile[peak] / 8 || c.profile[peak + 16] > c.profile[peak] / 8) begin
      fail($sformatf("the model's profile above lag 1023 peaks at %0d, or twice 16 lags apart", peak));
    end
    note($sformatf("the model's profile peaks once above lag 1023, at %0d", peak));

    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);

    // With the path in the second symbol only, the report itself comes from past
    // lag 1,023 and so depends on that symbol's long-prefix offset in every antenna
    c = load_case("long_prefix_late");
    got = explain_case(c, 0);
    if (got[0][8] !== 1'b1 || got[0][43:32] < LAGS / 2 || c.candidate < LAGS / 2) begin
      fail($sformatf("case long_prefix_late reports lag %0d from the candidate at %0d, not past %0d", got[0][43:32],
                     c.candidate, LAGS / 2 - 1));
    end
    wait_status(ST_BUSY, 1'b0, 2000, "BUSY after the report", status);
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);

    // Mark a beat 100 beats after the mark that starts the last search. This
    // breaks the symbol length on purpose, but no search reads a later symbol,
    // so the report must stay as it is.
    u_source.extra_mark = mark_base + s.symbols + 1 + BLOCKS;
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    u_source.extra_mark = -1;
  endtask

  task automatic test_reference_write();
    srs_case c;
    settings_t s;
    int mark_base;
    int search_mark;
    int next_set;
    longint unsigned start_cycle;
    longint unsigned accepted_cycle;
    longint unsigned earliest;
    longint unsigned search_cycles;
    logic [35:0] commit;
    logic [35:0] back;
    logic [15:0] status;

    c = load_case("reference_swap");
    if (c.occasions() < 2 || c.reference_set(1) == c.reference_set(0)) begin
      fail("case reference_swap needs two references and two occasions");
    end
    next_set = c.reference_set(1);
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);

    // The first word of the new reference is held at once
    wait (u_source.mark_total > mark_base + 1);
    write_reg(REG_REF_ADDR, 16'h0000);
    u_ring.write_reference_data(c.reference[REF_WORDS * next_set]);
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    u_ring.lock();
    u_ring.exchange(commit, back);
    u_ring.unlock();
    if (back !== commit) begin
      fail("the first request of a commit during an occasion was accepted");
    end
    commit_with_status(OPEN_COPIES, "commit during an occasion", status);
    expect_reg(REG_REF_ADDR, 16'h0000, "REF_ADDR of the held word");

    // The second word waits for the last multiply of the last search
    u_ring.write_reference_data(c.reference[REF_WORDS * next_set + 1]);
    expect_waiting(commit, 4, "the second word's commit");
    finish_waiting(commit, 4000, 400, "the second word's commit");
    accepted_cycle = cycle;
    search_mark = mark_base + s.symbols + 1 + BLOCKS;
    if (u_source.mark_cycle.size() <= search_mark) begin
      fail("second commit accepted before the last search started");
    end
    earliest = u_source.mark_cycle[search_mark] + (BLOCKS - 1) * BLOCK_CYCLES + REF_LEAD + FFT_POINTS / BFLY_UNITS - 16;
    note($sformatf("second commit accepted %0d cycles after the mark that starts the last search, last multiply no earlier than %0d",
                   accepted_cycle - u_source.mark_cycle[search_mark], earliest - u_source.mark_cycle[search_mark]));
    if (accepted_cycle < earliest) begin
      fail("commit carried out before the occasion's last multiply");
    end
    expect_reg(REG_REF_ADDR, 16'h0002, "REF_ADDR after the two words");
    read_status(status);
    if (status[ST_REF_PENDING] !== 1'b0) begin
      fail($sformatf("REF_PENDING still set after the lock ended, STATUS %04h", status));
    end
    reference_shadow[0] = c.reference[REF_WORDS * next_set];
    reference_shadow[1] = c.reference[REF_WORDS * next_set + 1];

    // The rest of the new reference goes in at once, while the occasion ends
    // on the old one, and the next occasion searches with the new one
    load_reference(c, next_set);
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    wait_status(ST_BUSY, 1'b0, 2000, "BUSY after the report", status);
    run_occasion(c, 1, search_cycles);
  endtask

  task automatic test_resets();
    srs_case c;
    settings_t s;
    int mark_base;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    logic [127:0] word;
    logic [35:0] requests [$];
    logic [15:0] status;

    c = load_case("short");
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);

    // Core reset while idle, with a BIST start and reference writes refused
    word = {random_next(), random_next(), random_next(), random_next()};
    u_ring.write_reference_data(word);
    write_settings(s);
    mbist_mode = 1'b1;
    requests = {request(1'b1, REG_CTRL, CTRL_MBIST_START), request(1'b1, REG_REF_DATA0, ~word[15:0]),
                request(1'b1, REG_REF_ADDR, 16'h0005), request(1'b1, REG_REF_COMMIT, 16'h0000),
                request(1'b0, REG_ID, 16'h0000), request(1'b0, REG_STATUS, 16'h0000)};
    reset_with_requests(1'b1, 1'b0, random_range(100, 200), requests, "core reset while idle");
    check_reset_values("after the core reset", 1'b0);
    for (int i = 0; i < 8; i++) begin
      expect_reg(REG_REF_DATA0 + 10'(i), word[16 * i +: 16], "REF_DATA kept through a core reset");
    end
    wait_cycles(MBIST_LIMIT_CYCLES + 500);
    read_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("a request refused in reset took effect, STATUS %04h", status));
    end
    expect_reg(REG_REF_ADDR, 16'h0000, "REF_ADDR after refused commits");
    mbist_mode = 1'b0;

    // A report held with the consumer stalled, lost in a core reset with
    // rpt_tready low across it
    u_monitor.ready_mode = u_monitor.READY_NEVER;
    s.tag = 8'hA5 ^ s.tag;
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait_status(ST_BUSY, 1'b0, occasion_cycles(s.symbols + 1), "BUSY while the consumer stalls", status, 500);
    wait_cycles(random_range(0, 200));
    if (rpt_tvalid !== 1'b1) begin
      fail("no report offered while the consumer stalls");
    end
    requests.delete();
    reset_with_requests(1'b1, 1'b0, random_range(0, 100), requests, "core reset with a report held");
    check_reset_values("after the core reset with a report held", 1'b0);
    u_monitor.ready_mode = u_monitor.READY_RANDOM;

    // Core reset in the middle of a block: no report
    s.tag = 8'h5A ^ s.tag;
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait (u_source.mark_total > mark_base + 1 + BLOCKS);
    wait_cycles(random_range(1000, BLOCK_CYCLES - 1000));
    requests.delete();
    reset_with_requests(1'b1, 1'b0, random_range(0, 100), requests, "core reset in mid-block");
    check_reset_values("after the core reset in mid-block", 1'b0);

    // The next occasion works, through a ring reset alone
    s = random_cfar(case_settings(c, 0), random_range(0, 3));
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait (u_source.mark_total > mark_base + 1);
    wait_cycles(random_range(0, BEAT_CYCLES * SHORT_SYMBOL_BEATS / 2));
    requests = {request(1'b1, REG_REF_DATA0, 16'h1234), request(1'b0, REG_ID, 16'h0000),
                request(1'b1, REG_SYMBOLS, 16'h0002), request(1'b1, REG_CTRL, CTRL_ARM)};
    reset_with_requests(1'b0, 1'b1, random_range(0, 40), requests, "ring reset during an occasion");
    for (int i = 0; i < 8; i++) begin
      expect_reg(REG_REF_DATA0 + 10'(i), 16'h0000, "REF_DATA after a ring reset");
    end
    read_status(status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_ARM_REFUSED] !== 1'b0) begin
      fail($sformatf("a ring reset alone changed the occasion, STATUS %04h", status));
    end
    expect_reg(REG_SYMBOLS, 16'(s.symbols), "SYMBOLS through a ring reset");
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
  endtask

  // Time one transfer to the core with a repeat on every return
  task automatic transfer_length(output int ring_cycles);
    logic [35:0] beat;
    logic [35:0] back;
    logic [35:0] sent;
    realtime driven;
    realtime first;
    beat = request(1'b1, REG_TAG, 16'h00A5);
    u_ring.lock();
    u_ring.post(beat);
    u_ring.take(sent, back, first);
    driven = first;
    while (back[RING_ACCEPT] !== 1'b1) begin
      u_ring.post(beat);
      u_ring.take(sent, back, driven);
    end
    u_ring.unlock();
    ring_cycles = int'((driven - first) / RING_PERIOD_NS) + 1;
    note($sformatf("a core register write takes %0d ring cycles from its first request", ring_cycles));
  endtask

  // Start a transfer, reset after an offset, then check that the next accesses work
  task automatic reset_in_transfer(input bit core, input bit ring, input realtime offset, input string what);
    logic [9:0] index;
    logic [15:0] first_value;
    logic [15:0] second_value;
    logic [15:0] mask;
    logic [15:0] other;
    logic [35:0] back;
    logic [35:0] sent;
    realtime driven;
    index = REG_SYMBOLS + 10'(random_range(0, 5));
    mask = (index == REG_SYMBOLS || index == REG_CFAR_WINDOW) ? 16'h0003 : (index == REG_CFAR_GUARD) ? 16'h0007 :
           (index == REG_POWER_SHIFT) ? 16'h003F : 16'h00FF;
    first_value = 16'(random_next()) & mask;
    second_value = (first_value ^ (16'(random_range(1, 255)))) & mask;
    if (second_value == first_value) begin
      second_value = first_value ^ 16'h0001;
    end
    read_reg(REG_CFAR_SCALE + 10'(index == REG_CFAR_SCALE), other);

    // First request only, so the transfer stays open on the ring side
    @(negedge ring_clk);
    u_ring.lock();
    u_ring.post(request(1'b1, index, first_value));
    @(posedge ring_clk);
    transfer_reset_core = core;
    transfer_reset_ring = ring;
    transfer_reset_ps = int'((RING_PERIOD_NS + offset) * 1000.0);
    transfer_reset_busy = 1'b1;
    ->transfer_reset_go;
    u_ring.take(sent, back, driven);
    if (back !== sent) begin
      fail($sformatf("%s: the first request of a transfer was accepted", what));
    end
    wait (!transfer_reset_busy);
    u_ring.unlock();
    probe_release(core, ring, core ? CORE_RESET_CYCLES : 0, ring ? RING_RESET_CYCLES : 0, what, 1'b1);

    // A different value must land, not the abandoned one
    write_reg(index, second_value);
    expect_reg(index, second_value, $sformatf("%s: register written after the reset", what));
    if (!core) begin
      expect_reg(REG_CFAR_SCALE + 10'(index == REG_CFAR_SCALE), other, $sformatf("%s: register kept by a ring reset", what));
    end
  endtask

  task automatic test_reset_cdc();
    int length;
    int steps;

    // Both resets together at their minimum lengths, in random traffic
    write_reg(REG_CFAR_SCALE, 16'(random_next()));
    u_ring.write_reference_data({random_next(), random_next(), random_next(), random_next()});
    wait_cycles(random_range(0, 200));
    pause_ps(random_range(40, 860));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_fall_time = $realtime;
    ring_fall_time = $realtime;
    probe_release(1'b1, 1'b1, CORE_RESET_CYCLES, RING_RESET_CYCLES, "both resets at their minimum lengths");
    check_reset_values("after both resets", 1'b1);

    // A reset in each cycle of one transfer to the core
    transfer_length(length);
    steps = int'((length + 1) * RING_PERIOD_NS / CLK_PERIOD_NS);
    for (int step = 0; step <= steps; step++) begin
      reset_in_transfer(1'b1, 1'b0, step * CLK_PERIOD_NS + random_range(0, 90) * CLK_PERIOD_NS / 100.0,
                        $sformatf("core reset %0d cycles into a transfer", step));
    end
    note($sformatf("core reset swept over %0d clk cycles of a transfer", steps + 1));
    for (int step = 0; step <= length + 1; step++) begin
      reset_in_transfer(1'b0, 1'b1, step * RING_PERIOD_NS + random_range(5, 95) * RING_PERIOD_NS / 100.0,
                        $sformatf("ring reset %0d ring cycles into a transfer", step));
      reset_in_transfer(1'b1, 1'b1, step * RING_PERIOD_NS + random_range(5, 95) * RING_PERIOD_NS / 100.0,
                        $sformatf("both resets %0d ring cycles into a transfer", step));
    end
    note($sformatf("ring reset and both resets swept over %0d ring cycles of a transfer", length + 2));
    note($sformatf("first request after a reset accepted at most %0.1f ns after it ended", slowest_release));
  endtask

  task automatic test_settings();
    srs_case c;
    settings_t first;
    settings_t second;
    int mark_base;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    logic [15:0] status;
    int shift;

    c = load_case("back_to_back");
    if (c.occasions() < 2) begin
      fail("case back_to_back needs two occasions");
    end
    first = case_settings(c, 0);
    second = case_settings(c, 1);
    second.comb = random_range(1, 3);
    if (first == second) begin
      fail("case back_to_back has the same settings twice");
    end
    load_reference(c, c.reference_set(0));
    write_settings(first);
    start_occasion(c, 0, mark_base, start_cycle);
    shift = random_range(1, BEAT_CYCLES - 1);
    shift_end(mark_base, first.symbols + 1, shift);

    // Rewrite every setting and try to arm again during the occasion
    wait (u_source.mark_total > mark_base + 1);
    write_settings(second);
    write_reg(REG_CTRL, CTRL_ARM);
    wait_status(ST_ARM_REFUSED, 1'b1, 200, "ARM while busy", status);
    if (status[ST_BUSY] !== 1'b1) begin
      fail($sformatf("ARM while busy ended the occasion, STATUS %04h", status));
    end
    finish_occasion(c, 0, first, mark_base, start_cycle, search_cycles);
    note($sformatf("first occasion ended with the stream delayed by %0d cycles", shift));

    // Arm the second occasion soon after the first, the gates having closed at a random phase
    wait_status(ST_BUSY, 1'b0, 2000, "BUSY after the report", status);
    if (status[ST_ARM_REFUSED] !== 1'b1) begin
      fail($sformatf("ARM_REFUSED cleared before the next ARM, STATUS %04h", status));
    end
    recommit_word();
    load_reference(c, c.reference_set(1));
    start_occasion(c, 1, mark_base, start_cycle);
    shift = (shift + random_range(1, BEAT_CYCLES - 2)) % BEAT_CYCLES;
    shift_end(mark_base, second.symbols + 1, shift);
    finish_occasion(c, 1, second, mark_base, start_cycle, search_cycles);
    note($sformatf("second occasion ended with the stream delayed by %0d cycles", shift));
  endtask

  // Take a guard and scale whose first run of crossing lags has three lags or more and
  // peaks at its first lag, so that the run's later lags must not replace that peak
  function automatic settings_t falling_run(input srs_case c, input settings_t s);
    int guards [$];
    int scales [$];
    int window;
    int first;
    int length;
    int pick;
    bit gap;
    longint noise;
    int cells;
    window = 2 << s.window;
    gap = c.occasion_offsets(0).gap;
    for (int guard = 0; guard < 8; guard++) begin
      for (int scale = 16; scale < 64; scale++) begin
        first = -1;
        for (int lag = 0; lag < c.profile_lags() && first < 0; lag++) begin
          if (c.crosses(0, lag, window, guard, scale, gap, noise, cells)) begin
            first = lag;
          end
        end
        if (first < 0) begin
          continue;
        end
        length = 1;
        while (first + length < c.profile_lags() && c.crosses(0, first + length, window, guard, scale, gap, noise, cells) &&
               c.value_at(0, first + length) <= c.value_at(0, first)) begin
          length++;
        end
        if (length >= 3 && (first + length == c.profile_lags() ||
                            !c.crosses(0, first + length, window, guard, scale, gap, noise, cells))) begin
          guards.push_back(guard);
          scales.push_back(scale);
        end
      end
    end
    if (guards.size() == 0) begin
      fail($sformatf("case %s has no guard and scale with a falling first run at a window of %0d", c.name, window));
    end
    pick = random_range(0, guards.size() - 1);
    s.guard = guards[pick];
    s.scale = scales[pick];
    note($sformatf("guard %0d and scale %0d give a first run that falls from its first lag (%0d settings do)",
                   s.guard, s.scale, guards.size()));
    return s;
  endfunction

  task automatic test_backpressure();
    srs_case c;
    settings_t s [3];
    int mark_base;
    longint unsigned start_cycle;
    logic [15:0] status;
    report_t got;
    longint unsigned first_cycle;

    c = load_case("short");
    load_reference(c, c.reference_set(0));

    // Three occasions with the consumer stalled: two reports held, the third dropped
    u_monitor.ready_mode = u_monitor.READY_NEVER;
    for (int i = 0; i < 3; i++) begin
      s[i] = random_cfar(case_settings(c, 0), (i == 0) ? 0 : (i == 1) ? 3 : random_range(0, 3));
      if (i == 0) begin
        s[i] = falling_run(c, s[i]);
      end
      if (i > 0 && s[i].tag == s[i - 1].tag) begin
        s[i].tag = (s[i].tag + 1) % 256;
      end
      write_settings(s[i]);
      start_occasion(c, 0, mark_base, start_cycle);
      shift_end(mark_base, s[i].symbols + 1, random_range(0, BEAT_CYCLES - 1));
      wait_status(ST_BUSY, 1'b0, occasion_cycles(s[i].symbols + 1), "BUSY while the consumer stalls", status, 500);
      if (rpt_tvalid !== 1'b1) begin
        fail("no report offered while the consumer stalls");
      end
      if (status[ST_OVERFLOW] !== (i == 2)) begin
        fail($sformatf("OVERFLOW is %b after %0d stalled reports", status[ST_OVERFLOW], i + 1));
      end
      expect_reg(REG_DROP_COUNT, (i == 2) ? 16'h0001 : 16'h0000, "DROP_COUNT");
      note($sformatf("occasion with tag %0d over, %0d reports held", s[i].tag, (i < 2) ? i + 1 : 2));
    end

    // The held reports arrive in order with their own tags and CFAR settings,
    // back to back under continuous ready
    u_monitor.reports_waiting = 2;
    u_monitor.ready_mode = u_monitor.READY_ALWAYS;
    for (int i = 0; i < 2; i++) begin
      u_monitor.wait_report(cycle + 5000, got, first_cycle, "a held report");
      check_report(got, expected_report(c, 0, s[i]), $sformatf("held report %0d", i));
    end

    // The dropped report never follows
    wait_cycles(5000);
    if (u_monitor.reports.size() != 0 || rpt_tvalid !== 1'b0) begin
      fail("a dropped report was sent");
    end
    read_status(status);
    if (status[ST_OVERFLOW] !== 1'b1) begin
      fail($sformatf("OVERFLOW not sticky, STATUS %04h", status));
    end
    expect_reg(REG_DROP_COUNT, 16'h0001, "DROP_COUNT before CLEAR_OVERFLOW");
    write_reg(REG_CTRL, CTRL_CLEAR_OVERFLOW);
    wait_status(ST_OVERFLOW, 1'b0, 200, "OVERFLOW after CLEAR_OVERFLOW", status);
    if (status[ST_BUSY] !== 1'b0) begin
      fail("CLEAR_OVERFLOW armed an occasion");
    end
    expect_reg(REG_DROP_COUNT, 16'h0000, "DROP_COUNT after CLEAR_OVERFLOW");
    expect_reg(REG_CTRL, 16'h0000, "CTRL after a write");

    // One report under a ready that toggles every cycle, one under long stalls
    u_monitor.ready_mode = u_monitor.READY_TOGGLE;
    s[0] = random_cfar(case_settings(c, 0), random_range(0, 3));
    run_report(c, s[0], "ready toggling every cycle");
    u_monitor.ready_mode = u_monitor.READY_STALLS;
    s[1] = random_cfar(case_settings(c, 0), random_range(0, 3));
    run_report(c, s[1], "long stalls");
  endtask

  // One occasion under the monitor's ready mode, its report against the model
  task automatic run_report(input srs_case c, input settings_t s, input string what);
    int mark_base;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    shift_end(mark_base, s.symbols + 1, random_range(0, BEAT_CYCLES - 1));
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    note($sformatf("report under %s equal to the model", what));
  endtask

  // ------------------------------------------------------------------
  // Held reference words

  // Repeat a request until it is accepted, counting copies and ring cycles from the first
  task automatic timed_access(input bit write, input logic [9:0] index, input logic [15:0] data, input int limit,
                              input string what, output logic [15:0] value, output int copies,
                              output int ring_cycles);
    logic [35:0] beat;
    logic [35:0] sent;
    logic [35:0] back;
    realtime first;
    realtime driven;
    beat = request(write, index, data);
    u_ring.lock();
    u_ring.post(beat);
    u_ring.take(sent, back, first);
    driven = first;
    copies = 1;
    while (back[RING_ACCEPT] !== 1'b1) begin
      if (copies >= limit) begin
        fail($sformatf("%s refused %0d times, %0d ring cycles", what, copies, int'((driven - first) / RING_PERIOD_NS)));
      end
      u_ring.post(beat);
      u_ring.take(sent, back, driven);
      copies++;
    end
    u_ring.unlock();
    value = back[15:0];
    ring_cycles = int'((driven - first) / RING_PERIOD_NS);
  endtask

  // A request that must pass a held word
  task automatic open_access(input bit write, input logic [9:0] index, input logic [15:0] data, input string what,
                             output logic [15:0] value);
    int copies;
    int ring_cycles;
    timed_access(write, index, data, OPEN_COPIES, $sformatf("%s with a word held", what), value, copies, ring_cycles);
  endtask

  task automatic open_write(input logic [9:0] index, input logic [15:0] data, input string what);
    logic [15:0] value;
    open_access(1'b1, index, data, what, value);
  endtask

  task automatic open_expect(input logic [9:0] index, input logic [15:0] expected, input string what);
    logic [15:0] value;
    open_access(1'b0, index, 16'h0000, what, value);
    if (value !== expected) begin
      fail($sformatf("%s: index %03h reads %04h, expected %04h", what, index, value, expected));
    end
  endtask

  // One request of the failing case, timed and judged only at the end, so
  // that a design that keeps the path closed still gives its figure
  task automatic open_step(input bit write, input logic [9:0] index, input logic [15:0] data, input string what,
                           output logic [15:0] value);
    int copies;
    int ring_cycles;
    timed_access(write, index, data, 1 << 20, what, value, copies, ring_cycles);
    note($sformatf("%s accepted at copy %0d, %0d ring cycles after the first", what, copies, ring_cycles));
    if (ring_cycles > slowest_open) begin
      slowest_open = ring_cycles;
      slowest_open_what = what;
      slowest_open_copies = copies;
    end
  endtask

  // Send a commit until it is accepted, each copy followed at once by a
  // STATUS read, so that one read is taken in the ring cycle after the acceptance
  task automatic commit_with_status(input int limit, input string what, output logic [15:0] status);
    logic [35:0] commit;
    logic [35:0] sent;
    logic [35:0] back;
    logic [35:0] status_back;
    realtime driven;
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    u_ring.lock();
    for (int copies = 1; ; copies++) begin
      u_ring.post(commit);
      u_ring.post(request(1'b0, REG_STATUS, 16'(random_next())));
      u_ring.take(sent, back, driven);
      u_ring.take(sent, status_back, driven);
      if (status_back[RING_ACCEPT] !== 1'b1) begin
        fail($sformatf("%s: STATUS read refused behind a commit", what));
      end
      if (back[RING_ACCEPT] === 1'b1) begin
        break;
      end
      if (copies >= limit) begin
        fail($sformatf("%s: commit refused %0d times", what, copies));
      end
    end
    u_ring.unlock();
    status = status_back[15:0];
    if (status[15:8] !== '0) begin
      fail($sformatf("STATUS %04h sets bits that the interface does not name", status));
    end
  endtask

  // Commit a word while the reference is locked. The REF_ADDR read that
  // follows lets the pending checker judge the STATUS read taken right
  // after the acceptance.
  task automatic hold_word(input int address, input logic [127:0] word, input string what);
    logic [15:0] status;
    open_write(REG_REF_ADDR, 16'(address), $sformatf("%s: REF_ADDR write", what));
    u_ring.write_reference_data(word);
    commit_with_status(OPEN_COPIES, what, status);
    open_expect(REG_REF_ADDR, 16'(address), $sformatf("%s: REF_ADDR of the held word", what));
  endtask

  // Commit a word while nothing locks the reference, and note it
  task automatic place_word(input int address, input logic [127:0] word);
    write_reg(REG_REF_ADDR, 16'(address));
    commit_reference_word(word);
    reference_shadow[address] = word;
    reference_known[address] = 1'b1;
  endtask

  // A request that waits for a held word: no copy is accepted, ID and
  // STATUS are, and another core request waits behind it
  task automatic expect_waiting(input logic [35:0] beat, input int copies, input string what);
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    u_ring.lock();
    for (int i = 0; i < copies; i++) begin
      u_ring.post(beat);
      u_ring.post(request(1'b0, (i % 2 == 0) ? REG_STATUS : REG_ID, 16'h0000));
      u_ring.post(request(1'b0, REG_TAG, 16'h0000));
      u_ring.take(sent, back, driven);
      if (back[RING_ACCEPT] === 1'b1) begin
        fail($sformatf("%s accepted while a word is held", what));
      end
      u_ring.take(sent, back, driven);
      if (back[RING_ACCEPT] !== 1'b1) begin
        fail($sformatf("%s: %s read refused while it waits", what, (i % 2 == 0) ? "STATUS" : "ID"));
      end
      if (i % 2 == 0 && back[ST_REF_PENDING] !== 1'b1) begin
        fail($sformatf("%s: STATUS %04h shows no held word while it waits", what, back[15:0]));
      end
      u_ring.take(sent, back, driven);
      if (back[RING_ACCEPT] === 1'b1) begin
        fail($sformatf("a TAG read accepted while %s waits", what));
      end
    end
    u_ring.unlock();
    note($sformatf("%s waits for the held word, and a TAG read behind it", what));
  endtask

  // Repeat a waiting request until it is accepted, with a pause between copies
  task automatic finish_waiting(input logic [35:0] beat, input int limit, input int gap_cycles, input string what);
    logic [35:0] back;
    for (int copies = 1; ; copies++) begin
      u_ring.lock();
      u_ring.exchange(beat, back);
      u_ring.unlock();
      if (back[RING_ACCEPT] === 1'b1) begin
        break;
      end
      if (copies >= limit) begin
        fail($sformatf("%s refused %0d times after the held word could be written", what, copies));
      end
      wait_cycles(gap_cycles);
    end
  endtask

  // Send traffic of every kind, a settings write opening its transfer
  // first, and assert the chosen resets while it flows
  task automatic reset_in_traffic(input bit core, input bit ring, input string what);
    logic [35:0] beats [$];
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    logic [15:0] symbols;
    symbols = 16'(random_range(0, 3));
    beats.push_back(request(1'b1, REG_SYMBOLS, symbols));
    for (int i = 0; i < 14; i++) begin
      case (random_range(0, 4))
        0: beats.push_back(request(1'b1, REG_REF_DATA0 + 10'(random_range(0, 7)), 16'(random_next())));
        1: beats.push_back(request(1'b0, REG_STATUS, 16'h0000));
        2: beats.push_back(request(1'b0, REG_ID, 16'h0000));
        3: beats.push_back(request(1'b0, REG_DROP_COUNT, 16'h0000));
        default: beats.push_back(request(1'b1, REG_SYMBOLS, symbols));
      endcase
    end
    u_ring.lock();
    foreach (beats[i]) begin
      u_ring.post(beats[i]);
    end
    transfer_reset_core = core;
    transfer_reset_ring = ring;
    transfer_reset_ps = random_range(2000, 12 * 10000);
    transfer_reset_busy = 1'b1;
    ->transfer_reset_go;
    foreach (beats[i]) begin
      u_ring.take(sent, back, driven);
    end
    wait (!transfer_reset_busy);
    u_ring.unlock();
    note($sformatf("%s asserted in ring traffic", what));
  endtask

  // Read REF_ADDR in every ring cycle across the release of a reset, the
  // first copy taken in the cycle in which the reset ends, and check each answer
  task automatic probe_address(input bit core, input bit ring, input int expected, input string what,
                               output int answer, input int other = -1);
    logic [35:0] beat;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    realtime captured;
    realtime refuse_until;
    realtime bound;
    realtime first_accept;
    bit seen_accept;
    int count;
    beat = request(1'b0, REG_REF_ADDR, 16'h0000);
    count = 60 + int'((core ? CORE_RESET_CYCLES : 0) * CLK_PERIOD_NS / RING_PERIOD_NS);
    u_ring.lock();
    for (int i = 0; i < count; i++) begin
      u_ring.post(beat);
    end
    release_resets(core, ring, core ? CORE_RESET_CYCLES : 0, ring ? RING_RESET_CYCLES : 0);
    refuse_until = (core && ring) ? ((core_rise_time > ring_rise_time) ? core_rise_time : ring_rise_time)
                 : (core ? core_rise_time : ring_rise_time);

    // The first copy after the node opens starts the transfer, a later one finishes it
    bound = ready_bound(core, ring) + 2 * (OPEN_COPIES - 1) * RING_PERIOD_NS;
    seen_accept = 1'b0;
    first_accept = 0.0;
    answer = -1;
    for (int i = 0; i < count; i++) begin
      u_ring.take(sent, back, driven);
      captured = driven + RING_PERIOD_NS;
      if (back[RING_ACCEPT] !== 1'b1) begin
        continue;
      end
      if (captured <= refuse_until) begin
        fail($sformatf("%s: REF_ADDR read taken at %0t during the reset", what, captured));
      end
      if (!seen_accept) begin
        first_accept = captured;
        answer = int'(back[15:0]);
      end
      seen_accept = 1'b1;
      if (int'(back[15:0]) != answer || (answer != expected && answer != other)) begin
        fail($sformatf("%s: REF_ADDR read taken at %0t returned %04h, expected %04h", what, captured, back[15:0],
                       16'(expected)));
      end
    end
    u_ring.unlock();
    if (!seen_accept || first_accept > bound) begin
      fail($sformatf("%s: no REF_ADDR read accepted by %0t", what, bound));
    end

    // A later copy may have opened another transfer, which its repeat closes
    expect_reg(REG_REF_ADDR, 16'(answer), what);
    note($sformatf("%s: first REF_ADDR read accepted %0.1f ns after the reset ended, address %03h", what,
                   first_accept - refuse_until, answer));
  endtask

  // Mark BIST's patterns in the reference macros as unknown
  function automatic void forget_reference();
    for (int i = 0; i < REF_WORDS; i++) begin
      reference_known[i] = 1'b0;
    end
  endfunction

  // The failing case of release 1.1: a commit one symbol into an occasion of
  // four symbols, then the next occasion's set-up
  task automatic test_commit_open();
    srs_case c;
    settings_t s;
    int mark_base;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    int address;
    logic [127:0] word;
    logic [15:0] value;
    logic [15:0] status;
    logic [15:0] tag;
    logic [15:0] symbols;

    c = load_case("workload");
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);

    // Commit a word that the occasion must not use
    wait (u_source.mark_total > mark_base + 1);
    address = random_range(0, REF_WORDS - 1);
    word = ~reference_shadow[address];
    tag = 16'(s.tag ^ random_range(1, 255));
    symbols = 16'((s.symbols + random_range(1, 3)) % 4);
    slowest_open = 0;
    open_step(1'b1, REG_REF_ADDR, 16'(address), "REF_ADDR write", value);
    for (int i = 0; i < 8; i++) begin
      open_step(1'b1, REG_REF_DATA0 + 10'(i), word[16 * i +: 16], $sformatf("REF_DATA%0d write", i), value);
    end
    open_step(1'b1, REG_REF_COMMIT, 16'h0000, "REF_COMMIT", value);
    open_step(1'b0, REG_DROP_COUNT, 16'h0000, "DROP_COUNT read", value);
    if (value !== 16'h0000) begin
      fail($sformatf("DROP_COUNT reads %04h", value));
    end
    open_step(1'b1, REG_TAG, tag, "TAG write", value);
    open_step(1'b1, REG_SYMBOLS, symbols, "SYMBOLS write", value);
    open_step(1'b1, REG_CTRL, CTRL_CLEAR_OVERFLOW, "CLEAR_OVERFLOW write", value);
    $display("FIGURE register_closed_ring_cycles %0d", slowest_open);
    if (slowest_open_copies > OPEN_COPIES) begin
      fail($sformatf("%s during an occasion accepted at copy %0d, %0d ring cycles after the first, more than %0d copies",
                     slowest_open_what, slowest_open_copies, slowest_open, OPEN_COPIES));
    end

    // The word is held until the occasion's last multiply
    read_status(status);
    if (status[ST_BUSY] !== 1'b1) begin
      fail($sformatf("occasion over before its set-up requests were judged, STATUS %04h", status));
    end
    expect_reg(REG_REF_ADDR, 16'(address), "REF_ADDR of the word held during the occasion");
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    expect_reg(REG_REF_ADDR, 16'((address + 1) % REF_WORDS), "REF_ADDR after the occasion");
    reference_shadow[address] = word;
    expect_reg(REG_TAG, tag, "TAG written during the occasion");
    expect_reg(REG_SYMBOLS, symbols, "SYMBOLS written during the occasion");
  endtask

  // The same during a BIST run, with the held word in a later occasion's reference
  task automatic test_commit_open_bist();
    srs_case c;
    longint unsigned search_cycles;
    longint unsigned start;
    int address;
    logic [127:0] word;
    logic [15:0] status;

    c = load_case("short");
    mbist_mode = 1'b1;
    write_reg(REG_CTRL, CTRL_MBIST_START);
    start = cycle;
    forget_reference();
    address = random_range(0, REF_WORDS - 1);
    word = c.reference[REF_WORDS * c.reference_set(0) + address];
    hold_word(address, word, "commit during BIST");

    // Load the next word while one is held, then read the fail bits during the run
    u_ring.write_reference_data({random_next(), random_next(), random_next(), random_next()});
    for (int i = 0; i < 4; i++) begin
      open_expect(REG_MBIST_FAIL0 + 10'(i), 16'h0000, $sformatf("MBIST_FAIL%0d read during BIST", i));
    end
    read_status(status);
    if (status[ST_MBIST_DONE] !== 1'b0) begin
      fail($sformatf("BIST run over %0d cycles after its start, before the fail bits were read", cycle - start));
    end
    note($sformatf("fail bits read %0d cycles into the BIST run, with a word held", cycle - start));

    // The word stays held until mbist_mode falls
    wait_status(ST_MBIST_DONE, 1'b1, MBIST_LIMIT_CYCLES + 100, "BIST with a word held", status);
    for (int i = 0; i < 4; i++) begin
      expect_reg(REG_MBIST_FAIL0 + 10'(i), 16'h0000, "fail bits of a BIST run with a word held");
    end
    expect_reg(REG_REF_ADDR, 16'(address), "REF_ADDR after the BIST run, mbist_mode high");
    mbist_mode = 1'b0;
    wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after mbist_mode falls", status);
    expect_reg(REG_REF_ADDR, 16'((address + 1) % REF_WORDS), "REF_ADDR after mbist_mode falls");

    // The rest of the reference, then an occasion that needs the held word
    reference_shadow[address] = word;
    reference_known[address] = 1'b1;
    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);
  endtask

  // Every other kind of request passes a held word. A further commit and a
  // REF_ADDR write wait for it and land in the order sent.
  task automatic test_held_requests();
    srs_case c;
    settings_t s;
    settings_t next;
    int mark_base;
    int search_mark;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    longint unsigned accepted_cycle;
    longint unsigned earliest;
    int address;
    int base;
    int jump;
    logic [15:0] status;
    logic done_before;
    logic [35:0] commit;
    logic [127:0] word;

    c = load_case("short");
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait (u_source.mark_total > mark_base + 1);

    // Hold a word that the reference already has, so that the report stays the model's
    address = random_range(0, REF_WORDS - 3);
    hold_word(address, reference_shadow[address], "commit during an occasion");

    // Ring registers
    open_expect(REG_ID, ID_VALUE, "ID");
    read_status(status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_REF_PENDING] !== 1'b1) begin
      fail($sformatf("STATUS %04h with an occasion running and a word held", status));
    end
    word = {random_next(), random_next(), random_next(), random_next()};
    u_ring.write_reference_data(word);
    for (int i = 0; i < 8; i++) begin
      open_expect(REG_REF_DATA0 + 10'(i), word[16 * i +: 16], "REF_DATA loaded with a word held");
    end

    // Settings for the next occasion, written and read back
    next = random_cfar(s, random_range(0, 3));
    next.symbols = random_range(0, 3);
    next.power_shift = random_range(0, 63);
    open_write(REG_SYMBOLS, 16'(next.symbols), "SYMBOLS write");
    open_write(REG_CFAR_WINDOW, 16'(next.window), "CFAR_WINDOW write");
    open_write(REG_CFAR_GUARD, 16'(next.guard), "CFAR_GUARD write");
    open_write(REG_CFAR_SCALE, 16'(next.scale), "CFAR_SCALE write");
    open_write(REG_POWER_SHIFT, 16'(next.power_shift), "POWER_SHIFT write");
    open_write(REG_TAG, 16'(next.tag), "TAG write");
    open_write(REG_COMB, 16'(next.comb), "COMB write");
    open_expect(REG_SYMBOLS, 16'(next.symbols), "SYMBOLS read");
    open_expect(REG_CFAR_WINDOW, 16'(next.window), "CFAR_WINDOW read");
    open_expect(REG_CFAR_GUARD, 16'(next.guard), "CFAR_GUARD read");
    open_expect(REG_CFAR_SCALE, 16'(next.scale), "CFAR_SCALE read");
    open_expect(REG_POWER_SHIFT, 16'(next.power_shift), "POWER_SHIFT read");
    open_expect(REG_TAG, 16'(next.tag), "TAG read");
    open_expect(REG_COMB, 16'(next.comb), "COMB read");

    // Read-only and unlisted indices
    open_expect(REG_DROP_COUNT, 16'h0000, "DROP_COUNT read");
    for (int i = 0; i < 4; i++) begin
      open_expect(REG_MBIST_FAIL0 + 10'(i), 16'h0000, $sformatf("MBIST_FAIL%0d read", i));
    end
    open_expect(REG_CTRL, 16'h0000, "CTRL read");
    open_write(10'h3FF, 16'hFFFF, "write of an unlisted index");
    open_expect(10'h3FF, 16'h0000, "read of an unlisted index");

    // Each CTRL bit: ARM refused while busy, MBIST_START ignored with mbist_mode low
    read_status(status);
    done_before = status[ST_MBIST_DONE];
    open_write(REG_CTRL, CTRL_ARM, "ARM");
    wait_status(ST_ARM_REFUSED, 1'b1, 200, "ARM during an occasion with a word held", status);
    open_write(REG_CTRL, CTRL_MBIST_START, "MBIST_START");
    open_write(REG_CTRL, CTRL_CLEAR_OVERFLOW, "CLEAR_OVERFLOW");
    open_write(REG_CTRL, 16'h0000, "CTRL of zero");
    wait_cycles(200);
    read_status(status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_MBIST_DONE] !== done_before || status[ST_REF_PENDING] !== 1'b1) begin
      fail($sformatf("CTRL writes with a word held changed STATUS to %04h", status));
    end
    open_expect(REG_REF_ADDR, 16'(address), "REF_ADDR after every other request");

    // A second commit waits for the occasion's last multiply
    u_ring.write_reference_data(reference_shadow[address + 1]);
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    expect_waiting(commit, 8, "a second commit");
    finish_waiting(commit, 4000, 100, "a second commit");
    accepted_cycle = cycle;
    search_mark = mark_base + s.symbols + 1 + BLOCKS;
    if (u_source.mark_cycle.size() <= search_mark) begin
      fail("second commit accepted before the last search started");
    end
    earliest = u_source.mark_cycle[search_mark] + (BLOCKS - 1) * BLOCK_CYCLES + REF_LEAD + FFT_POINTS / BFLY_UNITS - 16;
    if (accepted_cycle < earliest) begin
      fail("second commit carried out before the occasion's last multiply");
    end
    note($sformatf("second commit accepted %0d cycles after the mark that starts the last search",
                   accepted_cycle - u_source.mark_cycle[search_mark]));
    expect_reg(REG_REF_ADDR, 16'(address + 2), "REF_ADDR after both words");
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    read_status(status);
    if (status[ST_ARM_REFUSED] !== 1'b1) begin
      fail($sformatf("ARM_REFUSED lost, STATUS %04h", status));
    end

    // Put other words where the next part writes the reference's own
    base = random_range(0, REF_WORDS - 3);
    jump = (base + 3 + random_range(0, REF_WORDS - 4)) % REF_WORDS;
    for (int i = 0; i < 3; i++) begin
      place_word(base + i, ~c.reference[REF_WORDS * c.reference_set(0) + base + i]);
    end
    place_word(jump, ~c.reference[REF_WORDS * c.reference_set(0) + jump]);

    // A second commit in BIST mode waits, then lands after the held word
    mbist_mode = 1'b1;
    hold_word(base, c.reference[REF_WORDS * c.reference_set(0) + base], "commit in BIST mode");
    u_ring.write_reference_data(c.reference[REF_WORDS * c.reference_set(0) + base + 1]);
    expect_waiting(commit, 4, "a second commit in BIST mode");
    mbist_mode = 1'b0;
    finish_waiting(commit, OPEN_COPIES, 0, "a second commit after mbist_mode fell");
    expect_reg(REG_REF_ADDR, 16'(base + 2), "REF_ADDR after two commits in BIST mode");

    // A REF_ADDR write waits too, and must not move the held word
    mbist_mode = 1'b1;
    hold_word(base + 2, c.reference[REF_WORDS * c.reference_set(0) + base + 2], "third commit in BIST mode");
    expect_waiting(request(1'b1, REG_REF_ADDR, 16'(jump)), 4, "a REF_ADDR write");
    mbist_mode = 1'b0;
    finish_waiting(request(1'b1, REG_REF_ADDR, 16'(jump)), OPEN_COPIES, 0, "a REF_ADDR write after mbist_mode fell");
    expect_reg(REG_REF_ADDR, 16'(jump), "REF_ADDR written behind a held word");
    commit_reference_word(c.reference[REF_WORDS * c.reference_set(0) + jump]);
    expect_reg(REG_REF_ADDR, 16'((jump + 1) % REF_WORDS), "REF_ADDR after the last commit");
    for (int i = 0; i < 3; i++) begin
      reference_shadow[base + i] = c.reference[REF_WORDS * c.reference_set(0) + base + i];
    end
    reference_shadow[jump] = c.reference[REF_WORDS * c.reference_set(0) + jump];

    // The next occasion needs each of those words at its own address
    run_occasion(c, 0, search_cycles);
  endtask

  // Each reset alone keeps a held word, in mid-traffic, and both together drop it
  task automatic test_held_resets();
    srs_case c;
    settings_t s;
    int mark_base;
    longint unsigned start_cycle;
    longint unsigned search_cycles;
    int base;
    int answer;
    int address [5];
    logic [127:0] word [5];
    logic [15:0] status;
    logic [35:0] commit;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    bit core;
    bit accepted;
    int unaccepted;
    int resend_address;
    logic [127:0] resend_word;
    string what;

    c = load_case("short");
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    base = random_range(0, REF_WORDS - 10 - 4 * RESEND_STEPS);
    for (int i = 0; i < 5; i++) begin
      address[i] = base + 2 * i;
      word[i] = c.reference[REF_WORDS * c.reference_set(0) + address[i]];
    end

    // Ring reset alone during an occasion: the core goes on and writes the word at its end
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait (u_source.mark_total > mark_base + 1);
    hold_word(address[0], word[0], "commit before a ring reset during an occasion");
    reset_in_traffic(1'b0, 1'b1, "ring reset during an occasion");
    probe_address(1'b0, 1'b1, address[0], "ring reset during an occasion", answer);
    for (int i = 0; i < 8; i++) begin
      expect_reg(REG_REF_DATA0 + 10'(i), 16'h0000, "REF_DATA after a ring reset with a word held");
    end
    read_status(status);
    if (status[ST_BUSY] !== 1'b1 || status[ST_REF_PENDING] !== 1'b1) begin
      fail($sformatf("STATUS %04h after a ring reset during an occasion with a word held", status));
    end
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
    expect_reg(REG_REF_ADDR, 16'(address[0] + 1), "REF_ADDR after the occasion");

    // Other words where the later held words go
    for (int i = 1; i < 4; i++) begin
      place_word(address[i], ~word[i]);
    end

    // Ring reset alone in BIST mode
    mbist_mode = 1'b1;
    hold_word(address[1], word[1], "commit before a ring reset in BIST mode");
    reset_in_traffic(1'b0, 1'b1, "ring reset in BIST mode");
    probe_address(1'b0, 1'b1, address[1], "ring reset in BIST mode", answer);
    mbist_mode = 1'b0;
    wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after mbist_mode falls", status);
    expect_reg(REG_REF_ADDR, 16'(address[1] + 1), "REF_ADDR after mbist_mode falls");

    // Core reset alone in BIST mode: the word and its address survive it
    mbist_mode = 1'b1;
    hold_word(address[2], word[2], "commit before a core reset in BIST mode");
    reset_in_traffic(1'b1, 1'b0, "core reset in BIST mode");
    probe_address(1'b1, 1'b0, address[2], "core reset in BIST mode", answer);
    read_status(status);
    if (status !== 16'h0001 << ST_REF_PENDING) begin
      fail($sformatf("STATUS %04h after a core reset in BIST mode with a word held", status));
    end
    expect_reg(REG_SYMBOLS, 16'h0000, "SYMBOLS after a core reset with a word held");
    expect_reg(REG_CFAR_SCALE, 16'h0080, "CFAR_SCALE after a core reset with a word held");
    mbist_mode = 1'b0;
    wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after mbist_mode falls", status);
    expect_reg(REG_REF_ADDR, 16'(address[2] + 1), "REF_ADDR after mbist_mode falls");

    // Core reset alone during an occasion, which ends the lock with the occasion
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    wait (u_source.mark_total > mark_base + 1);
    hold_word(address[3], word[3], "commit before a core reset during an occasion");
    reset_in_traffic(1'b1, 1'b0, "core reset during an occasion");
    probe_address(1'b1, 1'b0, address[3] + 1, "core reset during an occasion", answer);
    read_status(status);
    if (status !== 16'h0000) begin
      fail($sformatf("STATUS %04h after a core reset during an occasion with a word held", status));
    end

    // Both resets together drop a held word, which must never land
    mbist_mode = 1'b1;
    hold_word(address[4], ~word[4], "commit before both resets");
    reset_in_traffic(1'b1, 1'b1, "both resets");
    probe_address(1'b1, 1'b1, 0, "both resets", answer);
    check_reset_values("after both resets with a word held", 1'b1);
    mbist_mode = 1'b0;
    wait_cycles(500);
    expect_reg(REG_REF_ADDR, 16'h0000, "REF_ADDR after a dropped word");

    for (int i = 0; i < 4; i++) begin
      reference_shadow[address[i]] = word[i];
    end

    // A reset in each ring cycle of a locked commit's transfer, alone of
    // each kind. Where the core carried the commit out before the reset, the
    // word is held although the ring never accepted the commit. The word is
    // then sent again REF_ADDR first, and that write waits for the held word,
    // so that the word lands at its own address and never at the next.
    unaccepted = 0;
    for (int step = 0; step < 2 * RESEND_STEPS; step++) begin
      core = step % 2 == 1;
      resend_address = base + 10 + 2 * step;
      resend_word = c.reference[REF_WORDS * c.reference_set(0) + resend_address];
      place_word(resend_address, ~resend_word);
      write_reg(REG_REF_ADDR, 16'(resend_address));
      u_ring.write_reference_data(resend_word);
      mbist_mode = 1'b1;

      // Send the commit one copy at a time until it is accepted or the reset falls
      @(negedge ring_clk);
      u_ring.lock();
      u_ring.post(commit);
      @(posedge ring_clk);
      transfer_reset_core = core;
      transfer_reset_ring = !core;
      transfer_reset_ps = int'(((1 + step / 2) * RING_PERIOD_NS + random_range(5, 95) * RING_PERIOD_NS / 100.0) * 1000.0);
      transfer_reset_busy = 1'b1;
      ->transfer_reset_go;
      accepted = 1'b0;
      forever begin
        u_ring.take(sent, back, driven);
        accepted = back[RING_ACCEPT] === 1'b1;
        if (accepted || !transfer_reset_busy) begin
          break;
        end
        u_ring.post(commit);
      end
      wait (!transfer_reset_busy);
      u_ring.unlock();
      what = $sformatf("%s reset %0d ring cycles into a locked commit", core ? "core" : "ring", step / 2);
      probe_address(core, !core, resend_address, what, answer, core ? 0 : -1);
      read_status(status);

      // Send the word again unless the commit was accepted
      if (!accepted) begin
        if (status[ST_REF_PENDING] === 1'b1) begin
          unaccepted++;
          expect_waiting(request(1'b1, REG_REF_ADDR, 16'(resend_address)), 2, "a REF_ADDR write sent again");
          mbist_mode = 1'b0;
          finish_waiting(request(1'b1, REG_REF_ADDR, 16'(resend_address)), OPEN_COPIES, 0, "a REF_ADDR write sent again");
        end else begin
          write_reg(REG_REF_ADDR, 16'(resend_address));
        end
        commit_reference_word(resend_word);
      end
      mbist_mode = 1'b0;
      wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after the word was sent again", status);
      expect_reg(REG_REF_ADDR, 16'(resend_address + 1), $sformatf("%s: REF_ADDR after the word", what));
      reference_shadow[resend_address] = resend_word;
    end
    note($sformatf("resets met a locked commit in %0d ring cycles, %0d carried out and not accepted", 2 * RESEND_STEPS,
                   unaccepted));
    if (unaccepted == 0) begin
      fail("no reset fell between the core's carrying out of a commit and the ring's acceptance");
    end

    // Every held word in place, the dropped one nowhere
    load_reference(c, c.reference_set(0));
    run_occasion(c, 0, search_cycles);
  endtask

  // A commit in the cycle that the lock ends, and a core reset in the cycle
  // that a held word is written
  task automatic test_lock_end();
    srs_case c;
    longint unsigned search_cycles;
    logic [35:0] commit;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    logic [15:0] status;
    int base;
    int address;
    int answer;
    int offset;
    int held_through;
    logic [127:0] word;

    c = load_case("short");
    load_reference(c, c.reference_set(0));
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    base = random_range(0, REF_WORDS - 2 * (FALL_STEPS + RESET_STEPS));

    // mbist_mode falls from two clk cycles before the request reaches the core
    // to ten after, in half cycles. The node takes the first copy one ring
    // cycle after it is driven and raises the request one cycle later.
    for (int step = 0; step < FALL_STEPS; step++) begin
      address = base + 2 * step;
      word = c.reference[REF_WORDS * c.reference_set(0) + address];
      place_word(address, ~word);
      write_reg(REG_REF_ADDR, 16'(address));
      u_ring.write_reference_data(word);
      mbist_mode = 1'b1;
      u_ring.lock();
      u_ring.post(commit);
      @(posedge ring_clk);
      pause_ps(int'(2 * RING_PERIOD_NS * 1000.0) - 2 * 904 + step * 452);
      mbist_mode = 1'b0;
      u_ring.take(sent, back, driven);
      u_ring.unlock();
      if (back[RING_ACCEPT] === 1'b1) begin
        fail("the first request of a commit was accepted");
      end
      finish_waiting(commit, OPEN_COPIES, 0, $sformatf("commit with mbist_mode falling %0d ps after its copy", step * 452));
      wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after a commit at the lock's end", status);
      expect_reg(REG_REF_ADDR, 16'(address + 1), "REF_ADDR after a commit at the lock's end");
      reference_shadow[address] = word;
    end
    note($sformatf("mbist_mode fell across a commit at %0d phases", FALL_STEPS));

    // A core reset that falls from two clk cycles after the lock's end to
    // four and a half before it, in half cycles. The reset reaches the
    // registers three edges after rst_n falls, so the sweep meets the word's
    // write pulse and write. A word written before the reset leaves REF_ADDR
    // cleared by it, and one held through it is written after it.
    held_through = 0;
    for (int step = 0; step < RESET_STEPS; step++) begin
      address = base + 2 * (FALL_STEPS + step);
      word = c.reference[REF_WORDS * c.reference_set(0) + address];
      place_word(address, ~word);
      mbist_mode = 1'b1;
      hold_word(address, word, "commit before a core reset at the lock's end");
      @(posedge clk);
      pause_ps(200);
      offset = (step - 4) * 452;
      if (offset < 0) begin
        mbist_mode = 1'b0;
        pause_ps(-offset);
        rst_n = 1'b0;
      end else begin
        rst_n = 1'b0;
        pause_ps(offset);
        mbist_mode = 1'b0;
      end
      core_fall_time = $realtime;
      probe_address(1'b1, 1'b0, address + 1, (offset < 0) ? $sformatf("core reset %0d ps after the lock ended", -offset)
                                                          : $sformatf("lock ended %0d ps after a core reset", offset),
                    answer, 0);
      held_through += answer != 0;
      reference_shadow[address] = word;
    end
    note($sformatf("a core reset met the write of a held word at %0d phases, %0d held it through the reset",
                   RESET_STEPS, held_through));
    if (held_through == 0 || held_through == RESET_STEPS) begin
      fail("the core reset sweep missed the write of the held word");
    end

    // Each word once and at its own address
    run_occasion(c, 0, search_cycles);
  endtask

  // Both resets, the ring reset falling in the last cycles of a core reset,
  // with a word held. The resets overlap at the block's registers for a
  // cycle or more, or not at all, and the word must then be dropped with
  // REF_ADDR cleared, or kept with its address. An overlap of exactly one
  // cycle is the case to catch, so the steps are much finer than a clk cycle.
  task automatic test_reset_overlap();
    int address;
    int offset;
    int dropped;
    logic [15:0] status;
    logic [15:0] value;

    address = random_range(1, REF_WORDS - 2);
    dropped = 0;
    for (int step = 0; step < OVERLAP_STEPS; step++) begin
      mbist_mode = 1'b1;
      hold_word(address, {random_next(), random_next(), random_next(), random_next()}, "commit before both resets");
      @(posedge clk);
      pause_ps(200);
      rst_n = 1'b0;
      core_fall_time = $realtime;
      wait_cycles(CORE_RESET_CYCLES + 20);

      // rst_n rises from 12 ns to 20 ns after the ring reset falls, in steps of 100 ps
      @(posedge ring_clk);
      pause_ps(3000);
      offset = 12000 + 100 * step;
      ring_rst_n = 1'b0;
      pause_ps(offset);
      rst_n = 1'b1;
      repeat (RING_RESET_CYCLES + 2) begin
        @(posedge ring_clk);
      end
      pause_ps(3000);
      ring_rst_n = 1'b1;
      wait_cycles(100);

      read_reg(REG_REF_ADDR, value);
      read_status(status);
      if (status[ST_REF_PENDING] === 1'b1 && value === 16'(address)) begin
        mbist_mode = 1'b0;
        wait_status(ST_REF_PENDING, 1'b0, 200, "REF_PENDING after mbist_mode falls", status);
        expect_reg(REG_REF_ADDR, 16'(address + 1), "REF_ADDR after a word kept through both resets");
      end else if (status[ST_REF_PENDING] === 1'b0 && value === 16'h0000) begin
        dropped++;
        mbist_mode = 1'b0;
        wait_cycles(200);
        expect_reg(REG_REF_ADDR, 16'h0000, "REF_ADDR after a word dropped by both resets");
      end else begin
        fail($sformatf("rst_n rising %0d ps after ring_rst_n fell: STATUS %04h and REF_ADDR %03h, where a dropped word leaves REF_ADDR at zero",
                       offset, status, value));
      end
    end
    note($sformatf("both resets dropped the held word in %0d of %0d phases", dropped, OVERLAP_STEPS));
    if (dropped == 0 || dropped == OVERLAP_STEPS) begin
      fail("the sweep missed the overlap of the two resets");
    end
  endtask

  // ------------------------------------------------------------------
  // Revision and held reports

  // Read STATUS on every ring edge for a number of edges, or until a read
  // shows BUSY low and then for some edges more
  task automatic watch_status(input int edges, input int after_idle, output realtime times [$],
                              output logic [15:0] values [$]);
    logic [35:0] beat;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    int outstanding;
    int left;
    times.delete();
    values.delete();
    beat = request(1'b0, REG_STATUS, 16'h0000);
    left = edges;
    u_ring.lock();

    // Keep four reads on their way, so that one is driven on every edge
    for (outstanding = 0; outstanding < 4; outstanding++) begin
      u_ring.post(beat);
    end
    while (outstanding > 0) begin
      u_ring.take(sent, back, driven);
      outstanding--;
      if (back[RING_ACCEPT] !== 1'b1) begin
        fail($sformatf("STATUS read driven at %0t refused", driven));
      end
      if (back[15:8] !== '0) begin
        fail($sformatf("STATUS %04h sets bits that the interface does not name", back[15:0]));
      end
      times.push_back(driven);
      values.push_back(back[15:0]);
      if (after_idle >= 0 && back[ST_BUSY] === 1'b0 && left > after_idle) begin
        left = after_idle;
      end
      left--;
      if (left > outstanding) begin
        u_ring.post(beat);
        outstanding++;
      end
    end
    u_ring.unlock();
  endtask

  // Watch an occasion with the consumer stalled until its report is queued.
  // Where its report is the first held, return the first read driven once
  // REPORT_HELD must show.
  task automatic watch_stalled(input settings_t s, input bit rising, input string what, output realtime times [$],
                               output logic [15:0] values [$], output int first_bound);
    realtime bound;
    watch_status(int'(occasion_cycles(s.symbols + 1) * CLK_PERIOD_NS / RING_PERIOD_NS), 60, times, values);
    if (values[values.size() - 1][ST_BUSY] !== 1'b0) begin
      fail($sformatf("%s: BUSY still set at the end of the occasion", what));
    end
    if (!span_open) begin
      fail($sformatf("%s: no report offered while the consumer stalls", what));
    end
    first_bound = -1;
    if (!rising) begin
      return;
    end
    bound = span_start[span_start.size() - 1] + 2 * RING_PERIOD_NS;
    foreach (times[i]) begin
      if (first_bound < 0 && times[i] >= bound) begin
        first_bound = i;
      end
    end
    if (first_bound < 0 || times[first_bound] >= bound + RING_PERIOD_NS) begin
      fail($sformatf("%s: no STATUS read driven in the ring cycle from %0t, when REPORT_HELD must show", what, bound));
    end
  endtask

  // Let the consumer take a number of reports while STATUS is read on every
  // ring edge, and return the reads and the edge that took the last beat
  task automatic take_reports(input int reports, output realtime times [$], output logic [15:0] values [$],
                              output realtime taken);
    logic [35:0] beat;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    times.delete();
    values.delete();
    beat = request(1'b0, REG_STATUS, 16'h0000);
    u_ring.lock();
    for (int i = 0; i < 48; i++) begin
      u_ring.post(beat);
    end
    repeat (8) begin
      @(posedge ring_clk);
    end
    @(posedge clk);
    u_monitor.ready_beats = 3 * reports;
    u_monitor.ready_mode = u_monitor.READY_BEATS;
    for (int i = 0; i < 48; i++) begin
      u_ring.take(sent, back, driven);
      if (back[RING_ACCEPT] !== 1'b1 || back[15:8] !== '0) begin
        fail($sformatf("STATUS read driven at %0t returned %09h", driven, back));
      end
      times.push_back(driven);
      values.push_back(back[15:0]);
    end
    u_ring.unlock();
    if (u_monitor.ready_beats != 0) begin
      fail($sformatf("%0d report beats not taken while the consumer was ready", u_monitor.ready_beats));
    end
    u_monitor.ready_mode = u_monitor.READY_NEVER;
    taken = last_take_time;
  endtask

  // Read STATUS in every ring cycle across the release of a reset, and
  // judge REPORT_HELD in each accepted read, the first taken in the first
  // ring cycle in which the node accepts requests
  task automatic probe_held(input bit core, input bit ring, input bit expected, input string what);
    logic [35:0] beat;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    realtime captured;
    realtime refuse_until;
    realtime bound;
    realtime first_accept;
    bit seen_accept;
    int count;
    string which;
    beat = request(1'b0, REG_STATUS, 16'h0000);
    count = 40 + int'((core ? CORE_RESET_CYCLES : 0) * CLK_PERIOD_NS / RING_PERIOD_NS);
    u_ring.lock();
    for (int i = 0; i < count; i++) begin
      u_ring.post(beat);
    end
    release_resets(core, ring, core ? CORE_RESET_CYCLES : 0, ring ? RING_RESET_CYCLES : 0);
    refuse_until = (core && ring) ? ((core_rise_time > ring_rise_time) ? core_rise_time : ring_rise_time)
                 : (core ? core_rise_time : ring_rise_time);
    bound = ready_bound(core, ring);
    seen_accept = 1'b0;
    first_accept = 0.0;
    for (int i = 0; i < count; i++) begin
      u_ring.take(sent, back, driven);
      captured = driven + RING_PERIOD_NS;
      if (back[RING_ACCEPT] !== 1'b1) begin
        if (seen_accept) begin
          fail($sformatf("%s: STATUS read taken at %0t refused after one was accepted", what, captured));
        end
        continue;
      end
      if (captured <= refuse_until) begin
        fail($sformatf("%s: STATUS read taken at %0t during the reset", what, captured));
      end
      which = seen_accept ? "a later read" : "the first accepted";
      if (back[ST_REPORT_HELD] !== expected || back[0] !== 1'b0 || back[15:8] !== '0) begin
        fail($sformatf("%s: STATUS read taken at %0t, %s after the reset, reads %04h, REPORT_HELD %b where %b is expected",
                       what, captured, which, back[15:0],
                       back[ST_REPORT_HELD], expected));
      end
      if (!seen_accept) begin
        first_accept = captured;
      end
      seen_accept = 1'b1;
    end
    u_ring.unlock();
    if (!seen_accept || first_accept > bound) begin
      fail($sformatf("%s: no STATUS read accepted by %0t", what, bound));
    end
    note($sformatf("%s: first STATUS read accepted %0.1f ns after the reset ended, REPORT_HELD %b", what,
                   first_accept - refuse_until, expected));
  endtask

  task automatic test_revision();
    logic [35:0] beat;
    logic [35:0] open;
    logic [35:0] sent;
    logic [35:0] back;
    realtime driven;
    logic [15:0] tag;
    bit accepted;
    string kind;

    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION");

    // Both reads and writes are carried out at the first copy, and a write changes nothing
    u_ring.lock();
    u_ring.post(request(1'b1, REG_REVISION, ~REVISION_VALUE));
    u_ring.post(request(1'b0, REG_REVISION, 16'(random_next())));
    u_ring.post(request(1'b1, REG_REVISION, 16'(random_next())));
    u_ring.post(request(1'b0, REG_REVISION, 16'h0000));
    for (int i = 0; i < 4; i++) begin
      u_ring.take(sent, back, driven);
      kind = sent[RING_WRITE] ? "write" : "read";
      if (back[RING_ACCEPT] !== 1'b1) begin
        fail($sformatf("REVISION %s refused at its first copy with no transfer open", kind));
      end
      if (!sent[RING_WRITE] && back[15:0] !== REVISION_VALUE) begin
        fail($sformatf("REVISION read after a write returns %04h, expected %04h", back[15:0], REVISION_VALUE));
      end
    end
    u_ring.unlock();

    // An open core transfer holds REVISION back, while ID and STATUS reads pass
    tag = 16'(random_range(0, 255));
    write_reg(REG_TAG, tag);
    open = request(1'b0, REG_TAG, 16'h0000);
    u_ring.lock();
    u_ring.post(open);
    u_ring.post(request(1'b0, REG_REVISION, 16'h0000));
    u_ring.post(request(1'b1, REG_REVISION, 16'h0005));
    u_ring.post(request(1'b0, REG_ID, 16'h0000));
    u_ring.post(request(1'b0, REG_STATUS, 16'h0000));
    u_ring.take(sent, back, driven);
    if (back[RING_ACCEPT] === 1'b1) begin
      fail("the first request of a TAG read was accepted");
    end
    for (int i = 0; i < 2; i++) begin
      u_ring.take(sent, back, driven);
      kind = sent[RING_WRITE] ? "write" : "read";
      if (back[RING_ACCEPT] === 1'b1) begin
        fail($sformatf("REVISION %s accepted while a core transfer is open", kind));
      end
    end
    for (int i = 0; i < 2; i++) begin
      u_ring.take(sent, back, driven);
      kind = (i == 0) ? "ID" : "STATUS";
      if (back[RING_ACCEPT] !== 1'b1) begin
        fail($sformatf("%s read refused while a core transfer is open", kind));
      end
    end

    // Close the transfer, after which REVISION is carried out at once again
    accepted = 1'b0;
    for (int copies = 0; copies < OPEN_COPIES && !accepted; copies++) begin
      u_ring.exchange(open, back);
      accepted = back[RING_ACCEPT] === 1'b1;
    end
    if (!accepted || back[15:0] !== tag) begin
      fail($sformatf("TAG read behind REVISION requests accepted %b with %04h, expected %04h", accepted, back[15:0], tag));
    end
    u_ring.exchange(request(1'b0, REG_REVISION, 16'h0000), back);
    u_ring.unlock();
    if (back[RING_ACCEPT] !== 1'b1 || back[15:0] !== REVISION_VALUE) begin
      fail($sformatf("REVISION read after the transfer closed left as %09h", back));
    end
    note("REVISION reads 0001 at its first copy, ignores writes, and waits behind an open transfer");
  endtask

  // REPORT_HELD under a stalled consumer with one report held, with two and
  // through a third that is dropped, then as the consumer takes them
  task automatic test_report_held();
    srs_case c;
    settings_t s [3];
    int mark_base;
    int first;
    longint unsigned start_cycle;
    longint unsigned first_cycle;
    realtime times [$];
    logic [15:0] values [$];
    realtime taken;
    realtime bound;
    logic [15:0] status;
    report_t got;

    c = load_case("short");
    load_reference(c, c.reference_set(0));
    read_status(status);
    if (status[ST_REPORT_HELD] !== 1'b0) begin
      fail($sformatf("STATUS %04h with no report held", status));
    end

    u_monitor.ready_mode = u_monitor.READY_NEVER;
    for (int i = 0; i < 3; i++) begin
      s[i] = random_cfar(case_settings(c, 0), random_range(0, 3));
      if (i > 0 && s[i].tag == s[i - 1].tag) begin
        s[i].tag = (s[i].tag + 1) % 256;
      end
      write_settings(s[i]);
      start_occasion(c, 0, mark_base, start_cycle);
      watch_stalled(s[i], i == 0, $sformatf("occasion %0d with the consumer stalled", i), times, values, first);

      // Nothing is held before the first report is queued. BUSY and
      // REPORT_HELD may resolve a ring cycle apart, so judge only reads
      // followed by another that still shows BUSY.
      for (int k = 0; k + 1 < values.size(); k++) begin
        if (i == 0 && values[k + 1][ST_BUSY] === 1'b1 && values[k][ST_REPORT_HELD] !== 1'b0) begin
          fail($sformatf("REPORT_HELD set in the STATUS read driven at %0t, before the first report was queued",
                         times[k]));
        end
        if (i > 0 && values[k][ST_REPORT_HELD] !== 1'b1) begin
          fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t with %0d reports held", times[k], i));
        end
      end
      if (i == 0) begin
        for (int k = first; k < values.size(); k++) begin
          if (values[k][ST_REPORT_HELD] !== 1'b1) begin
            fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t, one clk and two ring_clk cycles after rpt_tvalid rose at %0t",
                           times[k], span_start[span_start.size() - 1] - CLK_PERIOD_NS));
          end
        end
        for (int k = first; k > 0 && values[k - 1][ST_REPORT_HELD] === 1'b1; k--) begin
          first = k - 1;
        end
        note($sformatf("REPORT_HELD first read high in the read driven %0.1f ns after rpt_tvalid rose",
                       times[first] - span_start[span_start.size() - 1] + CLK_PERIOD_NS));
      end
      status = values[values.size() - 1];
      if (status[ST_OVERFLOW] !== (i == 2) || status[ST_REPORT_HELD] !== 1'b1) begin
        fail($sformatf("STATUS %04h after %0d stalled reports", status, i + 1));
      end
      expect_reg(REG_DROP_COUNT, (i == 2) ? 16'h0001 : 16'h0000, "DROP_COUNT");
      note($sformatf("occasion with tag %0d over, %0d reports held, REPORT_HELD set", s[i].tag, (i < 2) ? i + 1 : 2));
    end

    // The consumer takes one report, and the other stays held
    take_reports(1, times, values, taken);
    foreach (values[k]) begin
      if (values[k][ST_REPORT_HELD] !== 1'b1) begin
        fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t with one report still held", times[k]));
      end
    end
    u_monitor.wait_report(cycle + 10, got, first_cycle, "the first held report");
    check_report(got, expected_report(c, 0, s[0]), "held report 0");
    wait_cycles(random_range(100, 2000));

    // Then the last, after which REPORT_HELD falls within the bound
    take_reports(1, times, values, taken);
    bound = taken + 2 * CLK_PERIOD_NS + 2 * RING_PERIOD_NS;
    first = -1;
    foreach (times[k]) begin
      if (times[k] >= bound && values[k][ST_REPORT_HELD] !== 1'b0) begin
        fail($sformatf("REPORT_HELD set in the STATUS read driven at %0t, two clk and two ring_clk cycles after the last beat was taken at %0t",
                       times[k], taken));
      end
      if (first < 0 && values[k][ST_REPORT_HELD] === 1'b0) begin
        first = k;
      end
    end
    if (times[times.size() - 1] < bound + RING_PERIOD_NS || first < 0) begin
      fail("REPORT_HELD not read after the last beat was taken");
    end
    note($sformatf("REPORT_HELD first read low in the read driven %0.1f ns after the last beat was taken",
                   times[first] - taken));
    u_monitor.wait_report(cycle + 10, got, first_cycle, "the second held report");
    check_report(got, expected_report(c, 0, s[1]), "held report 1");

    // The dropped report never follows
    u_monitor.ready_mode = u_monitor.READY_ALWAYS;
    wait_cycles(2000);
    if (u_monitor.reports.size() != 0 || rpt_tvalid !== 1'b0) begin
      fail("a dropped report was sent");
    end
    write_reg(REG_CTRL, CTRL_CLEAR_OVERFLOW);
    wait_status(ST_OVERFLOW, 1'b0, 200, "OVERFLOW after CLEAR_OVERFLOW", status);
    if (status[ST_REPORT_HELD] !== 1'b0) begin
      fail($sformatf("STATUS %04h after the held reports were taken", status));
    end
    note($sformatf("%0d STATUS reads judged against the report ports", held_reads_judged));
  endtask

  // REPORT_HELD across a ring reset alone and then a core reset alone, each
  // in ring traffic with a report held
  task automatic test_report_held_resets();
    srs_case c;
    settings_t s;
    int mark_base;
    int first;
    longint unsigned start_cycle;
    realtime times [$];
    logic [15:0] values [$];

    c = load_case("short");
    load_reference(c, c.reference_set(0));
    u_monitor.ready_mode = u_monitor.READY_NEVER;
    s = random_cfar(case_settings(c, 0), random_range(0, 3));
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);
    watch_stalled(s, 1'b1, "occasion before the resets", times, values, first);

    // A ring reset alone leaves the report held
    reset_in_traffic(1'b0, 1'b1, "ring reset with a report held");
    probe_held(1'b0, 1'b1, 1'b1, "ring reset with a report held");
    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION after a ring reset");

    // A core reset alone drops it
    reset_in_traffic(1'b1, 1'b0, "core reset with a report held");
    probe_held(1'b1, 1'b0, 1'b0, "core reset with a report held");
    check_reset_values("after the core reset with a report held", 1'b0);
    u_monitor.ready_mode = u_monitor.READY_ALWAYS;
    note($sformatf("%0d STATUS reads judged against the report ports", held_reads_judged));
  endtask

  task automatic finish_run();
    if (u_monitor.reports.size() != 0) begin
      fail($sformatf("%0d reports left unexpected", u_monitor.reports.size()));
    end
    note($sformatf("ring requests accepted %0d, refused %0d; sample beats %0d, lost in reset %0d; reports %0d",
                   u_ring.accepted_count, u_ring.refused_count, u_source.beat_total,
                   u_source.lost_beats, u_monitor.report_total));
    if (slowest_search > 0) begin
      $display("FIGURE search_cycles %0d", slowest_search);
      $display("FIGURE report_latency_cycles %0d", slowest_latency);
    end
    $display("BENCH PASS");
    $finish;
  endtask

  // Watchdog limit of one test
  function automatic int test_limit_us(string test);
    case (test)
      "mbist": return 300;
      "reset_cdc": return 300;
      "long_prefix": return 800;
      "workload": return 600;
      "resets": return 700;
      "backpressure": return 1100;
      "image": return 1000;
      "reference_write": return 1100;
      "commit_open_bist": return 500;
      "lock_end": return 400;
      "reset_overlap": return 200;
      "revision": return 100;
      default: return 900;
    endcase
  endfunction

  // Each test runs in a process of its own, which Verilator makes a function
  // of its own. One process that held every test made a single function
  // whose compile took most of the bench's build.
  string test_pick = "";
  event test_go;
  bit test_over;

`define SRS_TEST(NAME) \
  initial forever begin \
    @(test_go); \
    if (test_pick == `"NAME`") begin \
      test_``NAME(); \
      test_over = 1'b1; \
    end \
  end

  `SRS_TEST(workload)
  `SRS_TEST(mbist)
  `SRS_TEST(image)
  `SRS_TEST(late)
  `SRS_TEST(comb)
  `SRS_TEST(long_prefix)
  `SRS_TEST(reference_write)
  `SRS_TEST(resets)
  `SRS_TEST(reset_cdc)
  `SRS_TEST(settings)
  `SRS_TEST(backpressure)
  `SRS_TEST(commit_open)
  `SRS_TEST(commit_open_bist)
  `SRS_TEST(held_requests)
  `SRS_TEST(held_resets)
  `SRS_TEST(lock_end)
  `SRS_TEST(reset_overlap)
  `SRS_TEST(revision)
  `SRS_TEST(report_held)
  `SRS_TEST(report_held_resets)

`undef SRS_TEST

  function automatic bit known_test(string test);
    case (test)
      "workload", "mbist", "image", "late", "comb", "long_prefix", "reference_write", "resets", "reset_cdc",
      "settings", "backpressure", "commit_open", "commit_open_bist", "held_requests", "held_resets", "lock_end",
      "reset_overlap", "revision", "report_held", "report_held_resets": return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  task automatic run_test(string test);
    if (!known_test(test)) begin
      fail($sformatf("unknown test '%s'", test));
    end
    test_name = test;
    test_pick = test;
    test_over = 1'b0;
    ->test_go;
    wait (test_over);
  endtask

  // Run the tests that the plusargs name, in order and separated by commas, under a watchdog
  initial begin
    string test;
    string tests [$];
    int unsigned seed;
    real period_ns;
    int limit_us;
    test = "";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    period_ns = CLK_PERIOD_NS;
    void'($value$plusargs("period_ns=%f", period_ns));
    test_name = test;
    random_seed(seed);
    $timeformat(-9, 1, " ns", 10);
    for (int i = 0; i < REF_WORDS; i++) begin
      reference_known[i] = 1'b0;
      reference_shadow[i] = '0;
    end
    note($sformatf("seed %0d", seed));
    if (period_ns < 0.99 * CLK_PERIOD_NS || period_ns > 1.01 * CLK_PERIOD_NS) begin
      fail($sformatf("clk runs at %0.4f ns, not within 1%% of the %0.4f ns asked for", CLK_PERIOD_NS, period_ns));
    end

    tests.push_back("");
    for (int i = 0; i < test.len(); i++) begin
      if (test[i] == ",") begin
        tests.push_back("");
      end else begin
        tests[tests.size() - 1] = {tests[tests.size() - 1], test.substr(i, i)};
      end
    end
    limit_us = 0;
    foreach (tests[i]) begin
      limit_us += test_limit_us(tests[i]);
    end
    fork
      begin
        repeat (limit_us) begin
          #1us;
        end
        fail($sformatf("watchdog: no verdict after %0d us", limit_us));
      end
    join_none

    start_up(test == "reset_cdc");
    check_reset_values("power-up", 1'b1);
    check_register_masks();
    foreach (tests[i]) begin
      run_test(tests[i]);
    end
    test_name = test;
    finish_run();
  end

endmodule
