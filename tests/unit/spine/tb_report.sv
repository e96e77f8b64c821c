// Report queue bench

module tb_report;
  import srs_pkg::*;

  localparam int LAG_BITS = (LAGS > 1024) ? 11 : 10;

  typedef struct {
    logic [63:0] beat [3];
  } expected_t;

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
  int                    ready_percent = 50;
  int                    push_percent = 2;
  bit                    held_valid = 0;
  logic [63:0]           held_data;
  logic                  held_last;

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

  // Hold a beat until it is taken
  hold_beat: assert property (@(posedge clk) disable iff (!rst_n)
    rpt_tvalid && !rpt_tready |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast))
    else fail("stream rule broken: beat not held");

  function automatic void fail(string text);
    $error("%s", text);
    errors++;
  endfunction

  // Check the stream rules and the queue model at each edge
  always @(posedge clk) begin
    if (rst_n) begin
      bit pop_now;
      if (held_valid && !(rpt_tvalid && rpt_tdata === held_data && rpt_tlast === held_last)) begin
        fail("beat changed or withdrawn before it was taken");
      end
      held_valid = rpt_tvalid && !rpt_tready;
      held_data = rpt_tdata;
      held_last = rpt_tlast;
      pop_now = rpt_tvalid && rpt_tready && rpt_tlast;
      if (rpt_tvalid && rpt_tready) begin
        taken++;
        if (queue.size() == 0) begin
          fail("beat with no report held");
        end else begin
          if (rpt_tdata !== queue[0].beat[beat_index]) begin
            fail($sformatf("beat %0d: got %h, expected %h", beat_index, rpt_tdata, queue[0].beat[beat_index]));
          end
          if (rpt_tlast !== (beat_index == 2)) begin
            fail($sformatf("tlast %0d on beat %0d", rpt_tlast, beat_index));
          end
          beat_index = (beat_index + 1) % 3;
        end
      end
      if (clear_overflow) begin
        model_overflow = 0;
        model_drops = 0;
      end
      if (push) begin
        expected_t e;
        pushed++;
        e.beat[0] = {20'd0, peak_lag, 4'd0, edge_delay, 7'd0, found, tag};
        e.beat[1] = {30'd0, peak_value};
        e.beat[2] = {18'd0, noise_cells, noise_sum};
        if (corrupt == 1 && pushed == 5) begin
          e.beat[2][0] = ~e.beat[2][0];
        end
        if (queue.size() == 2 && !pop_now) begin
          model_overflow = 1;
          if (model_drops < 255) begin
            model_drops++;
          end
        end else begin
          queue.push_back(e);
        end
      end
      if (pop_now) begin
        void'(queue.pop_front());
      end
    end
  end

  always @(negedge clk) begin
    if (rst_n && (overflow !== model_overflow || drop_count !== 8'(model_drops))) begin
      fail($sformatf("overflow %0d drops %0d, expected %0d and %0d", overflow, drop_count, model_overflow, model_drops));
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

  // Drive random reports and back-pressure
  task automatic run_phase(input int cycles);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      push = ($urandom_range(99, 0) < push_percent);
      tag = 8'($urandom());
      found = 1'($urandom());
      edge_delay = 12'($urandom());
      peak_lag = 12'($urandom());
      peak_value = {2'($urandom()), 32'($urandom())};
      noise_sum = {8'($urandom()), 32'($urandom())};
      noise_cells = 6'($urandom());
      rpt_tready = ($urandom_range(99, 0) < ready_percent);
      clear_overflow = ($urandom_range(999, 0) == 0);
    end
    @(negedge clk);
    push = 1'b0;
    clear_overflow = 1'b0;
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    void'($value$plusargs("corrupt=%d", corrupt));
    $display("tb_report: seed %0d", seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    ready_percent = 70;
    push_percent = 3;
    run_phase(20000);
    $display("tb_report: light load, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    ready_percent = 20;
    push_percent = 10;
    run_phase(20000);
    $display("tb_report: heavy load, %0d pushed, %0d beats taken, %0d dropped", pushed, taken, drop_count);

    // Saturate the drop count with the consumer stalled
    ready_percent = 0;
    push_percent = 50;
    run_phase(2000);
    $display("tb_report: stalled, drop count %0d", drop_count);
    if (drop_count !== 8'd255) begin
      fail("drop count did not saturate at 255");
    end

    // Clear the overflow
    @(negedge clk);
    clear_overflow = 1'b1;
    @(negedge clk);
    clear_overflow = 1'b0;
    @(negedge clk);
    if (overflow !== 1'b0 || drop_count !== 8'd0) begin
      fail("CLEAR_OVERFLOW left the status set");
    end

    // Reset with a beat waiting: tvalid must fall in the same cycle
    @(negedge clk);
    if (!rpt_tvalid) begin
      fail("no beat waiting before the reset");
    end
    rst_n = 1'b0;
    #1;
    if (rpt_tvalid !== 1'b0) begin
      fail("rpt_tvalid high in the first cycle of the reset");
    end
    queue.delete();
    beat_index = 0;
    model_drops = 0;
    model_overflow = 0;
    held_valid = 0;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    ready_percent = 60;
    push_percent = 5;
    run_phase(5000);
    ready_percent = 100;
    push_percent = 0;
    run_phase(100);
    if (queue.size() != 0) begin
      fail($sformatf("%0d reports left after draining", queue.size()));
    end
    $display("tb_report: after reset, %0d pushed, %0d beats taken", pushed, taken);

    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "tb_report: %0d errors", errors);
    end
    $finish;
  end

endmodule
