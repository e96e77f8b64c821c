Release 1.5 bench: revision and held reports

The release's RTL change adds the REVISION register at index 0x002 and
STATUS bit 7, REPORT_HELD (eco/rtl.patch). This patch brings the bench to
that behaviour. STATUS reads now allow bit 7, and the start-up takes 0x003
as its unlisted index. A checker in srs_tb.sv holds REPORT_HELD high in
every accepted STATUS read that the report ports show to be due. The new
tests are revision, report_held (one report held, two, and a third
dropped) and report_held_resets (a ring reset alone, then a core reset
alone, with a report held). They join the entries of mbist, backpressure
and resets in the sign-off list. The monitor gains a ready mode that takes
a given number of beats, and faults 28 to 31 show the new checks failing.

Made with diff -ruN from an edited copy of tb/. make eco-src applies it with
patch -p1 -d build/eco/src after eco/rtl.patch.

--- a/tb/run_bench.sh
+++ b/tb/run_bench.sh
@@ -26,14 +26,14 @@
 # One entry per run, as the sign-off configuration lists them
 runs=(
   "+test=workload +seed=1"
-  "+test=mbist +seed=2"
+  "+test=mbist,revision +seed=2"
   "+test=image +seed=3"
   "+test=long_prefix +seed=4"
   "+test=reference_write +seed=5"
-  "+test=resets +seed=6"
+  "+test=resets,report_held_resets +seed=6"
   "+test=reset_cdc +seed=7"
   "+test=settings +seed=8"
-  "+test=backpressure +seed=9"
+  "+test=backpressure,report_held +seed=9"
   "+test=late +seed=10"
   "+test=comb +seed=11"
   "+test=commit_open,commit_open_bist,held_requests,held_resets,lock_end,reset_overlap +seed=12"
@@ -130,6 +130,10 @@
   "25 backpressure last_held"
   "26 workload beat_rate"
   "27 mbist reset: a report beat offered"
+  "28 report_held REPORT_HELD set in the STATUS read driven at .* after the last beat was taken"
+  "29 report_held_resets ring reset with a report held: STATUS read taken at .* REPORT_HELD 0 where 1"
+  "30 revision REVISION read accepted while a core transfer is open"
+  "31 report_held REPORT_HELD set in the STATUS read driven at .* before the first report was queued"
 )
 
 # Expect a run to end in a failure that names the check
--- a/tb/srs_tb.sv
+++ b/tb/srs_tb.sv
@@ -198,6 +198,91 @@
   end
 
   // ------------------------------------------------------------------
+  // Held reports
+
+  // Spans in which the DUT's report ports show a report held: from the clk
+  // edge that first samples rpt_tvalid high to the edge that takes the last
+  // beat before rpt_tvalid stays low, or to the first edge of a core reset
+  localparam real SPAN_OPEN = 1.0e18;
+  realtime span_start [$];
+  realtime span_end [$];
+  bit span_open = 1'b0;
+  bit last_taken = 1'b0;
+  realtime last_take_time = 0.0;
+  int held_reads_judged = 0;
+
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1) begin
+      // The queue may clear at once with the reset, so end the span one cycle early
+      if (span_open) begin
+        span_end[span_end.size() - 1] = $realtime - CLK_PERIOD_NS;
+        span_open = 1'b0;
+      end
+      last_taken = 1'b0;
+    end else begin
+      if (span_open && last_taken && dut_rpt_tvalid !== 1'b1) begin
+        span_end[span_end.size() - 1] = last_take_time;
+        span_open = 1'b0;
+      end
+      if (!span_open && dut_rpt_tvalid === 1'b1) begin
+        span_start.push_back($realtime);
+        span_end.push_back(SPAN_OPEN);
+        span_open = 1'b1;
+        while (span_start.size() > 8) begin
+          void'(span_start.pop_front());
+          void'(span_end.pop_front());
+        end
+      end
+      last_taken = dut_rpt_tvalid === 1'b1 && dut_rpt_tready === 1'b1 && dut_rpt_tlast === 1'b1;
+      if (last_taken) begin
+        last_take_time = $realtime;
+      end
+    end
+  end
+
+  // Judge REPORT_HELD in every accepted STATUS read driven while a span
+  // holds a report. The register and the synchronizer add one clk cycle and
+  // two ring_clk cycles to the span's start, and a read driven one ring_clk
+  // cycle before the count can fall still shows it high. Each read is judged
+  // one ring edge after it returns, so that a test's own check of the same
+  // read comes first.
+  logic [35:0] held_in_seen;
+  logic [35:0] held_entered;
+  bit held_pending = 1'b0;
+  bit held_value;
+  realtime held_driven;
+
+  initial begin
+    held_in_seen = '0;
+    held_entered = '0;
+  end
+
+  always @(posedge ring_clk) begin
+    if (held_pending) begin
+      held_pending = 1'b0;
+      foreach (span_start[i]) begin
+        if (held_driven >= span_start[i] + 2 * RING_PERIOD_NS &&
+            held_driven <= span_end[i] + CLK_PERIOD_NS - RING_PERIOD_NS) begin
+          held_reads_judged++;
+          held_shown: assert (held_value === 1'b1)
+            else fail($sformatf("held_shown: STATUS read driven at %0t reads REPORT_HELD %b, with a report offered from %0t%s",
+                                held_driven, held_value, span_start[i],
+                                (span_end[i] == SPAN_OPEN) ? " and still held"
+                                                           : $sformatf(" until %0t", span_end[i])));
+        end
+      end
+    end
+    if (is_request(held_entered) && !held_entered[RING_WRITE] && held_entered[25:16] == REG_STATUS &&
+        ring_out[RING_ACCEPT] === 1'b1) begin
+      held_pending = 1'b1;
+      held_value = ring_out[ST_REPORT_HELD];
+      held_driven = $realtime - 3 * RING_PERIOD_NS;
+    end
+    held_in_seen <= ring_in;
+    held_entered <= held_in_seen;
+  end
+
+  // ------------------------------------------------------------------
   // Register access
 
   task automatic read_reg(input logic [9:0] index, output logic [15:0] value);
@@ -218,7 +303,7 @@
 
   task automatic read_status(output logic [15:0] status);
     read_reg(REG_STATUS, status);
-    if (status[15:7] !== '0) begin
+    if (status[15:8] !== '0) begin
       fail($sformatf("STATUS %04h sets bits that the interface does not name", status));
     end
   endtask
@@ -539,7 +624,7 @@
 
   // Check that unnamed bits read as zero and that an unlisted index is harmless
   task automatic check_register_masks();
-    expect_reg(10'h002, 16'h0000, "unlisted index");
+    expect_reg(10'h003, 16'h0000, "unlisted index");
     expect_reg(10'h01F, 16'h0000, "unlisted index");
     expect_reg(10'h3FF, 16'h0000, "unlisted index");
     write_reg(10'h3FF, 16'hFFFF);
@@ -1777,7 +1862,7 @@
     end
     u_ring.unlock();
     status = status_back[15:0];
-    if (status[15:7] !== '0) begin
+    if (status[15:8] !== '0) begin
       fail($sformatf("STATUS %04h sets bits that the interface does not name", status));
     end
   endtask
@@ -2522,6 +2607,395 @@
     end
   endtask
 
+  // ------------------------------------------------------------------
+  // Revision and held reports
+
+  // Read STATUS on every ring edge for a number of edges, or until a read
+  // shows BUSY low and then for some edges more
+  task automatic watch_status(input int edges, input int after_idle, output realtime times [$],
+                              output logic [15:0] values [$]);
+    logic [35:0] beat;
+    logic [35:0] sent;
+    logic [35:0] back;
+    realtime driven;
+    int outstanding;
+    int left;
+    times.delete();
+    values.delete();
+    beat = request(1'b0, REG_STATUS, 16'h0000);
+    left = edges;
+    u_ring.lock();
+
+    // Keep four reads on their way, so that one is driven on every edge
+    for (outstanding = 0; outstanding < 4; outstanding++) begin
+      u_ring.post(beat);
+    end
+    while (outstanding > 0) begin
+      u_ring.take(sent, back, driven);
+      outstanding--;
+      if (back[RING_ACCEPT] !== 1'b1) begin
+        fail($sformatf("STATUS read driven at %0t refused", driven));
+      end
+      if (back[15:8] !== '0) begin
+        fail($sformatf("STATUS %04h sets bits that the interface does not name", back[15:0]));
+      end
+      times.push_back(driven);
+      values.push_back(back[15:0]);
+      if (after_idle >= 0 && back[ST_BUSY] === 1'b0 && left > after_idle) begin
+        left = after_idle;
+      end
+      left--;
+      if (left > outstanding) begin
+        u_ring.post(beat);
+        outstanding++;
+      end
+    end
+    u_ring.unlock();
+  endtask
+
+  // Watch an occasion with the consumer stalled until its report is queued.
+  // Where its report is the first held, return the first read driven once
+  // REPORT_HELD must show.
+  task automatic watch_stalled(input settings_t s, input bit rising, input string what, output realtime times [$],
+                               output logic [15:0] values [$], output int first_bound);
+    realtime bound;
+    watch_status(int'(occasion_cycles(s.symbols + 1) * CLK_PERIOD_NS / RING_PERIOD_NS), 60, times, values);
+    if (values[values.size() - 1][ST_BUSY] !== 1'b0) begin
+      fail($sformatf("%s: BUSY still set at the end of the occasion", what));
+    end
+    if (!span_open) begin
+      fail($sformatf("%s: no report offered while the consumer stalls", what));
+    end
+    first_bound = -1;
+    if (!rising) begin
+      return;
+    end
+    bound = span_start[span_start.size() - 1] + 2 * RING_PERIOD_NS;
+    foreach (times[i]) begin
+      if (first_bound < 0 && times[i] >= bound) begin
+        first_bound = i;
+      end
+    end
+    if (first_bound < 0 || times[first_bound] >= bound + RING_PERIOD_NS) begin
+      fail($sformatf("%s: no STATUS read driven in the ring cycle from %0t, when REPORT_HELD must show", what, bound));
+    end
+  endtask
+
+  // Let the consumer take a number of reports while STATUS is read on every
+  // ring edge, and return the reads and the edge that took the last beat
+  task automatic take_reports(input int reports, output realtime times [$], output logic [15:0] values [$],
+                              output realtime taken);
+    logic [35:0] beat;
+    logic [35:0] sent;
+    logic [35:0] back;
+    realtime driven;
+    times.delete();
+    values.delete();
+    beat = request(1'b0, REG_STATUS, 16'h0000);
+    u_ring.lock();
+    for (int i = 0; i < 48; i++) begin
+      u_ring.post(beat);
+    end
+    repeat (8) begin
+      @(posedge ring_clk);
+    end
+    @(posedge clk);
+    u_monitor.ready_beats = 3 * reports;
+    u_monitor.ready_mode = u_monitor.READY_BEATS;
+    for (int i = 0; i < 48; i++) begin
+      u_ring.take(sent, back, driven);
+      if (back[RING_ACCEPT] !== 1'b1 || back[15:8] !== '0) begin
+        fail($sformatf("STATUS read driven at %0t returned %09h", driven, back));
+      end
+      times.push_back(driven);
+      values.push_back(back[15:0]);
+    end
+    u_ring.unlock();
+    if (u_monitor.ready_beats != 0) begin
+      fail($sformatf("%0d report beats not taken while the consumer was ready", u_monitor.ready_beats));
+    end
+    u_monitor.ready_mode = u_monitor.READY_NEVER;
+    taken = last_take_time;
+  endtask
+
+  // Read STATUS in every ring cycle across the release of a reset, and
+  // judge REPORT_HELD in each accepted read, the first taken in the first
+  // ring cycle in which the node accepts requests
+  task automatic probe_held(input bit core, input bit ring, input bit expected, input string what);
+    logic [35:0] beat;
+    logic [35:0] sent;
+    logic [35:0] back;
+    realtime driven;
+    realtime captured;
+    realtime refuse_until;
+    realtime bound;
+    realtime first_accept;
+    bit seen_accept;
+    int count;
+    string which;
+    beat = request(1'b0, REG_STATUS, 16'h0000);
+    count = 40 + int'((core ? CORE_RESET_CYCLES : 0) * CLK_PERIOD_NS / RING_PERIOD_NS);
+    u_ring.lock();
+    for (int i = 0; i < count; i++) begin
+      u_ring.post(beat);
+    end
+    release_resets(core, ring, core ? CORE_RESET_CYCLES : 0, ring ? RING_RESET_CYCLES : 0);
+    refuse_until = (core && ring) ? ((core_rise_time > ring_rise_time) ? core_rise_time : ring_rise_time)
+                 : (core ? core_rise_time : ring_rise_time);
+    bound = ready_bound(core, ring);
+    seen_accept = 1'b0;
+    first_accept = 0.0;
+    for (int i = 0; i < count; i++) begin
+      u_ring.take(sent, back, driven);
+      captured = driven + RING_PERIOD_NS;
+      if (back[RING_ACCEPT] !== 1'b1) begin
+        if (seen_accept) begin
+          fail($sformatf("%s: STATUS read taken at %0t refused after one was accepted", what, captured));
+        end
+        continue;
+      end
+      if (captured <= refuse_until) begin
+        fail($sformatf("%s: STATUS read taken at %0t during the reset", what, captured));
+      end
+      which = seen_accept ? "a later read" : "the first accepted";
+      if (back[ST_REPORT_HELD] !== expected || back[0] !== 1'b0 || back[15:8] !== '0) begin
+        fail($sformatf("%s: STATUS read taken at %0t, %s after the reset, reads %04h, REPORT_HELD %b where %b is expected",
+                       what, captured, which, back[15:0],
+                       back[ST_REPORT_HELD], expected));
+      end
+      if (!seen_accept) begin
+        first_accept = captured;
+      end
+      seen_accept = 1'b1;
+    end
+    u_ring.unlock();
+    if (!seen_accept || first_accept > bound) begin
+      fail($sformatf("%s: no STATUS read accepted by %0t", what, bound));
+    end
+    note($sformatf("%s: first STATUS read accepted %0.1f ns after the reset ended, REPORT_HELD %b", what,
+                   first_accept - refuse_until, expected));
+  endtask
+
+  task automatic test_revision();
+    logic [35:0] beat;
+    logic [35:0] open;
+    logic [35:0] sent;
+    logic [35:0] back;
+    realtime driven;
+    logic [15:0] tag;
+    bit accepted;
+    string kind;
+
+    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION");
+
+    // Both reads and writes are carried out at the first copy, and a write changes nothing
+    u_ring.lock();
+    u_ring.post(request(1'b1, REG_REVISION, ~REVISION_VALUE));
+    u_ring.post(request(1'b0, REG_REVISION, 16'(random_next())));
+    u_ring.post(request(1'b1, REG_REVISION, 16'(random_next())));
+    u_ring.post(request(1'b0, REG_REVISION, 16'h0000));
+    for (int i = 0; i < 4; i++) begin
+      u_ring.take(sent, back, driven);
+      kind = sent[RING_WRITE] ? "write" : "read";
+      if (back[RING_ACCEPT] !== 1'b1) begin
+        fail($sformatf("REVISION %s refused at its first copy with no transfer open", kind));
+      end
+      if (!sent[RING_WRITE] && back[15:0] !== REVISION_VALUE) begin
+        fail($sformatf("REVISION read after a write returns %04h, expected %04h", back[15:0], REVISION_VALUE));
+      end
+    end
+    u_ring.unlock();
+
+    // An open core transfer holds REVISION back, while ID and STATUS reads pass
+    tag = 16'(random_range(0, 255));
+    write_reg(REG_TAG, tag);
+    open = request(1'b0, REG_TAG, 16'h0000);
+    u_ring.lock();
+    u_ring.post(open);
+    u_ring.post(request(1'b0, REG_REVISION, 16'h0000));
+    u_ring.post(request(1'b1, REG_REVISION, 16'h0005));
+    u_ring.post(request(1'b0, REG_ID, 16'h0000));
+    u_ring.post(request(1'b0, REG_STATUS, 16'h0000));
+    u_ring.take(sent, back, driven);
+    if (back[RING_ACCEPT] === 1'b1) begin
+      fail("the first request of a TAG read was accepted");
+    end
+    for (int i = 0; i < 2; i++) begin
+      u_ring.take(sent, back, driven);
+      kind = sent[RING_WRITE] ? "write" : "read";
+      if (back[RING_ACCEPT] === 1'b1) begin
+        fail($sformatf("REVISION %s accepted while a core transfer is open", kind));
+      end
+    end
+    for (int i = 0; i < 2; i++) begin
+      u_ring.take(sent, back, driven);
+      kind = (i == 0) ? "ID" : "STATUS";
+      if (back[RING_ACCEPT] !== 1'b1) begin
+        fail($sformatf("%s read refused while a core transfer is open", kind));
+      end
+    end
+
+    // Close the transfer, after which REVISION is carried out at once again
+    accepted = 1'b0;
+    for (int copies = 0; copies < OPEN_COPIES && !accepted; copies++) begin
+      u_ring.exchange(open, back);
+      accepted = back[RING_ACCEPT] === 1'b1;
+    end
+    if (!accepted || back[15:0] !== tag) begin
+      fail($sformatf("TAG read behind REVISION requests accepted %b with %04h, expected %04h", accepted, back[15:0], tag));
+    end
+    u_ring.exchange(request(1'b0, REG_REVISION, 16'h0000), back);
+    u_ring.unlock();
+    if (back[RING_ACCEPT] !== 1'b1 || back[15:0] !== REVISION_VALUE) begin
+      fail($sformatf("REVISION read after the transfer closed left as %09h", back));
+    end
+    note("REVISION reads 0001 at its first copy, ignores writes, and waits behind an open transfer");
+  endtask
+
+  // REPORT_HELD under a stalled consumer with one report held, with two and
+  // through a third that is dropped, then as the consumer takes them
+  task automatic test_report_held();
+    srs_case c;
+    settings_t s [3];
+    int mark_base;
+    int first;
+    longint unsigned start_cycle;
+    longint unsigned first_cycle;
+    realtime times [$];
+    logic [15:0] values [$];
+    realtime taken;
+    realtime bound;
+    logic [15:0] status;
+    report_t got;
+
+    c = load_case("short");
+    load_reference(c, c.reference_set(0));
+    read_status(status);
+    if (status[ST_REPORT_HELD] !== 1'b0) begin
+      fail($sformatf("STATUS %04h with no report held", status));
+    end
+
+    u_monitor.ready_mode = u_monitor.READY_NEVER;
+    for (int i = 0; i < 3; i++) begin
+      s[i] = random_cfar(case_settings(c, 0), random_range(0, 3));
+      if (i > 0 && s[i].tag == s[i - 1].tag) begin
+        s[i].tag = (s[i].tag + 1) % 256;
+      end
+      write_settings(s[i]);
+      start_occasion(c, 0, mark_base, start_cycle);
+      watch_stalled(s[i], i == 0, $sformatf("occasion %0d with the consumer stalled", i), times, values, first);
+
+      // Nothing is held before the first report is queued. BUSY and
+      // REPORT_HELD may resolve a ring cycle apart, so judge only reads
+      // followed by another that still shows BUSY.
+      for (int k = 0; k + 1 < values.size(); k++) begin
+        if (i == 0 && values[k + 1][ST_BUSY] === 1'b1 && values[k][ST_REPORT_HELD] !== 1'b0) begin
+          fail($sformatf("REPORT_HELD set in the STATUS read driven at %0t, before the first report was queued",
+                         times[k]));
+        end
+        if (i > 0 && values[k][ST_REPORT_HELD] !== 1'b1) begin
+          fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t with %0d reports held", times[k], i));
+        end
+      end
+      if (i == 0) begin
+        for (int k = first; k < values.size(); k++) begin
+          if (values[k][ST_REPORT_HELD] !== 1'b1) begin
+            fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t, one clk and two ring_clk cycles after rpt_tvalid rose at %0t",
+                           times[k], span_start[span_start.size() - 1] - CLK_PERIOD_NS));
+          end
+        end
+        for (int k = first; k > 0 && values[k - 1][ST_REPORT_HELD] === 1'b1; k--) begin
+          first = k - 1;
+        end
+        note($sformatf("REPORT_HELD first read high in the read driven %0.1f ns after rpt_tvalid rose",
+                       times[first] - span_start[span_start.size() - 1] + CLK_PERIOD_NS));
+      end
+      status = values[values.size() - 1];
+      if (status[ST_OVERFLOW] !== (i == 2) || status[ST_REPORT_HELD] !== 1'b1) begin
+        fail($sformatf("STATUS %04h after %0d stalled reports", status, i + 1));
+      end
+      expect_reg(REG_DROP_COUNT, (i == 2) ? 16'h0001 : 16'h0000, "DROP_COUNT");
+      note($sformatf("occasion with tag %0d over, %0d reports held, REPORT_HELD set", s[i].tag, (i < 2) ? i + 1 : 2));
+    end
+
+    // The consumer takes one report, and the other stays held
+    take_reports(1, times, values, taken);
+    foreach (values[k]) begin
+      if (values[k][ST_REPORT_HELD] !== 1'b1) begin
+        fail($sformatf("REPORT_HELD clear in the STATUS read driven at %0t with one report still held", times[k]));
+      end
+    end
+    u_monitor.wait_report(cycle + 10, got, first_cycle, "the first held report");
+    check_report(got, expected_report(c, 0, s[0]), "held report 0");
+    wait_cycles(random_range(100, 2000));
+
+    // Then the last, after which REPORT_HELD falls within the bound
+    take_reports(1, times, values, taken);
+    bound = taken + 2 * CLK_PERIOD_NS + 2 * RING_PERIOD_NS;
+    first = -1;
+    foreach (times[k]) begin
+      if (times[k] >= bound && values[k][ST_REPORT_HELD] !== 1'b0) begin
+        fail($sformatf("REPORT_HELD set in the STATUS read driven at %0t, two clk and two ring_clk cycles after the last beat was taken at %0t",
+                       times[k], taken));
+      end
+      if (first < 0 && values[k][ST_REPORT_HELD] === 1'b0) begin
+        first = k;
+      end
+    end
+    if (times[times.size() - 1] < bound + RING_PERIOD_NS || first < 0) begin
+      fail("REPORT_HELD not read after the last beat was taken");
+    end
+    note($sformatf("REPORT_HELD first read low in the read driven %0.1f ns after the last beat was taken",
+                   times[first] - taken));
+    u_monitor.wait_report(cycle + 10, got, first_cycle, "the second held report");
+    check_report(got, expected_report(c, 0, s[1]), "held report 1");
+
+    // The dropped report never follows
+    u_monitor.ready_mode = u_monitor.READY_ALWAYS;
+    wait_cycles(2000);
+    if (u_monitor.reports.size() != 0 || rpt_tvalid !== 1'b0) begin
+      fail("a dropped report was sent");
+    end
+    write_reg(REG_CTRL, CTRL_CLEAR_OVERFLOW);
+    wait_status(ST_OVERFLOW, 1'b0, 200, "OVERFLOW after CLEAR_OVERFLOW", status);
+    if (status[ST_REPORT_HELD] !== 1'b0) begin
+      fail($sformatf("STATUS %04h after the held reports were taken", status));
+    end
+    note($sformatf("%0d STATUS reads judged against the report ports", held_reads_judged));
+  endtask
+
+  // REPORT_HELD across a ring reset alone and then a core reset alone, each
+  // in ring traffic with a report held
+  task automatic test_report_held_resets();
+    srs_case c;
+    settings_t s;
+    int mark_base;
+    int first;
+    longint unsigned start_cycle;
+    realtime times [$];
+    logic [15:0] values [$];
+
+    c = load_case("short");
+    load_reference(c, c.reference_set(0));
+    u_monitor.ready_mode = u_monitor.READY_NEVER;
+    s = random_cfar(case_settings(c, 0), random_range(0, 3));
+    write_settings(s);
+    start_occasion(c, 0, mark_base, start_cycle);
+    watch_stalled(s, 1'b1, "occasion before the resets", times, values, first);
+
+    // A ring reset alone leaves the report held
+    reset_in_traffic(1'b0, 1'b1, "ring reset with a report held");
+    probe_held(1'b0, 1'b1, 1'b1, "ring reset with a report held");
+    expect_reg(REG_REVISION, REVISION_VALUE, "REVISION after a ring reset");
+
+    // A core reset alone drops it
+    reset_in_traffic(1'b1, 1'b0, "core reset with a report held");
+    probe_held(1'b1, 1'b0, 1'b0, "core reset with a report held");
+    check_reset_values("after the core reset with a report held", 1'b0);
+    u_monitor.ready_mode = u_monitor.READY_ALWAYS;
+    note($sformatf("%0d STATUS reads judged against the report ports", held_reads_judged));
+  endtask
+
   task automatic finish_run();
     if (u_monitor.reports.size() != 0) begin
       fail($sformatf("%0d reports left unexpected", u_monitor.reports.size()));
@@ -2551,6 +3025,7 @@
       "commit_open_bist": return 500;
       "lock_end": return 400;
       "reset_overlap": return 200;
+      "revision": return 100;
       default: return 900;
     endcase
   endfunction
@@ -2588,6 +3063,9 @@
   `SRS_TEST(held_resets)
   `SRS_TEST(lock_end)
   `SRS_TEST(reset_overlap)
+  `SRS_TEST(revision)
+  `SRS_TEST(report_held)
+  `SRS_TEST(report_held_resets)
 
 `undef SRS_TEST
 
@@ -2595,7 +3073,7 @@
     case (test)
       "workload", "mbist", "image", "late", "comb", "long_prefix", "reference_write", "resets", "reset_cdc",
       "settings", "backpressure", "commit_open", "commit_open_bist", "held_requests", "held_resets", "lock_end",
-      "reset_overlap": return 1'b1;
+      "reset_overlap", "revision", "report_held", "report_held_resets": return 1'b1;
       default: return 1'b0;
     endcase
   endfunction
--- a/tb/srs_tb_faults.sv
+++ b/tb/srs_tb_faults.sv
@@ -55,7 +55,11 @@
     COMB_BIT_LOW,
     TLAST_CHANGE,
     BEAT_GAP,
-    VALID_AFTER_RESET
+    VALID_AFTER_RESET,
+    HELD_STUCK,
+    HELD_LOST_IN_RING_RESET,
+    REVISION_ALWAYS_ACCEPTED,
+    HELD_EARLY
   } fault_e;
 
   // Cycles for which the first report is hidden, enough to push a search past a symbol
@@ -74,6 +78,9 @@
   int beats_taken = 0;
   logic gapped = 1'b0;
   logic gap;
+  logic offered = 1'b0;
+  logic report_taken = 1'b0;
+  int since_ring_release = 1 << 20;
 
   initial begin
     int number;
@@ -103,12 +110,19 @@
     if (gap) begin
       gapped <= 1'b1;
     end
+    if (rst_n && dut_rpt_tvalid === 1'b1) begin
+      offered <= 1'b1;
+    end
+    if (rst_n && dut_rpt_tvalid === 1'b1 && rpt_tready === 1'b1 && dut_rpt_tlast === 1'b1) begin
+      report_taken <= 1'b1;
+    end
   end
 
   always @(posedge ring_clk) begin
     ring_in_seen <= ring_in;
     entered <= ring_in_seen;
     since_release <= (!ring_rst_n || !rst_n) ? 0 : since_release + 1;
+    since_ring_release <= !ring_rst_n ? 0 : since_ring_release + 1;
     if (is_request(entered) && entered[RING_WRITE] && entered[25:16] == REG_REF_COMMIT && dut_ring_out[RING_ACCEPT]) begin
       commits <= commits + 1;
     end
@@ -162,6 +176,10 @@
       TLAST_CHANGE: rpt_tlast = dut_rpt_tlast ^ (stalled && !struck);
       BEAT_GAP: rpt_tvalid = dut_rpt_tvalid && !gap;
       VALID_AFTER_RESET: rpt_tvalid = dut_rpt_tvalid || up_cycles == 100;
+      HELD_STUCK: if (report_taken && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b1;
+      HELD_LOST_IN_RING_RESET: if (since_ring_release < 30 && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b0;
+      REVISION_ALWAYS_ACCEPTED: if (is_request(entered) && entered[25:16] == REG_REVISION) ring_out[RING_ACCEPT] = 1'b1;
+      HELD_EARLY: if (offered && read_of(REG_STATUS)) ring_out[ST_REPORT_HELD] = 1'b1;
       default: ;
     endcase
   end
--- a/tb/srs_tb_monitor.sv
+++ b/tb/srs_tb_monitor.sv
@@ -12,7 +12,7 @@
   input  logic            rpt_tlast
 );
 
-  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_TOGGLE, READY_STALLS} ready_mode_e;
+  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM, READY_TOGGLE, READY_STALLS, READY_BEATS} ready_mode_e;
 
   // No report can be ready this soon after a core reset, since an occasion
   // takes several symbols, so a beat in this window was held across the reset
@@ -40,6 +40,9 @@
   int stall_left = 0;
   int open_left = 0;
 
+  // Beats that READY_BEATS still takes before it holds the consumer stalled
+  int ready_beats = 0;
+
   initial begin
     rpt_tready = 1'b1;
     partial = '0;
@@ -120,6 +123,9 @@
       end else begin
         beat_index++;
       end
+      if (ready_beats > 0) begin
+        ready_beats--;
+      end
     end
 
     // Drive the ready for the next edge
@@ -130,6 +136,7 @@
       READY_RANDOM: rpt_tready <= (random_next() % 3) != 0;
       READY_TOGGLE: rpt_tready <= !rpt_tready;
       READY_STALLS: rpt_tready <= stalls_next();
+      READY_BEATS: rpt_tready <= ready_beats > 0;
       default: rpt_tready <= 1'b1;
     endcase
   end
--- a/tb/srs_tb_pkg.sv
+++ b/tb/srs_tb_pkg.sv
@@ -11,6 +11,7 @@
   // Register indices
   localparam logic [9:0] REG_ID = 10'h000;
   localparam logic [9:0] REG_STATUS = 10'h001;
+  localparam logic [9:0] REG_REVISION = 10'h002;
   localparam logic [9:0] REG_REF_DATA0 = 10'h008;
   localparam logic [9:0] REG_CTRL = 10'h010;
   localparam logic [9:0] REG_SYMBOLS = 10'h011;
@@ -26,6 +27,7 @@
   localparam logic [9:0] REG_MBIST_FAIL0 = 10'h020;
 
   localparam logic [15:0] ID_VALUE = 16'h5253;
+  localparam logic [15:0] REVISION_VALUE = 16'h0001;
 
   // CTRL bits
   localparam logic [15:0] CTRL_ARM = 16'h0001;
@@ -39,6 +41,7 @@
   localparam int ST_MBIST_FAIL = 4;
   localparam int ST_OVERFLOW = 5;
   localparam int ST_ARM_REFUSED = 6;
+  localparam int ST_REPORT_HELD = 7;
 
   // Stream and reset timing of the interface
   localparam int BEAT_CYCLES = 36;
