Broken copy: the core reset clears REF_ADDR under a held word

The core reset sets commit_address to zero whether or not a word is held,
so that a word held through a core reset is written at address zero. The
bench's REF_ADDR read in the first cycles after the reset must find it.
make eco-bench-broken applies it to a copy of the patched RTL.

--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -209,9 +209,7 @@
   // resets together drop the word and clear the address in the same cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      if (!ref_pending || !ring_up) begin
-        commit_address <= 9'd0;
-      end
+      commit_address <= 9'd0;
     end else if (act_write && request_index == INDEX_REF_ADDR) begin
       commit_address <= request_data[8:0];
     end else if (commit) begin
