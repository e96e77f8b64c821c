Broken copy: STATUS.REF_PENDING falls with the commit's acknowledge

STATUS bit 2 is taken from ref_pending and the acknowledge of the commit's
transfer, so that it clears once the ring has finished the commit although
the word is still held. The bench's pending_shown assertion must fail on it.
make eco-bench-broken applies it to a copy of the patched RTL.

--- a/rtl/srs_spine.sv
+++ b/rtl/srs_spine.sv
@@ -171,7 +171,7 @@
   end
 
   // Register ring
-  assign core_status = {arm_refused, overflow, mbist_fail, mbist_done, ref_pending, busy};
+  assign core_status = {arm_refused, overflow, mbist_fail, mbist_done, ref_pending & xfer_ack, busy};
 
   srs_ring_node u_ring_node (
     .ring_clk       (ring_clk),
