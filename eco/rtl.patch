Release 1.2: carry out a locked REF_COMMIT at once and hold its word

In release 1.1 a REF_COMMIT that found the reference locked (an armed or
running occasion with a multiply still to do, or mbist_mode high) kept the
ring's one transfer to the core open until the lock ended, and every other
core register request waited behind it. With this change the core keeps the
word and its address (ref_pending), acknowledges the commit at once and
writes the word in the first cycle that the reference is not locked. While
a word is held, only a further commit and a REF_ADDR write wait. A held
word survives either reset alone. The plan is "Release 1.2 plan: a held
reference commit" in doc/.

Apply with: patch -p1 -d COPY < eco/rtl.patch, where COPY holds rtl/.

--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -63,6 +63,8 @@
   logic [8:0]    request_data;
   logic          is_ctrl;
   logic          is_commit;
+  logic          is_address_write;
+  logic          held_done;
   logic          hold;
   logic          act;
   logic          act_write;
@@ -104,25 +106,36 @@
       request_write <= xfer_write;
       request_index <= xfer_index;
       request_data <= xfer_data[8:0];
+    end
+  end
+
+  // Follow the ring node's word while a transfer is open and no word is
+  // held, so that a commit's word is in place from the cycle that the core
+  // carries the commit out. The ring node holds the word until the
+  // acknowledge returns, and a held word stays here until it is written,
+  // whatever other requests pass. The enable needs no decode of the index,
+  // which keeps it off the request's critical path.
+  always_ff @(posedge clk) begin
+    if (taken && !xfer_ack && !ref_pending) begin
       commit_data <= xfer_reference;
     end
   end
 
-  // Carry out the captured request once, then acknowledge it.
-  // A commit waits here while the reference is locked, so its repeat on
-  // the ring stays unaccepted until the write is done.
+  // Carry out the captured request once, then acknowledge it. A commit is
+  // carried out at once, locked or not: its word is held (ref_pending) and
+  // written as soon as the reference is not locked. While a word is held,
+  // only a further commit and a REF_ADDR write wait.
   assign is_ctrl = (request_index == INDEX_CTRL);
   assign is_commit = request_write & (request_index == INDEX_REF_COMMIT);
-  assign hold = is_commit & commit_blocked;
+  assign is_address_write = request_write & (request_index == INDEX_REF_ADDR);
+  assign hold = ref_pending & (is_commit | is_address_write);
   assign act = taken & ~xfer_ack & ~hold;
   assign act_write = act & request_write;
 
   always_ff @(posedge clk) begin
     if (!handshake_rst_n) begin
       xfer_ack <= 1'b0;
-      ref_pending <= 1'b0;
     end else begin
-      ref_pending <= taken & ~xfer_ack & hold;
       if (act) begin
         xfer_ack <= 1'b1;
       end else if (!request_seen) begin
@@ -131,8 +144,27 @@
     end
   end
 
+  // The held word's write pulse is at the reference store, which takes it
+  // at the next edge; a core reset in that cycle stops it, and the word
+  // stays held
+  assign held_done = ref_pending & commit & rst_n;
+
+  // A held word survives a core reset alone and a ring reset alone; only
+  // both resets at once drop it. It is set in the same edge as the
+  // acknowledge, so STATUS.REF_PENDING crosses to the ring no later than it.
+  always_ff @(posedge clk) begin
+    if (!rst_n && !ring_up) begin
+      ref_pending <= 1'b0;
+    end else if (held_done) begin
+      ref_pending <= 1'b0;
+    end else if (act && is_commit) begin
+      ref_pending <= 1'b1;
+    end
+  end
+
   // Register the control pulses, which fan out to the scheduler, the BIST
-  // sequencer, the report queue and the reference store
+  // sequencer, the report queue and the reference store. A held word's
+  // write leaves in the first cycle that the reference is not locked.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       arm <= 1'b0;
@@ -143,7 +175,7 @@
       arm <= act_write & is_ctrl & request_data[0];
       mbist_start <= act_write & is_ctrl & request_data[1];
       clear_overflow <= act_write & is_ctrl & request_data[2];
-      commit <= act & is_commit;
+      commit <= ref_pending & ~commit & ~commit_blocked;
     end
   end
 
@@ -157,7 +189,6 @@
       power_shift <= 6'd0;
       tag <= 8'd0;
       comb <= 2'd0;
-      commit_address <= 9'd0;
     end else if (act_write) begin
       case (request_index)
         INDEX_SYMBOLS: symbols <= request_data[1:0];
@@ -167,10 +198,22 @@
         INDEX_POWER_SHIFT: power_shift <= request_data[5:0];
         INDEX_TAG: tag <= request_data[7:0];
         INDEX_COMB: comb <= request_data[1:0];
-        INDEX_REF_ADDR: commit_address <= request_data[8:0];
         default: begin
         end
       endcase
+    end
+  end
+
+  // The reference address keeps a held word's address through a core reset
+  // alone, and advances when a write leaves for the reference store. Both
+  // resets together drop the word and clear the address in the same cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      if (!ref_pending || !ring_up) begin
+        commit_address <= 9'd0;
+      end
+    end else if (act_write && request_index == INDEX_REF_ADDR) begin
+      commit_address <= request_data[8:0];
     end else if (commit) begin
       commit_address <= commit_address + 9'd1;
     end
