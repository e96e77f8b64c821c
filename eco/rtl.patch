--- a/rtl/srs_report.sv
+++ b/rtl/srs_report.sv
@@ -19,6 +19,7 @@
   input  logic                   clear_overflow,
   output logic                   overflow,
   output logic [7:0]             drop_count,
+  output logic                   held,
 
   output logic [63:0]            rpt_tdata,
   output logic                   rpt_tvalid,
@@ -125,6 +126,13 @@
     end
   end
 
+  // Flag that some report is held, one cycle after the count and the last
+  // beat's hold show it. The flop is a spare with no reset: it clears in
+  // the second cycle of a core reset, after the count.
+  always_ff @(posedge clk) begin
+    held <= (count != 2'd0) | tail_held;
+  end
+
   // Drop the newest report when two are held, the one being sent included
   assign drop = push & ((count == 2'd2) | ((count == 2'd1) & tail_held));
   assign tail = head ^ count[0];
--- a/rtl/srs_ring_node.sv
+++ b/rtl/srs_ring_node.sv
@@ -10,7 +10,7 @@
   input  logic [RING_BITS-1:0]   ring_in,
   output logic [RING_BITS-1:0]   ring_out,
 
-  input  logic [6:1]             core_status,
+  input  logic [7:1]             core_status,
 
   output logic                   xfer_request,
   output logic                   xfer_write,
@@ -23,6 +23,11 @@
 
   localparam logic [15:0] ID_VALUE = 16'h5253;
 
+  // Metal revision of the layout, read in REVISION bits 3:0. Each bit that
+  // is one is a spare gate that ORs the REVISION read into that bit of the
+  // reply; a later metal change adds or removes such a gate.
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
   logic [RING_BITS-1:0]   beat;
   logic                   beat_valid;
   logic                   beat_write;
@@ -33,13 +38,14 @@
 
   logic                   core_up;
   logic                   ack_seen;
-  logic [6:1]             status_seen;
+  logic [7:1]             status_seen;
   logic [15:0]            status;
 
   logic                   request;
   logic                   open;
   logic                   is_id;
   logic                   is_status;
+  logic                   is_revision;
   logic                   is_ref_data;
   logic                   is_core;
   logic                   repeat_match;
@@ -55,7 +61,8 @@
   logic [7:0][15:0]       ref_data;
 
   // Take the core's reset, acknowledge and status bits. These synchronizers
-  // run through a ring reset, so STATUS is current in the first cycle after it.
+  // have no reset and run through a ring reset, so STATUS is current in the
+  // first cycle after it. Bit 7 is built from spare flops.
   srs_sync2 #(.RESET_VALUE(1'b0)) u_core_up (
     .clk      (ring_clk),
     .rst_n    (1'b1),
@@ -70,7 +77,7 @@
     .sync_out (ack_seen)
   );
 
-  for (genvar i = 1; i <= 6; i++) begin : g_status
+  for (genvar i = 1; i <= 7; i++) begin : g_status
     srs_sync2 #(.RESET_VALUE(1'b0)) u_status (
       .clk      (ring_clk),
       .rst_n    (1'b1),
@@ -79,7 +86,7 @@
     );
   end
 
-  assign status = {9'd0, status_seen, ~core_up};
+  assign status = {8'd0, status_seen, ~core_up};
 
   // Take the beat
   always_ff @(posedge ring_clk) begin
@@ -98,6 +105,7 @@
   assign open = ring_reset_n & core_up;
   assign is_id = (beat_index == 10'h000);
   assign is_status = (beat_index == 10'h001);
+  assign is_revision = (beat_index == 10'h002);
   assign is_ref_data = (beat_index[9:3] == 7'h01);
   assign is_core = ((beat_index >= 10'h010) && (beat_index <= 10'h01A)) || ((beat_index >= 10'h020) && (beat_index <= 10'h023));
   assign repeat_match = (beat_write == xfer_write) & (beat_index == xfer_index) & (~beat_write | (beat_data == xfer_data));
@@ -131,6 +139,8 @@
       read_value = ref_data[beat_index[2:0]];
     end else if (pending) begin
       read_value = result;
+    end else if (is_revision) begin
+      read_value = {12'd0, METAL_REVISION};
     end else begin
       read_value = 16'd0;
     end
--- a/rtl/srs_spine.sv
+++ b/rtl/srs_spine.sv
@@ -63,7 +63,7 @@
   logic [127:0]                xfer_reference;
   logic                        xfer_ack;
   logic [15:0]                 xfer_read_data;
-  logic [6:1]                  core_status;
+  logic [7:1]                  core_status;
 
   logic [1:0]                  symbols;
   logic [1:0]                  cfar_window;
@@ -122,6 +122,7 @@
   logic [39:0]                 noise_sum;
   logic [5:0]                  noise_cells;
   logic                        overflow;
+  logic                        report_held;
   logic [7:0]                  drop_count;
 
   logic                        bist_active;
@@ -171,7 +172,7 @@
   end
 
   // Register ring
-  assign core_status = {arm_refused, overflow, mbist_fail, mbist_done, ref_pending, busy};
+  assign core_status = {report_held, arm_refused, overflow, mbist_fail, mbist_done, ref_pending, busy};
 
   srs_ring_node u_ring_node (
     .ring_clk       (ring_clk),
@@ -389,6 +390,7 @@
     .clear_overflow (clear_overflow),
     .overflow       (overflow),
     .drop_count     (drop_count),
+    .held           (report_held),
     .rpt_tdata      (rpt_tdata),
     .rpt_tvalid     (rpt_tvalid),
     .rpt_tready     (rpt_tready),
