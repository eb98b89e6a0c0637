# ----------------------------------------------------------------
# source.patch
# Release 1.2 changes of the RTL, model and testbenches
# ----------------------------------------------------------------

diff -ruN a/rtl/cfm_deskew.v b/rtl/cfm_deskew.v
--- a/rtl/cfm_deskew.v
+++ b/rtl/cfm_deskew.v
@@ -25,6 +25,7 @@
 
   input  wire        tx_reset_seen,
   input  wire        rx_reset_seen,
+  input  wire        pending_clear,
   output wire [4:0]  skew,
   output wire        skew_error
 );
@@ -183,6 +184,8 @@
   wire       skew_in_range  = skew_sum[6] ? (skew_sum >= (7'd0 - LIMIT)) : (skew_sum <= LIMIT);
   wire       skew_update    = residual_valid_q && residual_large;
   wire [4:0] skew_next      = skew_sum[4:0];
+  wire       out_of_range   = skew_update && !skew_in_range;
+  reg        pending_q;
 
   always @(posedge clk) begin
     if (clear) begin
@@ -192,11 +195,21 @@
     end
   end
 
+  // A single out-of-range pair only arms the pending condition, so that
+  // one slip during a retrain does not stop tracking.
+  always @(posedge clk) begin
+    if (clear || pending_clear) begin
+      pending_q <= 1'b0;
+    end else if (residual_valid_q) begin
+      pending_q <= out_of_range;
+    end
+  end
+
   always @(posedge clk) begin
     if (clear) begin
       skew_error_q <= 1'b0;
     end else begin
-      skew_error_q <= skew_update && !skew_in_range;
+      skew_error_q <= out_of_range && pending_q;
     end
   end
 
diff -ruN a/rtl/cfm_event_queue.v b/rtl/cfm_event_queue.v
--- a/rtl/cfm_event_queue.v
+++ b/rtl/cfm_event_queue.v
@@ -18,6 +18,7 @@
   input  wire         evt_tready,
 
   // Status
+  input  wire         lost_clear,
   output wire [15:0]  lost_count,
   output wire [4:0]   level
 );
@@ -74,10 +75,13 @@
   end
 
   // An event that meets a full queue is dropped, even if the output
-  // register takes the head in the same cycle.
+  // register takes the head in the same cycle. A loss at the clearing
+  // edge is counted after the clear.
   always @(posedge clk) begin
     if (!rst_n) begin
       lost_q <= 16'd0;
+    end else if (lost_clear) begin
+      lost_q <= {15'd0, write_valid & full};
     end else if (write_valid & full & (lost_q != 16'hffff)) begin
       lost_q <= lost_q + 16'd1;
     end
diff -ruN a/rtl/cfm_port.v b/rtl/cfm_port.v
--- a/rtl/cfm_port.v
+++ b/rtl/cfm_port.v
@@ -86,6 +86,7 @@
 
   wire [4:0]  skew;
   wire        skew_error_event;
+  wire        skew_disarm;
 
   cfm_elastic u_elastic_tx (
     .wr_clk        (rck_tx),
@@ -140,6 +141,7 @@
     .rx_pop_marker (rx_pop_data[`CFM_MARKER_RANGE]),
     .tx_reset_seen (tx_reset_seen),
     .rx_reset_seen (rx_reset_seen),
+    .pending_clear (skew_disarm),
     .skew          (skew),
     .skew_error    (skew_error_event)
   );
@@ -241,6 +243,7 @@
     .bad_vc_event     (tx_bad_vc || rx_bad_vc),
     .tracking         (tracking),
     .start_load       (start_load),
+    .skew_disarm      (skew_disarm),
     .stall_thresh     (stall_thresh),
     .start_credits    (start_credits),
     .start_inflight   (start_inflight),
diff -ruN a/rtl/cfm_port_regs.v b/rtl/cfm_port_regs.v
--- a/rtl/cfm_port_regs.v
+++ b/rtl/cfm_port_regs.v
@@ -25,6 +25,7 @@
 
   output wire                   tracking,
   output wire                   start_load,
+  output wire                   skew_disarm,
   output wire [11:0]            stall_thresh,
   output wire [VC_COUNT*12-1:0] start_credits,
   output wire [VC_COUNT*12-1:0] start_inflight,
@@ -197,4 +198,8 @@
   assign seq_error    = seq_error_q;
   assign bad_vc       = bad_vc_q;
 
+  // CLEAR and the load edge of an enable disarm the deskew's pending
+  // out-of-range condition.
+  assign skew_disarm  = clear_cmd || start_load_q;
+
 endmodule
diff -ruN a/rtl/cfm_regs.v b/rtl/cfm_regs.v
--- a/rtl/cfm_regs.v
+++ b/rtl/cfm_regs.v
@@ -39,6 +39,7 @@
   output wire [11:0]  leak_thresh,
   output wire [15:0]  storm_thresh,
   output wire [3:0]   event_enable,
+  output wire         lost_clear,
 
   // Top status
   input  wire [15:0]  lost_count,
@@ -61,7 +62,7 @@
   // ----------------------------------------------------------------
   localparam [7:0]  VC_COUNT_FIELD = VC_COUNT;
   localparam [7:0]  WINDOW_K_MAX   = 255 / VC_COUNT;
-  localparam [31:0] ID_VALUE       = {16'hcf40, VC_COUNT_FIELD, 8'd1};
+  localparam [31:0] ID_VALUE       = {16'hcf40, VC_COUNT_FIELD, 8'd2};
 
   localparam [2:0] CORE_IDLE    = 3'd0;
   localparam [2:0] CORE_EXEC    = 3'd1;
@@ -330,6 +331,7 @@
   wire        hit_leak;
   wire        hit_storm;
   wire        hit_event_enable;
+  wire        hit_event_status;
   wire        hit_tl_select;
   wire        hit_port_status;
   wire        hit_start;
@@ -350,6 +352,7 @@
   assign hit_leak         = exec_write & local_page & (local_index == 5'h05);
   assign hit_storm        = exec_write & local_page & (local_index == 5'h06);
   assign hit_event_enable = exec_write & local_page & (local_index == 5'h08);
+  assign hit_event_status = exec_write & local_page & (local_index == 5'h07);
   assign hit_tl_select    = exec_write & local_page & (local_index == 5'h10);
   assign hit_port_status  = exec_write & port_page & (port_offset == 6'h00) & (cmd_wdata_q[6:1] != 6'd0);
   assign hit_start        = exec_write & port_page & (port_offset[5:4] != 2'd0) & ({1'b0, port_offset[3:0]} < VC_COUNT);
@@ -415,11 +418,20 @@
     end
   end
 
+  // A write of EVENT_STATUS clears the lost-event counter one edge
+  // later, before ack_level_q rises.
+  reg lost_clear_q;
+
+  always @(posedge clk_core) begin
+    lost_clear_q <= hit_event_status;
+  end
+
   assign freeze       = freeze_q;
   assign window_size  = window_size_q;
   assign leak_thresh  = leak_thresh_q;
   assign storm_thresh = storm_thresh_q;
   assign event_enable = event_enable_q;
+  assign lost_clear   = lost_clear_q;
   assign tl_read_req  = tl_read_req_q;
   assign tl_port      = tl_port_q;
   assign tl_ring      = tl_ring_q;
diff -ruN a/rtl/cfm_top.v b/rtl/cfm_top.v
--- a/rtl/cfm_top.v
+++ b/rtl/cfm_top.v
@@ -119,6 +119,7 @@
   wire [3:0]            event_valid;
   wire [255:0]          event_data;
   wire [15:0]           lost_count;
+  wire                  lost_clear;
   wire [4:0]            queue_level;
 
   assign tracking = {sts_flags[24], sts_flags[16], sts_flags[8], sts_flags[0]};
@@ -489,6 +490,7 @@
     .evt_tvalid  (evt_tvalid),
     .evt_tdata   (evt_tdata),
     .evt_tready  (evt_tready),
+    .lost_clear  (lost_clear),
     .lost_count  (lost_count),
     .level       (queue_level)
   );
@@ -526,6 +528,7 @@
     .leak_thresh  (leak_thresh),
     .storm_thresh (storm_thresh),
     .event_enable (event_enable),
+    .lost_clear   (lost_clear),
     .lost_count   (lost_count),
     .queue_level  (queue_level),
     .frame        (frame),
