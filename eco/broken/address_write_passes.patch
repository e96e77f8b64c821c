Broken copy: a REF_ADDR write passes a held word

Only a further commit waits while a word is held, so that a REF_ADDR write
is carried out at once and moves the address that the held word is written
to. The bench must find the write accepted while it should wait.
make eco-bench-broken applies it to a copy of the patched RTL.

--- a/rtl/srs_regs.sv
+++ b/rtl/srs_regs.sv
@@ -128,7 +128,7 @@
   assign is_ctrl = (request_index == INDEX_CTRL);
   assign is_commit = request_write & (request_index == INDEX_REF_COMMIT);
   assign is_address_write = request_write & (request_index == INDEX_REF_ADDR);
-  assign hold = ref_pending & (is_commit | is_address_write);
+  assign hold = ref_pending & is_commit;
   assign act = taken & ~xfer_ack & ~hold;
   assign act_write = act & request_write;
 
