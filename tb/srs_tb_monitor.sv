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

  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_e;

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
  bit was_up = 1'b0;

  initial begin
    rpt_tready = 1'b1;
    partial = '0;
  end

  // Hold each offered beat until it is taken
  property beat_held;
    @(posedge clk) disable iff (rst_n !== 1'b1)
      rpt_tvalid && !rpt_tready |=> rpt_tvalid && $stable(rpt_tdata) && $stable(rpt_tlast);
  endproperty

  assert property (beat_held)
    else fail("a stalled report beat changed or was withdrawn");

  always @(posedge clk) begin
    if (rst_n !== 1'b1) begin
      since_fall++;
      if (was_up && since_fall >= CORE_DOWN_EDGES && rpt_tvalid !== 1'b0) begin
        fail($sformatf("rpt_tvalid is %b %0d cycles into the core reset", rpt_tvalid, since_fall));
      end
      beat_index = 0;
      waiting = 1'b0;
    end else begin
      since_fall = 0;
      was_up = 1'b1;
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
        note($sformatf("report %0d received: %s", report_total, report_text(partial)));
        beat_index = 0;
        waiting = 1'b0;
      end else begin
        beat_index++;
      end
    end

    // Drive the ready for the next edge
    case (ready_mode)
      READY_NEVER: rpt_tready <= 1'b0;
      READY_RANDOM: rpt_tready <= (random_next() % 3) != 0;
      default: rpt_tready <= 1'b1;
    endcase
  end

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
