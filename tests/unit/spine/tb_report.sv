// Report queue bench

module tb_report;
  import srs_pkg::*;

  typedef struct {
    logic [63:0] beat [3];
    longint      accepted;
    bit          into_empty;
  } expected_t;

  typedef enum int {READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_ALWAYS, READY_NEVER} ready_mode_e;

  logic                  clk = 1'b0;
  logic                  rst_n = 1'b0;
  logic                  push = 1'b0;
  logic [7:0]            tag = '0;
  logic                  found = 1'b0;
  logic [11:0]           edge_delay = '0;
  logic [11:0]           peak_lag = '0;
  logic [33:0]           peak_value = '0;
  logic [39:0]           noise_sum = '0;
  logic [5:0]            noise_cells = '0;
  logic                  clear_overflow = 1'b0;
  logic                  overflow;
  logic [7:0]            drop_count;
  logic [63:0]           rpt_tdata;
  logic                  rpt_tvalid;
  logic                  rpt_tready = 1'b0;
  logic                  rpt_tlast;

  expected_t             queue [$];
  int                    beat_index = 0;
  int                    model_drops = 0;
  bit                    model_overflow = 0;
  int                    errors = 0;
  int                    taken = 0;
  int                    pushed = 0;
  int                    corrupt = 0;
  longint                edge_count = 0;
  bit                    ready_before = 0;
  bit                    ready_before_that = 0;
  bit                    fresh_after_reset = 0;
  bit                    check_ready_paths = 1;

  // Stimulus knobs
  ready_mode_e           ready_mode = READY_RANDOM;
  int                    ready_percent = 50;
  int                    push_percent = 2;
  int                    push_period = 0;
  int                    clear_permille = 1;
  int                    stall_left = 0;
  int                    open_left = 0;

  // Coverage of the cases the rules single out
  int                    due_checks = 0;
  int                    latency_checks = 0;
  int                    back_to_back = 0;
  int                    dropped_at_last_take = 0;
  int                    accepted_after_last_take = 0;
  int                    resets_with_skid_full = 0;
  int                    resets_mid_report = 0;
  int                    ready_path_checks = 0;
  bit                    last_take_before = 0;

  srs_report u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .port_rst_n      (rst_n),
    .push            (push),
    .tag             (tag),
    .found           (found),
    .edge_delay      (edge_delay),
    .peak_lag        (peak_lag),
    .peak_value      (peak_value),
    .noise_sum       (noise_sum),
    .noise_cells     (noise_cells),
    .clear_overflow  (clear_overflow),
    .overflow        (overflow),
    .drop_count      (drop_count),
    .rpt_tdata       (rpt_tdata),
    .rpt_tvalid      (rpt_tvalid),
    .rpt_tready      (rpt_tready),
    .rpt_tlast       (rpt_tlast)
  );

  always #452 clk = ~clk;

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // Stream rules
  valid_held: assert property (@(posedge clk) disable iff (!rst_n)
    rpt_tvalid && !rpt_tready |=> rpt_tvalid)
    else fail("valid_held: rpt_tvalid fell before the beat was taken");

  data_held: assert property (@(posedge clk) disable iff (!rst_n)
    rpt_tvalid && !rpt_tready |=> $stable(rpt_tdata))
    else fail("data_held: rpt_tdata changed while the beat was stalled");

  last_held: assert property (@(posedge clk) disable iff (!rst_n)
    rpt_tvalid && !rpt_tready |=> $stable(rpt_tlast))
    else fail("last_held: rpt_tlast changed while the beat was stalled");

  // Check the beats and the queue model at each edge
  always @(posedge clk) begin
    bit pop_now;
    edge_count++;

    if (!rst_n) begin
      // Withdraw the beat and lose everything held
      if (rpt_tvalid !== 1'b0) begin
        fail("reset: rpt_tvalid high during the core reset");
      end
      queue.delete();
      beat_index = 0;
      model_drops = 0;
      model_overflow = 0;
      fresh_after_reset = 1;
      last_take_before = 0;
    end else begin
      // Expect a waiting beat at once under continuous ready, and the first
      // beat of a report into an empty block at the second edge after its push
      if (queue.size() != 0) begin
        if (ready_before && ready_before_that && queue[0].accepted <= edge_count - 2) begin
          due_checks++;
          if (rpt_tvalid !== 1'b1) begin
            fail($sformatf("beat_rate: no beat under continuous ready with beat %0d of a report waiting", beat_index));
          end
          if (beat_index == 0 && rpt_tvalid === 1'b1 && rpt_tready && last_take_before) begin
            back_to_back++;
          end
        end
        if (queue[0].into_empty && beat_index == 0 && queue[0].accepted == edge_count - 2) begin
          latency_checks++;
          if (rpt_tvalid !== 1'b1) begin
            fail("beat_rate: first beat of a report into an empty block not valid at the second edge");
          end
        end
      end

      // Compare each beat taken with the next one expected
      pop_now = rpt_tvalid && rpt_tready && rpt_tlast;
      if (rpt_tvalid && rpt_tready) begin
        taken++;
        if (fresh_after_reset && (queue.size() == 0 || beat_index != 0 || rpt_tdata !== queue[0].beat[0])) begin
          fail($sformatf("reset: first beat after the reset is %h, not the first beat of a new report", rpt_tdata));
        end else if (queue.size() == 0) begin
          fail($sformatf("scoreboard: beat %h taken with no report held", rpt_tdata));
        end else begin
          if (rpt_tdata !== queue[0].beat[beat_index]) begin
            fail($sformatf("scoreboard: beat %0d lost, repeated or reordered, got %h, expected %h", beat_index, rpt_tdata,
                           queue[0].beat[beat_index]));
          end
          if (rpt_tlast !== (beat_index == 2)) begin
            fail($sformatf("scoreboard: rpt_tlast %0d on beat %0d", rpt_tlast, beat_index));
          end
          beat_index = (beat_index + 1) % 3;
        end
        fresh_after_reset = 0;
      end

      if (clear_overflow) begin
        model_overflow = 0;
        model_drops = 0;
      end

      // A report is held until the edge after its last beat is taken, so a
      // push at the edge of that take still sees it
      if (push) begin
        expected_t e;
        pushed++;
        e.beat[0] = {20'd0, peak_lag, 4'd0, edge_delay, 7'd0, found, tag};
        e.beat[1] = {30'd0, peak_value};
        e.beat[2] = {18'd0, noise_cells, noise_sum};
        e.accepted = edge_count;
        e.into_empty = (queue.size() == 0);
        if (corrupt == 1 && pushed == 5) begin
          e.beat[2][0] = ~e.beat[2][0];
        end
        if (queue.size() == 2) begin
          model_overflow = 1;
          if (model_drops < 255) begin
            model_drops++;
          end
          if (pop_now) begin
            dropped_at_last_take++;
          end
        end else begin
          queue.push_back(e);
          if (last_take_before && queue.size() == 2) begin
            accepted_after_last_take++;
          end
        end
      end
      if (pop_now) begin
        void'(queue.pop_front());
      end
      last_take_before = pop_now;
    end

    ready_before_that = ready_before;
    ready_before = rpt_tready;
  end

  always @(negedge clk) begin
    if (rst_n && (overflow !== model_overflow || drop_count !== 8'(model_drops))) begin
      fail($sformatf("drops: overflow %0d drops %0d, expected %0d and %0d", overflow, drop_count, model_overflow,
                     model_drops));
    end
  end

  // Flip rpt_tready in mid-cycle and expect no output and no input of the
  // queue's registers to follow it. Only the stage's own registers may see
  // rpt_tready, and a path to the queue gives the same port behaviour.
  always @(negedge clk) begin
    if (check_ready_paths && rst_n) begin
      logic        ready_now;
      logic [65:0] outputs;
      logic [2:0]  queue_inputs;
      #200;
      ready_now = rpt_tready;
      outputs = {rpt_tvalid, rpt_tlast, rpt_tdata};
      queue_inputs = {u_dut.beat_take, u_dut.pop, u_dut.drop};
      rpt_tready = ~ready_now;
      #1;
      ready_path_checks++;
      if ({rpt_tvalid, rpt_tlast, rpt_tdata} !== outputs) begin
        fail("ready_paths: an output follows rpt_tready within the cycle");
      end
      if ({u_dut.beat_take, u_dut.pop, u_dut.drop} !== queue_inputs) begin
        fail("ready_paths: the queue's registers see rpt_tready");
      end
      rpt_tready = ready_now;
    end
  end

  // Change a waiting beat once, to see the stream checks fail
  initial begin
    if ($test$plusargs("corrupt=2")) begin
      wait (rst_n);
      repeat (100) @(negedge clk);
      wait (rpt_tvalid);
      @(negedge clk);
      force rpt_tready = 1'b0;
      @(negedge clk);
      force rpt_tdata = ~u_dut.rpt_tdata;
      @(negedge clk);
      release rpt_tdata;
      @(negedge clk);
      release rpt_tready;
    end
  end

  // Draw the next ready
  function automatic logic next_ready();
    case (ready_mode)
      READY_TOGGLE: return ~rpt_tready;
      READY_ALWAYS: return 1'b1;
      READY_NEVER: return 1'b0;
      READY_STALLS: begin
        if (stall_left > 0) begin
          stall_left--;
          return 1'b0;
        end
        if (open_left > 0) begin
          open_left--;
          return 1'b1;
        end
        stall_left = $urandom_range(4000, 1000);
        open_left = $urandom_range(60, 1);
        return 1'b0;
      end
      default: return ($urandom_range(99, 0) < ready_percent);
    endcase
  endfunction

  // Draw a report's fields
  task automatic draw_report();
    tag = 8'($urandom());
    found = 1'($urandom());
    edge_delay = 12'($urandom());
    peak_lag = 12'($urandom());
    peak_value = {2'($urandom()), 32'($urandom())};
    noise_sum = {8'($urandom()), 32'($urandom())};
    noise_cells = 6'($urandom());
  endtask

  // Drive random or periodic reports and the ready pattern
  task automatic run_phase(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      if (push_period > 0) begin
        push = (c % push_period == 0);
      end else begin
        push = ($urandom_range(99, 0) < push_percent);
      end
      draw_report();
      rpt_tready = next_ready();
      clear_overflow = ($urandom_range(999, 0) < clear_permille);
    end
    @(negedge clk);
    push = 1'b0;
    clear_overflow = 1'b0;
  endtask

  // Push one report in the coming cycle
  task automatic push_one();
    @(negedge clk);
    push = 1'b1;
    draw_report();
    @(negedge clk);
    push = 1'b0;
  endtask

  // Two reports held, then pushes at the edge that takes the last beat of
  // the first and at the edge after
  task automatic push_at_last_take();
    rpt_tready = 1'b0;
    push_one();
    repeat (2) push_one();
    repeat (10) @(negedge clk);
    rpt_tready = 1'b1;
    while (!(rpt_tvalid && rpt_tlast)) begin
      @(negedge clk);
    end
    push = 1'b1;
    draw_report();
    @(negedge clk);
    draw_report();
    @(negedge clk);
    push = 1'b0;
    repeat (10) @(negedge clk);
  endtask

  // Core reset with the given ready before and during it
  task automatic core_reset(input ready_mode_e during, input int cycles);
    ready_mode = during;
    rst_n = 1'b0;
    #1;
    if (rpt_tvalid !== 1'b0) begin
      fail("reset: rpt_tvalid high in the first cycle of the reset");
    end
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      rpt_tready = next_ready();
    end
    rst_n = 1'b1;
  endtask

  // A report in the stage with the output stalled and the skid register
  // full, then a reset with the ready low and random across it
  task automatic reset_with_skid_full(input ready_mode_e during);
    rpt_tready = 1'b0;
    ready_mode = READY_NEVER;
    push_one();
    push_one();
    repeat (6) @(negedge clk);
    if (!(rpt_tvalid && u_dut.skid_valid)) begin
      fail("reset: no beat stalled in the output with the skid register full");
    end
    resets_with_skid_full++;
    core_reset(during, $urandom_range(8, 2));
  endtask

  // A report part sent under a random ready, then a reset
  task automatic reset_mid_report(input ready_mode_e during);
    ready_mode = READY_RANDOM;
    ready_percent = 50;
    push_one();
    while (!(rpt_tvalid && rpt_tready && !rpt_tlast)) begin
      @(negedge clk);
      rpt_tready = next_ready();
    end
    @(negedge clk);
    resets_mid_report++;
    core_reset(during, $urandom_range(8, 2));
  endtask

  task automatic expect_seen(input int count, input string what);
    if (count == 0) begin
      fail($sformatf("coverage: %s never happened", what));
    end
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    void'($value$plusargs("ready_paths=%d", check_ready_paths));
    $display("tb_report: seed %0d", seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // Back-to-back reports under continuous ready
    ready_mode = READY_ALWAYS;
    push_period = 3;
    run_phase(3000);
    push_period = 0;
    push_percent = 25;
    run_phase(3000);
    $display("tb_report: continuous ready, %0d pushed, %0d beats taken, %0d back to back, %0d dropped", pushed, taken,
             back_to_back, drop_count);

    ready_mode = READY_RANDOM;
    ready_percent = 70;
    push_percent = 3;
    run_phase(8000);
    $display("tb_report: light load, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    ready_percent = 20;
    push_percent = 10;
    run_phase(8000);
    $display("tb_report: heavy load, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    ready_mode = READY_TOGGLE;
    push_percent = 8;
    run_phase(6000);
    $display("tb_report: ready toggling, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    ready_mode = READY_STALLS;
    push_percent = 1;
    run_phase(16000);
    $display("tb_report: long stalls, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    // Pushes at the take of a last beat with two reports held
    ready_mode = READY_ALWAYS;
    push_percent = 0;
    run_phase(20);
    for (int i = 0; i < 4; i++) begin
      push_at_last_take();
    end
    $display("tb_report: %0d pushes dropped at the take of a last beat, %0d accepted at the edge after",
             dropped_at_last_take, accepted_after_last_take);

    // Saturate the drop count with the consumer stalled
    ready_mode = READY_NEVER;
    push_percent = 50;
    clear_permille = 0;
    run_phase(2000);
    $display("tb_report: stalled, drop count %0d", drop_count);
    if (drop_count !== 8'd255) begin
      fail("drops: drop count did not saturate at 255");
    end

    // Clear the overflow
    @(negedge clk);
    clear_overflow = 1'b1;
    @(negedge clk);
    clear_overflow = 1'b0;
    @(negedge clk);
    if (overflow !== 1'b0 || drop_count !== 8'd0) begin
      fail("drops: CLEAR_OVERFLOW left the status set");
    end

    // Core resets with a beat waiting: ready low or random across them
    clear_permille = 1;
    ready_mode = READY_NEVER;
    run_phase(20);
    core_reset(READY_NEVER, 4);
    for (int i = 0; i < 3; i++) begin
      reset_with_skid_full(READY_NEVER);
      ready_mode = READY_RANDOM;
      push_percent = 5;
      run_phase(300);
      reset_with_skid_full(READY_RANDOM);
      ready_mode = READY_STALLS;
      stall_left = 0;
      run_phase(300);
      reset_mid_report(READY_NEVER);
      ready_mode = READY_ALWAYS;
      run_phase(300);
      reset_mid_report(READY_RANDOM);
      ready_mode = READY_TOGGLE;
      run_phase(300);
    end
    $display("tb_report: %0d resets with the skid register full, %0d in mid-report", resets_with_skid_full,
             resets_mid_report);

    ready_mode = READY_RANDOM;
    ready_percent = 60;
    push_percent = 5;
    run_phase(3000);
    ready_mode = READY_ALWAYS;
    push_percent = 0;
    run_phase(100);
    if (queue.size() != 0) begin
      fail($sformatf("scoreboard: %0d reports left after draining", queue.size()));
    end
    $display("tb_report: after the resets, %0d pushed, %0d beats taken", pushed, taken);

    // Each rule must have been exercised
    expect_seen(due_checks, "a beat due under continuous ready");
    expect_seen(back_to_back, "a report back to back with the one before");
    expect_seen(latency_checks, "a report into an empty block");
    expect_seen(dropped_at_last_take, "a push dropped at the take of a last beat");
    expect_seen(accepted_after_last_take, "a push accepted at the edge after a last beat");
    if (check_ready_paths) begin
      expect_seen(ready_path_checks, "a ready path check");
    end
    $display("tb_report: %0d beat-rate checks, %0d latency checks, %0d ready-path checks", due_checks, latency_checks,
             ready_path_checks);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_report: %0d errors", errors);
    end
    $finish;
  end

endmodule
