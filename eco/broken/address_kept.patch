Broken copy: both resets drop a held word but keep its address

commit_address is cleared by the core reset only where no word is held,
without the term for both resets. Where both resets overlap at the registers
for a single cycle, that cycle drops the word and the address stays. The
bench's sweep of the two resets must find REF_PENDING clear with REF_ADDR
at the dropped word's address.
make eco-bench-broken applies it to a copy of the patched RTL.

--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -209,7 +209,7 @@
   // resets together drop the word and clear the address in the same cycle.
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      if (!ref_pending || !ring_up) begin
+      if (!ref_pending) begin
         commit_address <= 9'd0;
       end
     end else if (act_write && request_index == INDEX_REF_ADDR) begin
