// Spine bench with four partition stand-ins

module tb_spine;
  import srs_pkg::*;
  import spine_tb_pkg::*;

  localparam logic [9:0] INDEX_STATUS      = 10'h001;
  localparam logic [9:0] INDEX_REF_DATA0   = 10'h008;
  localparam logic [9:0] INDEX_CTRL        = 10'h010;
  localparam logic [9:0] INDEX_SYMBOLS     = 10'h011;
  localparam logic [9:0] INDEX_CFAR_WINDOW = 10'h012;
  localparam logic [9:0] INDEX_CFAR_GUARD  = 10'h013;
  localparam logic [9:0] INDEX_CFAR_SCALE  = 10'h014;
  localparam logic [9:0] INDEX_POWER_SHIFT = 10'h015;
  localparam logic [9:0] INDEX_TAG         = 10'h016;
  localparam logic [9:0] INDEX_REF_ADDR    = 10'h018;
  localparam logic [9:0] INDEX_REF_COMMIT  = 10'h019;
  localparam logic [9:0] INDEX_MBIST_FAIL0 = 10'h020;

  localparam int STATUS_BUSY = 1;
  localparam int STATUS_REF_PENDING = 2;
  localparam int STATUS_MBIST_DONE = 3;
  localparam int STATUS_MBIST_FAIL = 4;
  localparam int STATUS_ARM_REFUSED = 6;

  localparam logic [ANTENNAS-1:0][PART_MACROS-1:0] FAIL_PATTERNS = {14'h2001, 14'h0000, 14'h0100, 14'h0004};

  logic                                     clk = 1'b0;
  logic                                     ring_clk = 1'b0;
  logic                                     rst_n = 1'b0;
  logic                                     ring_rst_n = 1'b0;
  logic [127:0]                             smp_tdata = '0;
  logic                                     smp_tvalid = 1'b0;
  logic                                     smp_tready;
  logic [1:0]                               smp_tuser = '0;
  logic [63:0]                              rpt_tdata;
  logic                                     rpt_tvalid;
  logic                                     rpt_tready = 1'b1;
  logic                                     rpt_tlast;
  logic [RING_BITS-1:0]                     ring_in = '0;
  logic [RING_BITS-1:0]                     ring_out;
  logic                                     test_mode = 1'b0;
  logic                                     mbist_mode = 1'b0;
  logic                                     scan_en = 1'b0;
  logic [SPINE_SCAN_CHAINS+RING_SCAN_CHAINS-1:0] scan_in = '0;
  logic [SPINE_SCAN_CHAINS+RING_SCAN_CHAINS-1:0] scan_out;

  logic [ANTENNAS-1:0]                      part_rst_n;
  logic [ANTENNAS-1:0]                      part_cg_en;
  logic [ANTENNAS-1:0]                      part_smp_valid;
  logic [ANTENNAS-1:0][31:0]                part_smp_data;
  logic [ANTENNAS-1:0]                      part_smp_mark;
  logic [ANTENNAS-1:0]                      part_cmd_valid;
  logic [ANTENNAS-1:0][1:0]                 part_cmd_op;
  logic [ANTENNAS-1:0][9:0]                 part_cmd_seg0;
  logic [ANTENNAS-1:0][9:0]                 part_cmd_seg1;
  logic [ANTENNAS-1:0]                      part_cmd_block;
  logic [ANTENNAS-1:0]                      part_cmd_first;
  logic [ANTENNAS-1:0]                      part_cmd_long;
  logic [ANTENNAS-1:0][5:0]                 part_cmd_shift;
  logic [ANTENNAS-1:0]                      part_ref_valid;
  logic [ANTENNAS-1:0][32*BFLY_UNITS-1:0]   part_ref_data;
  logic [ANTENNAS-1:0]                      part_prof_valid;
  logic [ANTENNAS-1:0][31:0]                part_prof_data;
  logic [ANTENNAS-1:0]                      part_bist_start;
  logic [ANTENNAS-1:0]                      part_bist_done;
  logic [ANTENNAS-1:0][PART_MACROS-1:0]     part_bist_fail;

  logic [RING_BITS-1:0]                     outcome_beat;
  logic [63:0]                              report_beats [$];
  bit                                       held_valid = 0;
  logic [63:0]                              held_data;
  logic                                     held_last;
  bit                                       stream_on = 0;
  int                                       corrupt = 0;
  int                                       long_every = 5;
  int                                       reports_seen = 0;
  int                                       profile_reads = 0;
  bit                                       block_one_long = 1;
  int unsigned                              last_read_cycle = 0;
  int unsigned                              commit_cycle = 0;
  bit                                       reading_block = 0;
  int unsigned                              bist_start_seen = 0;

  srs_spine u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .smp_tdata       (smp_tdata),
    .smp_tvalid      (smp_tvalid),
    .smp_tready      (smp_tready),
    .smp_tuser       (smp_tuser),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tlast       (rpt_tlast),
    .ring_clk        (ring_clk),
    .ring_rst_n      (ring_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .test_mode       (test_mode),
    .mbist_mode      (mbist_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .part_rst_n      (part_rst_n),
    .part_cg_en      (part_cg_en),
    .part_smp_valid  (part_smp_valid),
    .part_smp_data   (part_smp_data),
    .part_smp_mark   (part_smp_mark),
    .part_cmd_valid  (part_cmd_valid),
    .part_cmd_op     (part_cmd_op),
    .part_cmd_seg0   (part_cmd_seg0),
    .part_cmd_seg1   (part_cmd_seg1),
    .part_cmd_block  (part_cmd_block),
    .part_cmd_first  (part_cmd_first),
    .part_cmd_long   (part_cmd_long),
    .part_cmd_shift  (part_cmd_shift),
    .part_ref_valid  (part_ref_valid),
    .part_ref_data   (part_ref_data),
    .part_prof_valid (part_prof_valid),
    .part_prof_data  (part_prof_data),
    .part_bist_start (part_bist_start),
    .part_bist_done  (part_bist_done),
    .part_bist_fail  (part_bist_fail)
  );

  for (genvar a = 0; a < ANTENNAS; a++) begin : g_part
    part_standin #(.ANTENNA(a), .FAIL_PATTERN(FAIL_PATTERNS[a])) u_part (
      .clk        (clk),
      .rst_n      (part_rst_n[a]),
      .cg_en      (part_cg_en[a]),
      .smp_valid  (part_smp_valid[a]),
      .smp_data   (part_smp_data[a]),
      .smp_mark   (part_smp_mark[a]),
      .cmd_valid  (part_cmd_valid[a]),
      .cmd_op     (part_cmd_op[a]),
      .cmd_seg0   (part_cmd_seg0[a]),
      .cmd_seg1   (part_cmd_seg1[a]),
      .cmd_block  (part_cmd_block[a]),
      .cmd_first  (part_cmd_first[a]),
      .cmd_long   (part_cmd_long[a]),
      .cmd_shift  (part_cmd_shift[a]),
      .ref_valid  (part_ref_valid[a]),
      .ref_data   (part_ref_data[a]),
      .prof_valid (part_prof_valid[a]),
      .prof_data  (part_prof_data[a]),
      .bist_start (part_bist_start[a]),
      .bist_done  (part_bist_done[a]),
      .bist_fail  (part_bist_fail[a]),
      .test_mode  (test_mode),
      .mbist_mode (mbist_mode),
      .scan_en    (scan_en),
      .scan_in    ('0),
      .scan_out   ()
    );
  end

  always #452 clk = ~clk;

  initial begin
    #2700;
    forever #5000 ring_clk = ~ring_clk;
  end

  always @(negedge clk) begin
    cycle++;
  end

  // Time the reference reads against the operand register
  always @(posedge clk) begin
    bit reads;
    reads = 1'b0;
    for (int b = 0; b < SPINE_MACROS; b++) begin
      if (!mbist_mode && u_dut.u_ref_store.macro_ce[b] && !u_dut.u_ref_store.macro_we[b]) begin
        reads = 1'b1;
      end
    end
    if (reads && !reading_block) begin
      first_read_cycle.push_back(cycle);
    end
    if (reads) begin
      last_read_cycle = cycle;
    end
    if (u_dut.u_ref_store.block_start) begin
      reading_block = 0;
    end else if (reads) begin
      reading_block = 1;
    end
    if (u_dut.commit) begin
      commit_cycle = cycle;
    end
  end

  // Collect report beats under the stream rules
  always @(posedge clk) begin
    if (checking && rst_n) begin
      if (held_valid && !(rpt_tvalid && rpt_tdata === held_data && rpt_tlast === held_last)) begin
        fail("report beat changed before it was taken");
      end
      held_valid = rpt_tvalid && !rpt_tready;
      held_data = rpt_tdata;
      held_last = rpt_tlast;
      if (rpt_tvalid && rpt_tready) begin
        report_beats.push_back(rpt_tdata);
      end
    end
  end

  // Drive samples at the average beat rate, marking every symbol
  initial begin
    int symbol_count;
    symbol_count = 0;
    wait (stream_on);
    forever begin
      bit long_prefix;
      int length;
      long_prefix = (long_every > 0) && (symbol_count % long_every == long_every - 1);
      length = long_prefix ? 1112 : 1096;
      for (int s = 0; s < length; s++) begin
        repeat (35) @(negedge clk);
        smp_tvalid = 1'b1;
        smp_tdata = {$urandom(), $urandom(), $urandom(), $urandom()};
        smp_tuser = (s == 0) ? {long_prefix, 1'b1} : 2'b00;
        @(negedge clk);
        smp_tvalid = 1'b0;
        smp_tuser = 2'b00;
      end
      symbol_count++;
    end
  end

  // Ring access: send, wait for the beat to come round, repeat until accepted
  task automatic send(input logic write, input logic [9:0] index, input logic [15:0] data, output logic [RING_BITS-1:0] returned);
    @(negedge ring_clk);
    ring_in = {1'b1, write, 1'b0, 1'b0, RING_NODE_ID, index, data};
    @(negedge ring_clk);
    ring_in = '0;
    @(negedge ring_clk);
    returned = ring_out;
    if (returned[35:34] !== {1'b1, write} || returned[31:16] !== {RING_NODE_ID, index}) begin
      fail($sformatf("ring beat %h came back as %h", {1'b1, write, 2'b00, RING_NODE_ID, index, data}, returned));
    end
  endtask

  task automatic access(input logic write, input logic [9:0] index, input logic [15:0] data, output logic [15:0] value);
    logic [RING_BITS-1:0] returned;
    int tries;
    tries = 0;
    do begin
      send(write, index, data, returned);
      tries++;
    end while (!returned[33] && tries < 100000);
    if (!returned[33]) begin
      fail($sformatf("ring request to %h never accepted", index));
    end
    value = returned[15:0];
  endtask

  task automatic write_register(input logic [9:0] index, input logic [15:0] data);
    logic [15:0] ignored;
    access(1'b1, index, data, ignored);
  endtask

  task automatic read_register(input logic [9:0] index, output logic [15:0] value);
    access(1'b0, index, 16'h0000, value);
  endtask

  // Wait out the STATUS synchronizers before a read that must see a change.
  // A change shows only in reads that reach the ring node at least one clk
  // cycle and two to three ring_clk cycles after it.
  task automatic wait_status_crossing();
    @(posedge clk);
    repeat (3) @(posedge ring_clk);
  endtask

  // Write one reference word through the ring
  task automatic commit_word(input int word, input logic [127:0] data);
    for (int i = 0; i < 8; i++) begin
      write_register(INDEX_REF_DATA0 + 10'(i), data[16*i +: 16]);
    end
    write_register(INDEX_REF_COMMIT, 16'h0000);
  endtask

  // Count the profile reads and collect block 1's prefixes
  always @(posedge clk) begin
    if (part_cmd_valid[0] && part_cmd_op[0] == OP_READ) begin
      profile_reads++;
    end
    if (part_cmd_valid[0] && part_cmd_op[0] == OP_BLOCK && part_cmd_block[0]) begin
      block_one_long &= part_cmd_long[0];
    end
  end

  // Run one occasion and check its report against the golden search. The
  // leading-edge rules have a bench of their own, so here the report's path
  // need only be a profile lag with its value and a delay that the lag can
  // give.
  task automatic run_occasion(input int index, input int symbols, input int window_code, input int guard,
                              input int scale, input int shift, input int tag_value);
    longint unsigned profile [];
    cfar_golden_pkg::result_t g;
    logic [63:0] expected [3];
    logic [15:0] status;
    int unsigned start_cycle;
    write_register(INDEX_SYMBOLS, 16'(symbols - 1));
    write_register(INDEX_CFAR_WINDOW, 16'(window_code));
    write_register(INDEX_CFAR_GUARD, 16'(guard));
    write_register(INDEX_CFAR_SCALE, 16'(scale));
    write_register(INDEX_POWER_SHIFT, 16'(shift));
    write_register(INDEX_TAG, 16'(tag_value));
    occasion = index;
    expected_symbols = symbols;
    expected_shift = shift;
    first_read_cycle.delete();
    for (int a = 0; a < ANTENNAS; a++) begin
      first_operand_cycle[a].delete();
    end
    start_cycle = cycle;
    profile_reads = 0;
    block_one_long = 1;
    write_register(INDEX_CTRL, 16'h0001);
    read_register(INDEX_STATUS, status);
    if (!status[STATUS_BUSY] || status[STATUS_ARM_REFUSED]) begin
      fail($sformatf("STATUS %h after ARM", status));
    end

    // A second ARM and settings writes while busy
    write_register(INDEX_CTRL, 16'h0001);
    read_register(INDEX_STATUS, status);
    if (!status[STATUS_ARM_REFUSED]) begin
      fail("ARM while busy not refused");
    end
    write_register(INDEX_TAG, 16'(tag_value ^ 8'hFF));
    write_register(INDEX_POWER_SHIFT, 16'(shift ^ 6'h3F));

    wait (reports_seen == index + 1);
    $display("tb_spine: occasion %0d reported after %0d cycles", index, cycle - start_cycle);

    profile = new[LAGS];
    for (int lag = 0; lag < LAGS; lag++) begin
      profile[lag] = 0;
      for (int a = 0; a < ANTENNAS; a++) begin
        profile[lag] += profile_value(a, lag, index);
      end
    end
    g = cfar_golden_pkg::search(profile, 2 << window_code, guard, scale, block_one_long && BLOCKS == 2);
    expected[0] = {52'd0, 3'd0, g.found, 8'(tag_value)};
    expected[2] = {18'd0, 6'(g.noise_cells), 40'(g.noise_sum)};
    if (corrupt != 0) begin
      expected[2][0] = ~expected[2][0];
    end
    begin
      logic [63:0] got [3];
      int path_lag;
      int delay;
      for (int b = 0; b < 3; b++) begin
        got[b] = report_beats.pop_front();
      end
      path_lag = int'(got[0][43:32]);
      delay = int'(got[0][27:16]);
      if (got[0][15:0] !== expected[0][15:0] || got[2] !== expected[2]) begin
        fail($sformatf("occasion %0d report %h %h %h, expected found, tag and noise %h %h", index, got[0], got[1], got[2],
                       expected[0], expected[2]));
      end
      if (g.found) begin
        if (path_lag >= LAGS || got[1] !== {30'd0, 34'(profile[path_lag])}) begin
          fail($sformatf("occasion %0d reports value %h at lag %0d", index, got[1], path_lag));
        end
        if (delay != path_lag && delay != path_lag + 72 && delay != path_lag + 88) begin
          fail($sformatf("occasion %0d reports delay %0d for lag %0d", index, delay, path_lag));
        end
        if (profile_reads < 2 || profile_reads > 6) begin
          fail($sformatf("occasion %0d read the profile %0d times, expected 2 to 6", index, profile_reads));
        end
      end else if (got[0] !== expected[0] || got[1] !== '0 || profile_reads != 1) begin
        fail($sformatf("occasion %0d without a path reports %h %h after %0d reads", index, got[0], got[1], profile_reads));
      end
    end
    $display("tb_spine: occasion %0d first crossing %0d, candidate %0d, found %0d", index, g.edge_lag, g.peak_lag, g.found);

    // Exactly 5 register stages from the macro read to the operand register
    if (first_read_cycle.size() != symbols * BLOCKS) begin
      fail($sformatf("%0d reference reads for %0d blocks", first_read_cycle.size(), symbols * BLOCKS));
    end
    for (int a = 0; a < ANTENNAS; a++) begin
      for (int b = 0; b < first_read_cycle.size() && b < first_operand_cycle[a].size(); b++) begin
        if (first_operand_cycle[a][b] - first_read_cycle[b] != 6) begin
          fail($sformatf("antenna %0d block %0d: read at %0d, operand at %0d", a, b, first_read_cycle[b], first_operand_cycle[a][b]));
        end
      end
    end
  endtask

  // Count reports as their last beat leaves
  always @(posedge clk) begin
    if (checking && rpt_tvalid && rpt_tready && rpt_tlast) begin
      reports_seen++;
    end
  end

  initial begin
    int seed;
    logic [15:0] value;
    logic [15:0] status;
    logic [127:0] word;
    logic [127:0] held_word;
    int unsigned accept_cycle;
    bit backdoor;
    int unsigned bist_start_cycle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    backdoor = $test$plusargs("backdoor");
    $display("tb_spine: seed %0d, BFLY_UNITS %0d, BLOCK_CYCLES %0d, REF_LEAD %0d, READ_LEAD %0d", seed, BFLY_UNITS, BLOCK_CYCLES, REF_LEAD, READ_LEAD);

    // Reset both domains at their minimum lengths
    repeat (130) @(negedge clk);
    checking = 1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (30) @(negedge clk);
    if (smp_tready !== 1'b1 || rpt_tvalid !== 1'b0 || part_cmd_valid !== '0 || part_ref_valid !== '0
        || part_smp_valid !== '0 || part_bist_start !== '0 || part_rst_n !== '1 || scan_out !== '0
        || ^part_cg_en === 1'bx) begin
      fail("control output unknown or wrong after reset");
    end
    stream_on = 1;

    // Load the reference
    for (int w = 0; w < REF_WORDS; w++) begin
      reference[w] = {$urandom(), $urandom(), $urandom(), $urandom()};
    end
    write_register(INDEX_REF_ADDR, 16'h0000);
    for (int w = 0; w < REF_WORDS; w++) begin
      if (backdoor && w >= 8 && w < REF_WORDS - 8) begin
        if (w < 256) begin
          u_dut.u_ref_store.g_macro[0].u_sram.u_macro.mem[w % 256] = reference[w];
        end else begin
          u_dut.u_ref_store.g_macro[1].u_sram.u_macro.mem[w % 256] = reference[w];
        end
        if (w == REF_WORDS - 9) begin
          write_register(INDEX_REF_ADDR, 16'(REF_WORDS - 8));
        end
      end else begin
        commit_word(w, reference[w]);
      end
    end
    $display("tb_spine: reference loaded at cycle %0d", cycle);

    // First occasion, with a commit held across it
    fork
      run_occasion(0, 2, 2, 3, 8'h80, 5, 8'h3C);
      begin
        repeat (2000) @(negedge clk);
        held_word = ~reference[77];
        write_register(INDEX_REF_ADDR, 16'd77);
        for (int i = 0; i < 8; i++) begin
          write_register(INDEX_REF_DATA0 + 10'(i), held_word[16*i +: 16]);
        end
        write_register(INDEX_REF_COMMIT, 16'h0000);
        accept_cycle = cycle;

        // Check the held state while the occasion is locked
        read_register(INDEX_STATUS, status);
        if (!status[STATUS_REF_PENDING]) begin
          fail("REF_PENDING not set after the commit was accepted during the occasion");
        end
        read_register(INDEX_REF_ADDR, value);
        if (value !== 16'd77) begin
          fail($sformatf("REF_ADDR reads %0d while word 77 is held", value));
        end

        // Reload the data registers, which must leave the held word as it is
        for (int i = 0; i < 8; i++) begin
          write_register(INDEX_REF_DATA0 + 10'(i), reference[77][16*i +: 16]);
        end
      end
    join

    // Update the model only after occasion 0. The store takes the held word
    // when the lock ends, so occasion 0 used the old word and occasion 1 must
    // use the new one.
    if (accept_cycle >= last_read_cycle) begin
      fail($sformatf("REF_COMMIT accepted at %0d, not before the last reference read at %0d", accept_cycle, last_read_cycle));
    end
    if (commit_cycle <= last_read_cycle) begin
      fail($sformatf("held word written at %0d, last reference read at %0d", commit_cycle, last_read_cycle));
    end
    wait_status_crossing();
    read_register(INDEX_STATUS, status);
    if (status[STATUS_REF_PENDING]) begin
      fail("REF_PENDING still set after occasion 0");
    end
    read_register(INDEX_REF_ADDR, value);
    if (value !== 16'd78) begin
      fail($sformatf("REF_ADDR reads %0d after the held word 77 was written", value));
    end
    reference[77] = held_word;
    $display("tb_spine: commit accepted %0d cycles before the last reference read, written %0d cycles after it",
             int'(last_read_cycle - accept_cycle), int'(commit_cycle - last_read_cycle));

    // Second occasion with other settings, consumer stalled across its end
    fork
      run_occasion(1, 1, 0, 0, 8'h18, 17, 8'hC5);
      begin
        wait (u_dut.busy);
        repeat (60000) @(negedge clk);
        ring_rst_n = 1'b0;
        repeat (8) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        $display("tb_spine: ring reset during occasion 1 at cycle %0d", cycle);
        wait (u_dut.cfar_done);
        rpt_tready = 1'b0;
        repeat (500) @(negedge clk);
        rpt_tready = 1'b1;
      end
    join
    repeat (200) @(negedge clk);
    if (part_cg_en !== '0) begin
      fail("partition gates still open between occasions");
    end

    // Core reset in the middle of a block: no report, outputs quiet
    write_register(INDEX_SYMBOLS, 16'h0000);
    expected_symbols = 1;
    expected_shift = 17 ^ 63;
    write_register(INDEX_CTRL, 16'h0001);
    wait (part_cmd_valid[0] && part_cmd_op[0] == OP_BLOCK);
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    for (int c = 0; c < 126; c++) begin
      if (smp_tready !== 1'b0 || rpt_tvalid !== 1'b0 || part_cg_en !== '1) begin
        fail("smp_tready, rpt_tvalid or a gate enable wrong during a core reset");
      end
      @(negedge clk);
    end
    rst_n = 1'b1;
    repeat (24) @(negedge clk);
    if (smp_tready !== 1'b1) begin
      fail("smp_tready low 24 cycles after the core reset");
    end
    repeat (200000) @(negedge clk);
    if (reports_seen != 2 || report_beats.size() != 0) begin
      fail("report after a core reset in mid-block");
    end
    $display("tb_spine: core reset in mid-block gave no report");

    // The reference survives the reset
    run_occasion(2, 1, 3, 7, 8'h50, 63, 8'h01);
    wait_status_crossing();
    read_register(INDEX_STATUS, status);
    if (status[STATUS_BUSY] || !status[STATUS_ARM_REFUSED] || status[STATUS_REF_PENDING]) begin
      fail($sformatf("STATUS %h after the occasions", status));
    end

    // Memory BIST with a stuck bit in reference macro 1
    srs_fault_pkg::fault_path = "g_macro[1].u_sram.u_macro";
    mbist_mode = 1'b1;
    write_register(INDEX_CTRL, 16'h0001);
    read_register(INDEX_STATUS, status);
    if (!status[STATUS_ARM_REFUSED] || status[STATUS_BUSY]) begin
      fail("ARM in mbist_mode not refused");
    end
    write_register(INDEX_CTRL, 16'h0002);
    bist_start_cycle = cycle;
    do begin
      read_register(INDEX_STATUS, status);
    end while (!status[STATUS_MBIST_DONE] && cycle - bist_start_cycle < 20000);
    $display("tb_spine: MBIST_DONE seen on the ring %0d cycles after the start request", cycle - bist_start_cycle);
    if (!status[STATUS_MBIST_DONE] || !status[STATUS_MBIST_FAIL]) begin
      fail($sformatf("STATUS %h after MBIST", status));
    end
    for (int r = 0; r < 4; r++) begin
      logic [63:0] expected_bits;
      expected_bits = {6'd0, 2'b10, FAIL_PATTERNS};
      read_register(INDEX_MBIST_FAIL0 + 10'(r), value);
      if (value !== expected_bits[16*r +: 16]) begin
        fail($sformatf("MBIST_FAIL%0d is %h, expected %h", r, value, expected_bits[16*r +: 16]));
      end
    end
    mbist_mode = 1'b0;
    srs_fault_pkg::fault_path = "";

    repeat (100) @(negedge clk);
    $display("tb_spine: %0d reports, %0d errors", reports_seen, errors);
    if (reports_seen != 3) begin
      fail("not three reports");
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_spine: %0d errors", errors);
    end
    $finish;
  end

  // Measure the BIST run inside the spine
  always @(posedge u_dut.u_bist_seq.mbist_done) begin
    if (checking) begin
      $display("tb_spine: MBIST_DONE rose %0d cycles after the run started", cycle - bist_start_seen);
      if (cycle - bist_start_seen > 6000) begin
        fail("MBIST_DONE later than 6000 cycles");
      end
    end
  end

  always @(posedge clk) begin
    if (u_dut.u_regs.mbist_start) begin
      bist_start_seen = cycle;
    end
  end

  // Give up on a hung run
  initial begin
    int unsigned limit;
    limit = 3000000;
    wait (cycle > limit);
    fail("time limit reached");
    $fatal(1, "tb_spine: time limit");
  end

endmodule
