// Ring node and core register bench

module tb_ring;
  import srs_pkg::*;

  localparam logic [9:0] INDEX_ID          = 10'h000;
  localparam logic [9:0] INDEX_STATUS      = 10'h001;
  localparam logic [9:0] INDEX_REF_DATA0   = 10'h008;
  localparam logic [9:0] INDEX_CTRL        = 10'h010;
  localparam logic [9:0] INDEX_SYMBOLS     = 10'h011;
  localparam logic [9:0] INDEX_CFAR_WINDOW = 10'h012;
  localparam logic [9:0] INDEX_CFAR_GUARD  = 10'h013;
  localparam logic [9:0] INDEX_CFAR_SCALE  = 10'h014;
  localparam logic [9:0] INDEX_TAG         = 10'h016;
  localparam logic [9:0] INDEX_DROP_COUNT  = 10'h017;
  localparam logic [9:0] INDEX_REF_ADDR    = 10'h018;
  localparam logic [9:0] INDEX_REF_COMMIT  = 10'h019;
  localparam logic [9:0] INDEX_MBIST_FAIL3 = 10'h023;

  logic                   clk = 1'b0;
  logic                   ring_clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   ring_rst_n = 1'b0;
  logic [RING_BITS-1:0]   ring_in = '0;
  logic [RING_BITS-1:0]   ring_out;
  logic                   core_rst_n;
  logic                   ring_reset_n;
  logic [6:1]             core_status = '0;

  logic                   xfer_request;
  logic                   xfer_write;
  logic [9:0]             xfer_index;
  logic [15:0]            xfer_data;
  logic [127:0]           xfer_reference;
  logic                   xfer_ack;
  logic [15:0]            xfer_read_data;

  logic [1:0]             symbols;
  logic [1:0]             cfar_window;
  logic [2:0]             cfar_guard;
  logic [7:0]             cfar_scale;
  logic [5:0]             power_shift;
  logic [7:0]             tag;
  logic                   arm;
  logic                   mbist_start;
  logic                   clear_overflow;
  logic                   commit_blocked = 1'b0;
  logic                   commit;
  logic [8:0]             commit_address;
  logic [127:0]           commit_data;
  logic                   ref_pending;
  logic [7:0]             drop_count = 8'h5A;
  logic [ALL_MACROS-1:0]  fail_bits = '0;

  int                     errors = 0;
  int                     corrupt = 0;
  int                     ring_edges = 0;
  int                     arms = 0;
  int                     commits = 0;
  logic [8:0]             last_commit_address;
  logic [127:0]           last_commit_data;
  logic [RING_BITS-1:0]   in_now;
  logic [RING_BITS-1:0]   in_before = '0;
  logic                   open_before = 1'b0;
  logic [RING_BITS-1:0]   seen_out;
  bit                     outcome_ready = 0;
  logic [RING_BITS-1:0]   outcome_beat;

  srs_reset_sync u_core_reset (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  srs_reset_sync u_ring_reset (
    .clk         (ring_clk),
    .async_rst_n (ring_rst_n),
    .sync_rst_n  (ring_reset_n)
  );

  srs_ring_node u_node (
    .ring_clk        (ring_clk),
    .ring_reset_n    (ring_reset_n),
    .core_reset_n    (core_rst_n),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .core_status     (core_status),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_index      (xfer_index),
    .xfer_data       (xfer_data),
    .xfer_reference  (xfer_reference),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data)
  );

  srs_regs u_regs (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .ring_reset_n    (ring_reset_n),
    .xfer_request    (xfer_request),
    .xfer_write      (xfer_write),
    .xfer_index      (xfer_index),
    .xfer_data       (xfer_data),
    .xfer_reference  (xfer_reference),
    .xfer_ack        (xfer_ack),
    .xfer_read_data  (xfer_read_data),
    .symbols         (symbols),
    .cfar_window     (cfar_window),
    .cfar_guard      (cfar_guard),
    .cfar_scale      (cfar_scale),
    .power_shift     (power_shift),
    .tag             (tag),
    .arm             (arm),
    .mbist_start     (mbist_start),
    .clear_overflow  (clear_overflow),
    .commit_blocked  (commit_blocked),
    .commit          (commit),
    .commit_address  (commit_address),
    .commit_data     (commit_data),
    .ref_pending     (ref_pending),
    .drop_count      (drop_count),
    .mbist_fail_bits (fail_bits)
  );

  always #452 clk = ~clk;

  initial begin
    #3100;
    forever #5000 ring_clk = ~ring_clk;
  end

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  function automatic logic [RING_BITS-1:0] make_beat(input logic write, input logic [9:0] index, input logic [15:0] data);
    return {1'b1, write, 1'b0, 1'b0, RING_NODE_ID, index, data};
  endfunction

  // Count the core's actions outside its reset; the pulses are registers,
  // which hold their power-up value until the reset reaches them
  always @(posedge clk) begin
    if (arm && rst_n && core_rst_n) begin
      arms++;
    end
    if (commit && rst_n && core_rst_n) begin
      commits++;
      last_commit_address = commit_address;
      last_commit_data = commit_data;
    end
    core_status[2] <= ref_pending;
  end

  // Log each transfer that the core acknowledges
  logic                   ack_before = 1'b0;
  logic [26:0]            acknowledged [$];

  always @(posedge clk) begin
    if (xfer_ack === 1'b1 && ack_before !== 1'b1) begin
      acknowledged.push_back({xfer_write, xfer_index, xfer_data});
    end
    ack_before = xfer_ack;
  end

  // Check every beat two ring cycles after it entered
  always @(posedge ring_clk) begin
    in_now = ring_in;
    #1;
    ring_edges++;
    seen_out = ring_out;
    if (corrupt != 0 && ring_edges == 200) begin
      seen_out[0] = ~seen_out[0];
    end
    if (ring_edges > 3 && seen_out !== in_before) begin
      logic is_request;
      is_request = in_before[35] && in_before[31:26] == RING_NODE_ID && !in_before[33];
      if (!is_request) begin
        fail($sformatf("beat %h forwarded as %h", in_before, seen_out));
      end else if (!open_before) begin
        fail($sformatf("beat %h accepted during a reset", in_before));
      end else if (seen_out[35:34] !== in_before[35:34] || seen_out[33] !== 1'b1 || seen_out[32:16] !== in_before[32:16]
                   || (in_before[34] && seen_out[15:0] !== in_before[15:0])) begin
        fail($sformatf("beat %h answered as %h", in_before, seen_out));
      end
    end
    if (ring_edges > 3 && in_before[35] && in_before[31:26] == RING_NODE_ID && !in_before[33] && !in_before[34]
        && in_before[25:16] == INDEX_ID && seen_out[33] !== open_before) begin
      fail($sformatf("ID read accepted %0d with the node open %0d", seen_out[33], open_before));
    end
    outcome_beat = seen_out;
    outcome_ready = 1;
    in_before = in_now;
    open_before = u_node.open;
  end

  // Send one beat and return what came back
  task automatic send(input logic [RING_BITS-1:0] beat, output logic [RING_BITS-1:0] returned);
    @(negedge ring_clk);
    ring_in = beat;
    @(negedge ring_clk);
    ring_in = '0;
    @(posedge ring_clk);
    #2;
    returned = outcome_beat;
  endtask

  // Repeat a request until it is accepted
  task automatic access(input logic write, input logic [9:0] index, input logic [15:0] data,
                        output logic [15:0] read_data, output int tries);
    logic [RING_BITS-1:0] returned;
    tries = 0;
    do begin
      send(make_beat(write, index, data), returned);
      tries++;
      if (tries > 200) begin
        fail($sformatf("index %h never accepted", index));
        break;
      end
    end while (!returned[33]);
    read_data = returned[15:0];
  endtask

  task automatic write_register(input logic [9:0] index, input logic [15:0] data);
    logic [15:0] ignored;
    int tries;
    access(1'b1, index, data, ignored, tries);
  endtask

  task automatic check_read(input logic [9:0] index, input logic [15:0] expected, input string name);
    logic [15:0] value;
    int tries;
    access(1'b0, index, 16'h0000, value, tries);
    if (value !== expected) begin
      fail($sformatf("%s read %h, expected %h", name, value, expected));
    end
  endtask

  task automatic expect_refused(input logic write, input logic [9:0] index, input logic [15:0] data, input string name);
    logic [RING_BITS-1:0] returned;
    send(make_beat(write, index, data), returned);
    if (returned[33]) begin
      fail($sformatf("%s accepted while a transfer is pending", name));
    end
  endtask

  task automatic expect_accepted(input logic write, input logic [9:0] index, input logic [15:0] data, input string name);
    logic [RING_BITS-1:0] returned;
    send(make_beat(write, index, data), returned);
    if (!returned[33]) begin
      fail($sformatf("%s not accepted at once", name));
    end
  endtask

  // Send a request that must wait behind a held word
  task automatic expect_waiting(input logic [9:0] index, input logic [15:0] data, input string name);
    logic [RING_BITS-1:0] returned;
    for (int i = 0; i < 20; i++) begin
      send(make_beat(1'b1, index, data), returned);
      if (returned[33]) begin
        fail($sformatf("%s accepted while a word is held", name));
        break;
      end
    end
  endtask

  // Drop a waiting transfer by a ring reset, which keeps the held word
  task automatic reset_ring_while_held(input string dropped);
    ring_rst_n = 1'b0;
    repeat (8) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    check_read(INDEX_STATUS, 16'h0004, $sformatf("STATUS after a ring reset that dropped %s", dropped));
    check_read(INDEX_REF_ADDR, 16'h0105, $sformatf("REF_ADDR after a ring reset that dropped %s", dropped));
  endtask

  // Send a request in every cycle and return the cycle of the first acceptance
  task automatic first_acceptance(input int rise_edge, output int cycle);
    cycle = -1;
    for (int c = 0; c < 64 && cycle < 0; c++) begin
      @(negedge ring_clk);
      ring_in = make_beat(1'b0, INDEX_ID, 16'h0000);
      @(posedge ring_clk);
      #3;
      if (outcome_beat[33] && c >= 2) begin
        cycle = ring_edges - 1 - rise_edge;
      end
    end
    @(negedge ring_clk);
    ring_in = '0;
    repeat (3) @(negedge ring_clk);
  endtask

  // Interrupt a register write at a given core cycle with one or both resets
  task automatic reset_in_transfer(input int delay, input int which);
    logic [RING_BITS-1:0] returned;
    logic [7:0] tag_before;
    logic [15:0] value;
    int tries;
    tag_before = tag;
    send(make_beat(1'b1, INDEX_TAG, 16'(8'(delay + 1))), returned);
    repeat (delay) @(posedge clk);
    if (which != 1) begin
      rst_n = 1'b0;
    end
    if (which != 0) begin
      ring_rst_n = 1'b0;
    end
    if (which != 0) begin
      repeat (8) @(posedge ring_clk);
    end else begin
      repeat (128) @(posedge clk);
    end
    if (which == 2) begin
      repeat (128) @(posedge clk);
    end
    #1;
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (40) @(posedge clk);
    if (which == 1 && tag !== tag_before && tag !== 8'(delay + 1)) begin
      fail($sformatf("ring reset left TAG at %h", tag));
    end
    if (which != 1 && tag !== 8'h00) begin
      fail("core reset left TAG set");
    end
    access(1'b1, INDEX_TAG, 16'h00C3, value, tries);
    if (tries < 2) begin
      fail("write accepted without a transfer after a reset");
    end
    check_read(INDEX_TAG, 16'h00C3, "TAG after a reset");
  endtask

  function automatic string transfer_text(input logic [26:0] transfer);
    string direction;
    direction = "read";
    if (transfer[26]) begin
      direction = "write";
    end
    return $sformatf("%s of %03h with %04h", direction, transfer[25:16], transfer[15:0]);
  endfunction

  // Three masters share the ring, one slot each, and an unaccepted beat
  // enters again three ring cycles later. The CFAR_SCALE read arrives in the
  // cycle after a transfer closes, while the node still sees its acknowledge.
  task automatic ring_order();
    localparam int SLOTS = 3;
    localparam int LIMIT = 90;
    string name [SLOTS];
    logic [RING_BITS-1:0] beat [SLOTS];
    logic [15:0] answer [SLOTS];
    int opened [SLOTS];
    int opens [SLOTS];
    int accepted [SLOTS];
    bit sent [LIMIT + 2];
    bit ack_at_read;
    int tag_slot;
    string outcome;
    logic [26:0] expected [$];
    logic [RING_BITS-1:0] returned;

    name = '{"master 0 SYMBOLS write", "master 2 CFAR_SCALE read", "master 1 TAG write"};
    beat = '{36'hCAC116871, 36'h8AC140000, 36'hCAC16753C};
    for (int s = 0; s < SLOTS; s++) begin
      opened[s] = -1;
      opens[s] = 0;
      accepted[s] = -1;
      answer[s] = 'x;
    end
    foreach (sent[c]) begin
      sent[c] = 1'b0;
    end
    ack_at_read = 1'b0;

    // Set values that the scenario changes or reads
    write_register(INDEX_CFAR_SCALE, 16'h00A7);
    write_register(INDEX_TAG, 16'h0011);
    write_register(INDEX_SYMBOLS, 16'h0000);

    // Open master 0's transfer and wait for its acknowledge
    send(beat[0], returned);
    if (returned[33]) begin
      fail("SYMBOLS write accepted on its first request");
    end
    for (int c = 0; c < 20; c++) begin
      @(negedge ring_clk);
      if (u_node.xfer_request && u_node.ack_seen) begin
        break;
      end
    end
    if (!(u_node.xfer_request && u_node.ack_seen)) begin
      fail("SYMBOLS write never acknowledged");
    end
    acknowledged.delete();

    // Drive the slots, sampling the node in mid-cycle c, where ring_out
    // holds the outcome of cycle c - 1
    ring_in = beat[0];
    sent[0] = 1'b1;
    for (int c = 0; c < LIMIT; c++) begin
      @(negedge ring_clk);
      if (c == 1) begin
        ack_at_read = u_node.ack_seen;
      end
      if (sent[c] && u_node.start) begin
        opens[c % SLOTS]++;
        if (opened[c % SLOTS] < 0) begin
          opened[c % SLOTS] = c;
        end
      end
      if (c > 0 && sent[c - 1]) begin
        outcome = "refused";
        if (ring_out[33] === 1'b1) begin
          outcome = $sformatf("accepted with %04h", ring_out[15:0]);
          accepted[(c - 1) % SLOTS] = c - 1;
          answer[(c - 1) % SLOTS] = ring_out[15:0];
        end
        if (opened[(c - 1) % SLOTS] == c - 1) begin
          outcome = {outcome, ", opened the transfer"};
        end
        $display("ring cycle n+%0d: %s %s", c - 1, name[(c - 1) % SLOTS], outcome);
      end
      if (accepted[(c + 1) % SLOTS] < 0) begin
        ring_in = beat[(c + 1) % SLOTS];
        sent[c + 1] = 1'b1;
      end else begin
        ring_in = '0;
      end
    end
    ring_in = '0;
    repeat (40) @(posedge clk);

    // Check the order in the ring
    if (!ack_at_read) begin
      fail("acknowledge of the closed transfer no longer seen at n+1, the case is not covered");
    end
    if (accepted[0] != 0 || opens[0] != 0) begin
      fail($sformatf("%s accepted at n+%0d, opened %0d transfers", name[0], accepted[0], opens[0]));
    end
    if (opened[1] != 1) begin
      fail($sformatf("%s at n+1 opened no transfer, first opened at n+%0d", name[1], opened[1]));
    end
    if (opened[2] >= 0 && (accepted[1] < 0 || opened[2] < accepted[1])) begin
      fail($sformatf("%s opened a transfer at n+%0d, before the read was accepted at n+%0d", name[2], opened[2],
                     accepted[1]));
    end
    if (accepted[2] >= 0 && (accepted[1] < 0 || accepted[2] < accepted[1])) begin
      fail($sformatf("%s accepted at n+%0d, before the read at n+%0d", name[2], accepted[2], accepted[1]));
    end
    tag_slot = accepted[1] + 1;
    while (tag_slot % SLOTS != 2) begin
      tag_slot++;
    end
    if (accepted[1] >= 0 && opened[2] != tag_slot) begin
      fail($sformatf("%s opened at n+%0d, not at its first slot n+%0d after the read's acceptance", name[2],
                     opened[2], tag_slot));
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (accepted[s] < 0) begin
        fail($sformatf("%s never accepted", name[s]));
      end else if (s > 0 && (opens[s] != 1 || accepted[s] <= opened[s])) begin
        fail($sformatf("%s opened %0d transfers, the first at n+%0d, accepted at n+%0d", name[s], opens[s],
                       opened[s], accepted[s]));
      end
    end
    if (answer[1] !== 16'h00A7) begin
      fail($sformatf("CFAR_SCALE read returned %h, expected 00a7", answer[1]));
    end

    // Check that the core carried out each request once, in the ring's order
    expected = '{{1'b0, INDEX_CFAR_SCALE, 16'h0000}, {1'b1, INDEX_TAG, 16'h753C}};
    if (acknowledged != expected) begin
      foreach (acknowledged[i]) begin
        $display("core acknowledged %s", transfer_text(acknowledged[i]));
      end
      fail($sformatf("core acknowledged %0d transfers, expected the CFAR_SCALE read, then the TAG write",
                     acknowledged.size()));
    end
    if (symbols !== 2'd1 || tag !== 8'h3C || cfar_scale !== 8'hA7) begin
      fail($sformatf("SYMBOLS %h, TAG %h, CFAR_SCALE %h after the three requests", symbols, tag, cfar_scale));
    end
    check_read(INDEX_TAG, 16'h003C, "TAG after the three requests");
    $display("tb_ring: three masters: accepted at n+%0d, n+%0d and n+%0d, read opened at n+%0d, TAG write at n+%0d",
             accepted[0], accepted[1], accepted[2], opened[1], opened[2]);
  endtask

  initial begin
    int seed;
    logic [15:0] value;
    logic [RING_BITS-1:0] returned;
    int tries;
    int cycle;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_ring: seed %0d", seed);

    // Both resets at their minimum length
    repeat (130) @(posedge clk);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);

    // Forward foreign traffic with a latency of two
    for (int c = 0; c < 300; c++) begin
      @(negedge ring_clk);
      ring_in = {$urandom(), $urandom()};
      if (ring_in[31:26] == RING_NODE_ID && !ring_in[33]) begin
        ring_in[31:26] = 6'h2A;
      end
    end
    @(negedge ring_clk);
    ring_in = '0;
    repeat (3) @(negedge ring_clk);
    $display("tb_ring: forwarding checked over 300 beats");

    // Ring registers answer at once
    expect_accepted(1'b0, INDEX_ID, 16'h0000, "ID read");
    check_read(INDEX_ID, 16'h5253, "ID");
    check_read(INDEX_STATUS, 16'h0000, "STATUS");
    expect_accepted(1'b1, INDEX_REF_DATA0 + 10'd3, 16'hBEEF, "REF_DATA3 write");
    check_read(INDEX_REF_DATA0 + 10'd3, 16'hBEEF, "REF_DATA3");
    check_read(10'h3FF, 16'h0000, "unlisted index");

    // Core registers take a transfer and a repeat
    check_read(INDEX_CFAR_SCALE, 16'h0080, "CFAR_SCALE reset value");
    check_read(INDEX_CFAR_WINDOW, 16'h0002, "CFAR_WINDOW reset value");
    access(1'b1, INDEX_SYMBOLS, 16'hFFFF, value, tries);
    $display("tb_ring: SYMBOLS write accepted after %0d tries", tries);
    if (tries < 2) begin
      fail("core write accepted on its first request");
    end
    check_read(INDEX_SYMBOLS, 16'h0003, "SYMBOLS");
    check_read(INDEX_DROP_COUNT, 16'h005A, "DROP_COUNT");
    fail_bits[57] = 1'b1;
    fail_bits[48] = 1'b1;
    check_read(INDEX_MBIST_FAIL3, 16'h0201, "MBIST_FAIL3");
    write_register(INDEX_CTRL, 16'h0001);
    if (arms != 1) begin
      fail($sformatf("%0d ARM pulses for one write", arms));
    end
    check_read(INDEX_CTRL, 16'h0000, "CTRL");

    // Refuse other requests while a transfer is pending
    send(make_beat(1'b1, INDEX_TAG, 16'h0042), returned);
    if (returned[33]) begin
      fail("first TAG write accepted");
    end
    expect_refused(1'b0, INDEX_TAG, 16'h0000, "TAG read");
    expect_refused(1'b1, INDEX_TAG, 16'h0043, "TAG write with other data");
    expect_refused(1'b1, INDEX_REF_DATA0, 16'h1111, "REF_DATA0 write");
    expect_refused(1'b0, INDEX_SYMBOLS, 16'h0000, "SYMBOLS read");
    expect_accepted(1'b0, INDEX_ID, 16'h0000, "ID read");
    expect_accepted(1'b0, INDEX_STATUS, 16'h0000, "STATUS read");
    access(1'b1, INDEX_TAG, 16'h0042, value, tries);
    check_read(INDEX_TAG, 16'h0042, "TAG");
    $display("tb_ring: pending transfer refused other requests");

    // Hold a commit while the reference is locked
    for (int i = 0; i < 8; i++) begin
      expect_accepted(1'b1, INDEX_REF_DATA0 + 10'(i), 16'(16'hA000 + i), "REF_DATA write");
    end
    write_register(INDEX_REF_ADDR, 16'h0105);
    commit_blocked = 1'b1;
    tries = 0;
    do begin
      send(make_beat(1'b1, INDEX_REF_COMMIT, 16'h0000), returned);
      tries++;
    end while (!returned[33] && tries < 20);
    if (!returned[33]) begin
      fail("REF_COMMIT not accepted while the reference is locked");
    end
    $display("tb_ring: REF_COMMIT accepted after %0d tries with the reference locked", tries);
    repeat (40) @(posedge clk);
    check_read(INDEX_STATUS, 16'h0004, "STATUS with a word held");
    check_read(INDEX_REF_ADDR, 16'h0105, "REF_ADDR with a word held");

    // Serve other requests while the word is held
    for (int i = 0; i < 8; i++) begin
      expect_accepted(1'b1, INDEX_REF_DATA0 + 10'(i), 16'(16'hB000 + i), "REF_DATA write with a word held");
    end
    write_register(INDEX_CFAR_GUARD, 16'h0005);
    check_read(INDEX_CFAR_GUARD, 16'h0005, "CFAR_GUARD with a word held");
    check_read(INDEX_SYMBOLS, 16'h0003, "SYMBOLS with a word held");

    // Keep a further commit and a REF_ADDR write waiting. A ring reset drops
    // each one's open transfer and keeps the held word, so the REF_ADDR write
    // is refused for the held word alone and nothing else is written later.
    expect_waiting(INDEX_REF_COMMIT, 16'h0000, "second REF_COMMIT");
    reset_ring_while_held("the second REF_COMMIT");
    expect_waiting(INDEX_REF_ADDR, 16'h01A0, "REF_ADDR write");
    reset_ring_while_held("the REF_ADDR write");
    if (commits != 0) begin
      fail($sformatf("%0d commit pulses while the reference is locked", commits));
    end
    $display("tb_ring: word held while locked, further commit and REF_ADDR write waited");

    // Write the held word once the lock ends
    commit_blocked = 1'b0;
    repeat (4) @(posedge clk);
    #1;
    if (commits == 0) begin
      fail("no commit pulse within 4 cycles of the lock's end");
    end
    repeat (60) @(posedge clk);
    if (commits != 1 || last_commit_address !== 9'h105
        || last_commit_data !== {16'hA007, 16'hA006, 16'hA005, 16'hA004, 16'hA003, 16'hA002, 16'hA001, 16'hA000}) begin
      fail($sformatf("%0d commit pulses, the last at %h with %h", commits, last_commit_address, last_commit_data));
    end
    check_read(INDEX_REF_ADDR, 16'h0106, "REF_ADDR after the held word");
    check_read(INDEX_STATUS, 16'h0000, "STATUS after the held word");
    $display("tb_ring: held word written once when the lock ended");

    // Refuse during a ring reset and accept in the first open cycle
    ring_rst_n = 1'b0;
    for (int c = 0; c < 8; c++) begin
      @(negedge ring_clk);
      ring_in = make_beat(1'b0, INDEX_ID, 16'h0000);
    end
    ring_rst_n = 1'b1;
    first_acceptance(ring_edges, cycle);
    $display("tb_ring: first request accepted %0d ring cycles after ring_rst_n rose", cycle);
    if (cycle < 0 || cycle > 4) begin
      fail("ring not open within 4 ring cycles");
    end
    check_read(INDEX_REF_DATA0, 16'h0000, "REF_DATA0 after a ring reset");
    check_read(INDEX_TAG, 16'h0042, "TAG after a ring reset");

    // Refuse during a core reset, then accept once CORE_RESET falls
    rst_n = 1'b0;
    repeat (20) @(posedge clk);
    send(make_beat(1'b0, INDEX_ID, 16'h0000), returned);
    send(make_beat(1'b0, INDEX_STATUS, 16'h0000), returned);
    if (returned[33]) begin
      fail("STATUS read accepted during a core reset");
    end
    send(make_beat(1'b1, INDEX_TAG, 16'h0011), returned);
    if (returned[33]) begin
      fail("TAG write accepted during a core reset");
    end
    repeat (128) @(posedge clk);
    rst_n = 1'b1;
    first_acceptance(ring_edges, cycle);
    $display("tb_ring: first request accepted %0d ring cycles after rst_n rose", cycle);
    if (cycle < 0 || cycle > 4) begin
      fail("ring not open within 4 ring cycles of the core reset");
    end
    check_read(INDEX_TAG, 16'h0000, "TAG after a core reset");

    // Order of requests from three masters just after a transfer closes
    ring_order();

    // Resets in each cycle of a transfer
    for (int which = 0; which < 3; which++) begin
      for (int delay = 0; delay < 64; delay++) begin
        reset_in_transfer(delay, which);
      end
      $display("tb_ring: %s reset in each cycle of a transfer checked", which == 0 ? "core" : which == 1 ? "ring" : "core and ring");
    end

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_ring: %0d errors", errors);
    end
    $finish;
  end

endmodule
