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
    if (status[15:7] !== '0) begin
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
    expect_reg(10'h002, 16'h0000, "unlisted index");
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
    longint unsigned start_cycle;
    longint unsigned accepted_cycle;
    longint unsigned earliest;
    longint unsigned search_cycles;
    logic [35:0] commit;
    logic [35:0] back;
    logic [15:0] status;
    bit pending_seen;

    c = load_case("reference_swap");
    if (c.occasions() < 2 || c.reference_set(1) == c.reference_set(0)) begin
      fail("case reference_swap needs two references and two occasions");
    end
    load_reference(c, c.reference_set(0));
    s = case_settings(c, 0);
    write_settings(s);
    start_occasion(c, 0, mark_base, start_cycle);

    // Commit the first word of the new reference during the occasion
    wait (u_source.mark_total > mark_base + 1);
    write_reg(REG_REF_ADDR, 16'h0000);
    u_ring.write_reference_data(c.reference[REF_WORDS * c.reference_set(1)]);
    commit = request(1'b1, REG_REF_COMMIT, 16'h0000);
    u_ring.lock();
    u_ring.exchange(commit, back);
    u_ring.unlock();
    if (back !== commit) begin
      fail("the first request of a commit during an occasion was accepted");
    end
    pending_seen = 1'b0;
    for (int tries = 0; ; tries++) begin
      read_status(status);
      if (status[ST_REF_PENDING] === 1'b1) begin
        pending_seen = 1'b1;
      end else if (pending_seen || tries > 10) begin
        fail($sformatf("REF_PENDING clear while the commit waits, STATUS %04h", status));
      end
      if (status[ST_BUSY] !== 1'b1) begin
        fail($sformatf("occasion over with the commit still waiting, STATUS %04h", status));
      end
      wait_cycles(400);
      u_ring.lock();
      u_ring.exchange(commit, back);
      u_ring.unlock();
      if (back[RING_ACCEPT] === 1'b1) begin
        break;
      end
      if (tries > 2000) begin
        fail("commit never accepted");
      end
    end
    accepted_cycle = cycle;
    reference_shadow[0] = c.reference[REF_WORDS * c.reference_set(1)];

    // The commit must wait for the last multiply of the last search
    search_mark = mark_base + s.symbols + 1 + BLOCKS;
    if (u_source.mark_cycle.size() <= search_mark) begin
      fail("commit accepted before the last search started");
    end
    earliest = u_source.mark_cycle[search_mark] + (BLOCKS - 1) * BLOCK_CYCLES + REF_LEAD + FFT_POINTS / BFLY_UNITS - 16;
    note($sformatf("commit accepted %0d cycles after the mark that starts the last search, last multiply no earlier than %0d",
                   accepted_cycle - u_source.mark_cycle[search_mark], earliest - u_source.mark_cycle[search_mark]));
    if (accepted_cycle < earliest) begin
      fail("commit carried out before the occasion's last multiply");
    end
    expect_reg(REG_REF_ADDR, 16'h0001, "REF_ADDR after the held commit");
    read_status(status);
    if (status[ST_REF_PENDING] !== 1'b0) begin
      fail($sformatf("REF_PENDING still set after the commit, STATUS %04h", status));
    end

    // The rest of the new reference goes in at once, while the occasion ends
    load_reference(c, c.reference_set(1));
    finish_occasion(c, 0, s, mark_base, start_cycle, search_cycles);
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

  // Run the test that the plusargs name, under a watchdog
  initial begin
    string test;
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

    case (test)
      "mbist": limit_us = 300;
      "reset_cdc": limit_us = 300;
      "long_prefix": limit_us = 800;
      "workload": limit_us = 600;
      "resets": limit_us = 700;
      "backpressure": limit_us = 1100;
      "image": limit_us = 1000;
      default: limit_us = 900;
    endcase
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
    case (test)
      "workload": test_workload();
      "mbist": test_mbist();
      "image": test_image();
      "late": test_late();
      "comb": test_comb();
      "long_prefix": test_long_prefix();
      "reference_write": test_reference_write();
      "resets": test_resets();
      "reset_cdc": test_reset_cdc();
      "settings": test_settings();
      "backpressure": test_backpressure();
      default: fail($sformatf("unknown test '%s'", test));
    endcase
    finish_run();
  end

endmodule
