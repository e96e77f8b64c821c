// Held-report flag of the report queue

module tb_held;

  localparam int CYCLES = 100000;

  typedef enum int {READY_RANDOM, READY_ALWAYS, READY_NEVER, READY_STALL_LAST} ready_mode_e;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         push = 1'b0;
  logic [7:0]   tag = '0;
  logic         clear_overflow = 1'b0;
  logic         overflow;
  logic [7:0]   drop_count;
  logic         held;
  logic [63:0]  rpt_tdata;
  logic         rpt_tvalid;
  logic         rpt_tready = 1'b0;
  logic         rpt_tlast;

  ready_mode_e  ready_mode = READY_RANDOM;
  int           held_count = 0;
  bit           expected = 1'b0;
  bit           after_reset = 1'b0;
  bit           in_reset = 1'b0;
  bit           started = 1'b0;
  bit           last_in_stage = 1'b0;
  int           count_before = 0;
  int           errors = 0;

  // Cases the checks must meet
  int           resets_held = 0;
  int           resets_last_in_stage = 0;
  int           last_stalled = 0;
  int           two_held = 0;
  int           drops = 0;
  int           rises = 0;
  int           falls = 0;

  always #0.5 clk = ~clk;

  srs_report u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .port_rst_n     (rst_n),
    .push           (push),
    .tag            (tag),
    .found          (1'b1),
    .edge_delay     (12'd100),
    .peak_lag       (12'd100),
    .peak_value     (34'd5),
    .noise_sum      (40'd7),
    .noise_cells    (6'd32),
    .clear_overflow (clear_overflow),
    .overflow       (overflow),
    .drop_count     (drop_count),
    .held           (held),
    .rpt_tdata      (rpt_tdata),
    .rpt_tvalid     (rpt_tvalid),
    .rpt_tready     (rpt_tready),
    .rpt_tlast      (rpt_tlast)
  );

  function automatic void fail(string name, string text);
    errors++;
    if (errors <= 10) begin
      $error("%s: %s", name, text);
    end
  endfunction

  // Count the reports held at the ports, and judge held one edge behind
  // that count. At the first edge of a reset both clear together.
  always @(posedge clk) begin
    bit last_taken;

    if (started && held !== expected) begin
      if (after_reset) begin
        fail("reset_clear", $sformatf("held is %b after the first reset edge, where the queue has cleared", held));
      end else begin
        fail("held_follows", $sformatf("held is %b one edge after %0d reports were held at the ports", held,
                                       count_before));
      end
    end

    if (!rst_n) begin
      if (!in_reset) begin
        if (held_count != 0) begin
          resets_held++;
        end
        if (last_in_stage) begin
          resets_last_in_stage++;
        end
      end
      after_reset = !in_reset;
      in_reset = 1'b1;
      started = 1'b1;
      held_count = 0;
      count_before = 0;
      expected = 1'b0;
      last_in_stage = 1'b0;
    end else begin
      after_reset = 1'b0;
      in_reset = 1'b0;
      expected = (held_count != 0);
      count_before = held_count;

      // A report counts until the edge after its last beat is taken, so a
      // push at that edge still finds it held
      last_taken = rpt_tvalid && rpt_tready && rpt_tlast;
      if (held_count == 1 && rpt_tvalid && rpt_tlast && !rpt_tready) begin
        last_stalled++;
      end
      if (held_count == 2) begin
        two_held++;
      end
      if (push) begin
        if (held_count == 2) begin
          drops++;
        end else begin
          held_count++;
        end
      end
      if (last_taken) begin
        if (held_count == 0) begin
          fail("scoreboard", "a last beat taken with no report held");
        end else begin
          held_count--;
        end
      end
      last_in_stage = held_count == 1 && rpt_tvalid && rpt_tlast && !rpt_tready;
      if (!expected && held_count != 0) begin
        rises++;
      end
      if (expected && held_count == 0) begin
        falls++;
      end
    end
  end

  // Drive the consumer in the mode of the moment
  always @(negedge clk) begin
    case (ready_mode)
      READY_ALWAYS: rpt_tready = 1'b1;
      READY_NEVER: rpt_tready = 1'b0;
      READY_STALL_LAST: rpt_tready = !(rpt_tvalid && rpt_tlast) || ($urandom_range(0, 15) == 0);
      default: rpt_tready = 1'($urandom_range(0, 1));
    endcase
  end

  initial begin
    int seed;
    int mode_left;
    int reset_left;

    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // Reset, then release
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    $display("tb_held: reset released");

    // Random pushes, consumer modes and resets
    mode_left = 0;
    reset_left = 0;
    for (int c = 0; c < CYCLES; c++) begin
      @(negedge clk);
      if (mode_left == 0) begin
        ready_mode = ready_mode_e'($urandom_range(0, 3));
        mode_left = $urandom_range(20, 400);
      end
      mode_left--;
      push = rst_n && ($urandom_range(0, 39) == 0);
      tag = 8'($urandom);
      clear_overflow = ($urandom_range(0, 499) == 0);
      if (reset_left > 0) begin
        reset_left--;
        rst_n = (reset_left == 0);
      end else if ($urandom_range(0, 399) == 0 || (last_in_stage && $urandom_range(0, 49) == 0)) begin
        rst_n = 1'b0;
        reset_left = $urandom_range(1, 16);
      end
      if (c % 25000 == 24999) begin
        $display("tb_held: %0d cycles, %0d resets with a report held, %0d cycles stalled on a last beat",
                 c + 1, resets_held, last_stalled);
      end
    end
    push = 1'b0;
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    $display("tb_held: held rose %0d times and fell %0d times, %0d edges with two held, %0d drops", rises, falls,
             two_held, drops);
    $display("tb_held: resets with a report held %0d, with only a stalled last beat held %0d", resets_held,
             resets_last_in_stage);
    if (resets_held < 50 || resets_last_in_stage < 10 || last_stalled < 500 || two_held < 500 || drops < 50
        || rises < 250) begin
      fail("coverage", "too few of the cases above");
    end

    if (errors == 0) begin
      $display("tb_held: 1 passed, 0 failed");
      $finish;
    end else begin
      $fatal(1, "tb_held: 0 passed, 1 failed (%0d errors)", errors);
    end
  end

endmodule
