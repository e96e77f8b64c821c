Broken copy: the held word taken again at every request

commit_data loads the ring node's word at the capture of every request, as
in release 1.1, so that a request passing a held word replaces it with the
REF_DATA0 to REF_DATA7 of its own transfer. The report of the occasion that
needs the held word must differ from the model.
make eco-bench-broken applies it to a copy of the patched RTL.

--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -116,7 +116,7 @@
   // whatever other requests pass. The enable needs no decode of the index,
   // which keeps it off the request's critical path.
   always_ff @(posedge clk) begin
-    if (taken && !xfer_ack && !ref_pending) begin
+    if (take) begin
       commit_data <= xfer_reference;
     end
   end
