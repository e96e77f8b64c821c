// Report stream monitor

module srs_tb_monitor
  import srs_tb_pkg::*;
(
  input  logic            clk,
  input  logic            rst_n,
  input  longint unsigned cycle,
  input  logic [63:0]     rpt_tdata,
  input  logic            rpt_tvalid,
  output logic            rpt_tready,
  input  logic            rpt_tlast
);

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_BEATS} ready_mode_e;

  // No report can be ready this soon after a core reset, since an occasion
  // takes several symbols, so a beat in this window was held across the reset
  localparam int RESET_QUIET_CYCLES = 2000;

  // Reports taken, with the cycle at which each first showed valid
  report_t reports [$];
  longint unsigned report_cycle [$];
  report_t partial;
  int beat_index = 0;
  longint unsigned first_valid_cycle = 0;
  bit waiting = 1'b0;
  int report_total = 0;

  ready_mode_e ready_mode = READY_ALWAYS;
  bit checking = 1'b0;
  int since_fall = 0;
  int since_rise = 0;
  bit was_up = 1'b0;

  // Reports that the test knows to be waiting in the block
  int reports_waiting = 0;
  bit ready_before = 1'b0;
  bit ready_before_that = 1'b0;
  int stall_left = 0;
  int open_left = 0;

  // Beats that READY_BEATS still takes before it holds the consumer stalled
  int ready_beats = 0;

  initial begin
    rpt_tready = 1'b1;
    partial = '0;
  end

  // Hold each offered beat until it is taken
  valid_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rpt_tvalid && !rpt_tready |=> rpt_tvalid)
    else fail("valid_held: a stalled report beat was withdrawn");

  data_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rpt_tvalid && !rpt_tready |=> $stable(rpt_tdata))
    else fail("data_held: rpt_tdata of a stalled report beat changed");

  last_held: assert property (@(posedge clk) disable iff (rst_n !== 1'b1)
    rpt_tvalid && !rpt_tready |=> $stable(rpt_tlast))
    else fail("last_held: rpt_tlast of a stalled report beat changed");

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since_fall++;
      if (was_up && since_fall >= CORE_DOWN_EDGES && rpt_tvalid !== 1'b0) begin
        fail($sformatf("rpt_tvalid is %b %0d cycles into the core reset", rpt_tvalid, since_fall));
      end
      beat_index = 0;
      waiting = 1'b0;
      since_rise = 0;
    end else begin
      since_fall = 0;
      was_up = 1'b1;
      since_rise++;
    end

    // Check that nothing held across a core reset is sent after it
    if (rst_n === 1'b1 && since_rise <= RESET_QUIET_CYCLES && rpt_tvalid === 1'b1) begin
      fail($sformatf("reset: a report beat offered %0d cycles after the core reset", since_rise));
    end

    // Expect one beat a cycle under continuous ready, for the rest of a
    // report and for the reports known to wait behind it
    if (rst_n === 1'b1 && ready_before && ready_before_that && (beat_index != 0 || reports_waiting > 0) &&
        rpt_tvalid !== 1'b1) begin
      fail($sformatf("beat_rate: no beat under continuous ready, beat %0d of a report and %0d reports waiting",
                     beat_index, reports_waiting));
    end

    if (checking && rst_n === 1'b1) begin
      if ($isunknown({rpt_tvalid, rpt_tlast})) begin
        fail($sformatf("rpt_tvalid %b or rpt_tlast %b is unknown", rpt_tvalid, rpt_tlast));
      end
      if (rpt_tvalid && $isunknown(rpt_tdata)) begin
        fail($sformatf("rpt_tdata %h is unknown while valid", rpt_tdata));
      end
    end

    // Note when a report first offers a beat
    if (rst_n === 1'b1 && rpt_tvalid === 1'b1 && beat_index == 0 && !waiting) begin
      first_valid_cycle = cycle;
      waiting = 1'b1;
    end

    // Take a beat
    if (rst_n === 1'b1 && rpt_tvalid === 1'b1 && rpt_tready === 1'b1) begin
      if (rpt_tlast !== (beat_index == 2)) begin
        fail($sformatf("rpt_tlast is %b on beat %0d of a report", rpt_tlast, beat_index));
      end
      partial[beat_index] = rpt_tdata;
      if (beat_index == 2) begin
        reports.push_back(partial);
        report_cycle.push_back(first_valid_cycle);
        report_total++;
        if (reports_waiting > 0) begin
          reports_waiting--;
        end
        note($sformatf("report %0d received: %s", report_total, report_text(partial)));
        beat_index = 0;
        waiting = 1'b0;
      end else begin
        beat_index++;
      end
      if (ready_beats > 0) begin
        ready_beats--;
      end
    end

    // Drive the ready for the next edge
    ready_before_that = ready_before;
    ready_before = (rpt_tready === 1'b1);
    case (ready_mode)
      READY_NEVER: rpt_tready <= 1'b0;
      READY_RANDOM: rpt_tready <= (random_next() % 3) != 0;
      READY_TOGGLE: rpt_tready <= !rpt_tready;
      READY_STALLS: rpt_tready <= stalls_next();
      READY_BEATS: rpt_tready <= ready_beats > 0;
      default: rpt_tready <= 1'b1;
    endcase
  end

  // Long stalls of thousands of cycles between short open windows
  function automatic logic stalls_next();
    if (stall_left > 0) begin
      stall_left--;
      return 1'b0;
    end
    if (open_left > 0) begin
      open_left--;
      return 1'b1;
    end
    stall_left = random_range(2000, 8000);
    open_left = random_range(1, 20);
    return 1'b0;
  endfunction

  // Wait for a report until a cycle limit
  task automatic wait_report(input longint unsigned limit, output report_t report,
                             output longint unsigned first_cycle, input string what);
    while (reports.size() == 0) begin
      if (cycle >= limit) begin
        fail($sformatf("no report for %s by cycle %0d", what, limit));
      end
      @(posedge clk);
    end
    report = reports.pop_front();
    first_cycle = report_cycle.pop_front();
  endtask

endmodule
