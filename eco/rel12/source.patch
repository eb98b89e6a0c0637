# ----------------------------------------------------------------
# source.patch
# Release 1.2 changes of the RTL, model and testbenches
# ----------------------------------------------------------------

diff -ruN a/model/cfm_ref.sv b/model/cfm_ref.sv
--- a/model/cfm_ref.sv
+++ b/model/cfm_ref.sv
@@ -38,6 +38,9 @@
   localparam int  PART_WRITE_HI  = 6;
   localparam int  TOP_WRITE_LO   = 2;
   localparam int  TOP_WRITE_HI   = 3;
+  // Edges around X at which an EVENT_STATUS write may clear the lost count.
+  localparam int  LOST_CLEAR_LO  = 2;
+  localparam int  LOST_CLEAR_HI  = 4;
   // Read snapshots taken around the access edge X.
   localparam int  READ_LO        = 6;
   localparam int  READ_HI        = 4;
@@ -111,6 +114,7 @@
   localparam int ACT_EVENT_EN   = 7;
   localparam int ACT_TL_SELECT  = 8;
   localparam int ACT_START      = 9;
+  localparam int ACT_LOST_CLEAR = 10;
 
   // ----------------------------------------------------------------
   // Utility functions
@@ -281,6 +285,7 @@
     int      marker_slack;
     int      match_count     [PORTS];
     int      skew_errors_seen[PORTS];
+    bit      skew_pending    [PORTS];
 
     // Words
     longint  words_sure      [PORTS][2];
@@ -317,6 +322,8 @@
     bit      out_valid;
     bit [63:0] out_data;
     int      lost;
+    int      lost_extra;
+    longint  loss_edges[$];
     int      events_written;
     int      compares;
     entry_t  holding[$];
@@ -423,6 +430,7 @@
         ovf[p][0] = 0; ovf[p][1] = 0;
         skew_error[p] = 0; underflow[p] = 0; seq_error[p] = 0; bad_vc[p] = 0;
         d_lo[p] = 0; d_hi[p] = 0;
+        skew_pending[p] = 0;
         hint_lo[p] = 1000; hint_hi[p] = -1000;
         hold_valid[p][0] = 0; hold_valid[p][1] = 0;
         for (int v = 0; v < MAX_VC; v++) begin
@@ -457,6 +465,8 @@
       out_valid = 0;
       out_data  = 0;
       lost      = 0;
+      lost_extra = 0;
+      loss_edges.delete();
       holding.delete();
     endfunction
 
@@ -478,6 +488,7 @@
       clear_port(p);
       ovf[p][dir] = 0;
       d_lo[p] = 0; d_hi[p] = 0;
+      skew_pending[p] = 0;
       hold_valid[p][0] = 0; hold_valid[p][1] = 0;
       words_sure[p][dir] = 0;
       words_maybe[p][dir] = 0;
@@ -666,6 +677,14 @@
         if (error_any && !error_all)
           fault($sformatf("port %0d marker %0d: skew error depends on crossing phase", p, id));
         match_count[p]++;
+
+        // A lone out-of-range pair only arms the pending condition, and a
+        // pair inside the range disarms it.
+        if (error_all && !skew_pending[p]) begin
+          skew_pending[p] = 1'b1;
+          error_all       = 1'b0;
+        end else if (!error_any)
+          skew_pending[p] = 1'b0;
         if (error_all) begin
           skew_error[p] = 1'b1;
           skew_errors_seen[p]++;
@@ -1000,6 +1019,7 @@
                    enable_unsure_from  = x - TOP_WRITE_LO;
                    enable_unsure_until = x + TOP_WRITE_HI;
                  end
+        12'h007: schedule(x + LOST_CLEAR_HI, 1, 0, ACT_LOST_CLEAR, 0, x - LOST_CLEAR_LO);
         12'h010: schedule(x, 1, 0, ACT_TL_SELECT, 0, data & 32'h0000_FF13);
         default: begin
           if (addr >= 12'h100 && addr < 12'h200) begin
@@ -1044,10 +1064,17 @@
             idle_from_lo[p][v] = a.at_edge - PART_WRITE_LO - PART_WRITE_LO;
             idle_from_hi[p][v] = a.at_edge + PART_WRITE_HI;
           end
+          skew_pending[p] = 1'b0;
         end
         ACT_CLEAR: begin
           ovf[p][0] = 0; ovf[p][1] = 0;
           skew_error[p] = 0; underflow[p] = 0; seq_error[p] = 0; bad_vc[p] = 0;
+          skew_pending[p] = 1'b0;
+        end
+        ACT_LOST_CLEAR: begin
+          lost       = 0;
+          lost_extra = 0;
+          foreach (loss_edges[i]) if (loss_edges[i] >= a.value) lost_extra++;
         end
         ACT_STALL:     stall_thresh = a.value;
         ACT_FREEZE:    for (int q = 0; q < PORTS; q++) begin
@@ -1112,7 +1139,7 @@
       longint    value;
       if (core_in_reset) return;
       case (a)
-        12'h000: add_value(rc, {16'hCF40, vc_count[7:0], 8'h01}, {16'hCF40, vc_count[7:0], 8'h01}, 0);
+        12'h000: add_value(rc, {16'hCF40, vc_count[7:0], 8'h02}, {16'hCF40, vc_count[7:0], 8'h02}, 0);
         12'h001: begin
           value = 0;
           for (int q = 0; q < PORTS; q++) begin
@@ -1131,8 +1158,10 @@
         12'h005: add_value(rc, leak_thresh, leak_thresh, 0);
         12'h006: add_value(rc, storm_thresh, storm_thresh, 0);
         12'h007: begin
+          longint most = lost + lost_extra;
+          if (most > 65535) most = 65535;
           value = (longint'(fifo.size()) << 16) | longint'(lost);
-          add_value(rc, value, value, 0);
+          add_value(rc, value, (longint'(fifo.size()) << 16) | most, 0);
         end
         12'h008: add_value(rc, event_enable, event_enable, 0);
         12'h009: begin
@@ -1365,7 +1394,11 @@
       for (int i = 0; i < event_writes.size(); i++)
         if (event_writes[i].at_edge <= k) begin
           if (fifo.size() < QUEUE_DEPTH) fifo.push_back(event_writes[i].data);
-          else if (lost < 65535) lost++;
+          else begin
+            if (lost < 65535) lost++;
+            loss_edges.push_back(k);
+            if (loss_edges.size() > 8) void'(loss_edges.pop_front());
+          end
           events_written++;
           event_writes.delete(i);
           i--;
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
diff -ruN a/tb/cfm_port_tb.sv b/tb/cfm_port_tb.sv
--- a/tb/cfm_port_tb.sv
+++ b/tb/cfm_port_tb.sv
@@ -723,6 +723,95 @@
                       model.d_hi[0], lo, hi));
   endtask
 
+  // Tracking and skew_error at the pins, against the values given.
+  task automatic expect_port(bit tracking, bit skew_error);
+    wait_quiet();
+    if (sts_flags[0] !== tracking || sts_flags[3] !== skew_error)
+      error($sformatf("sts_flags %b, expected tracking %b skew_error %b", sts_flags, tracking,
+                      skew_error));
+  endtask
+
+  // An out-of-range pair, which must leave the error clear and d as it was.
+  task automatic forgiven_pair(int id, real delta, bit tracking);
+    bit [4:0] skew_before;
+    wait_quiet();
+    skew_before = sts_skew;
+    align(id, delta);
+    expect_port(tracking, 1'b0);
+    if (sts_skew !== skew_before)
+      error($sformatf("sts_skew %0d after an out-of-range pair, %0d before it", signed5(sts_skew),
+                      signed5(skew_before)));
+  endtask
+
+  // Pairs of ten words, with one disarm between them each time.
+  task automatic pending_cases();
+    real      out = 10.0 * RCK_NOM;
+    bit [4:0] skew_before;
+
+    // one pair: tracking goes on and records follow
+    enable_port();
+    tx_frame_once(9, 1);
+    forgiven_pair(50, out, 1'b1);
+    wait_rotation();
+
+    // a pair inside the range that moves d, then one with |r| of 1 or less
+    align(51, 3.0 * RCK_NOM);
+    forgiven_pair(52, -out, 1'b1);
+    skew_before = sts_skew;
+    align(53, 3.0 * RCK_NOM);
+    if (sts_skew !== skew_before) error("bench: the repeated pair moved the skew");
+    forgiven_pair(54, out, 1'b1);
+    align(55, 0.0);
+    forgiven_pair(56, -out, 1'b1);
+
+    // CLEAR alone, then an enable alone
+    clear_status();
+    forgiven_pair(57, out, 1'b1);
+    enable_port();
+    forgiven_pair(58, -out, 1'b1);
+
+    // a core reset
+    core_reset_pulse(80);
+    wait_cycles(100);
+    forgiven_pair(59, out, 1'b0);
+    core_reset_pulse(80);
+    wait_cycles(100);
+    enable_port();
+    forgiven_pair(60, -out, 1'b1);
+
+    // a transmit reset, then a receive reset
+    wait_reset_slot(TX);
+    dir_reset_pulse(TX, 16);
+    wait_quiet();
+    forgiven_pair(61, out, 1'b0);
+    wait_reset_slot(RX);
+    dir_reset_pulse(RX, 16);
+    wait_quiet();
+    forgiven_pair(62, -out, 1'b0);
+
+    // two pairs in a row on a port that is not tracking
+    align(63, out);
+    expect_port(1'b0, 1'b1);
+    wait_rotation();
+    clear_status();
+
+    // and again while tracking, which stops it
+    enable_port();
+    forgiven_pair(64, out, 1'b1);
+    align(65, -out);
+    expect_port(1'b0, 1'b1);
+    wait_rotation();
+    clear_status();
+  endtask
+
+  task automatic tx_frame_once(int v, int seq);
+    bit [71:0] tx[$];
+    bit [71:0] rx[$];
+    tx = {w_frame(v, seq)};
+    rx = {};
+    send_wait(tx, rx);
+  endtask
+
   // A frame start and its return, the return gap ns behind in link time.
   task automatic skewed_exchange(int v, int seq, real gap);
     bit [71:0] tx[$];
@@ -1024,14 +1113,17 @@
     skewed_exchange(4, 1, 4.0);
     fill_idle[RX] = 1'b1;
 
-    // back to zero, then eight words on a tracking port
+    // Back to zero, then eight words twice on a tracking port. The first
+    // pair is forgiven and the second sets the error.
     align(2, 0.0421);
     expect_skew(0, 1);
     tx = {w_frame(5, 1)};
     rx = {};
     send_wait(tx, rx);
-    align(3, 8.0 * RCK_NOM + 0.0421);
-    if (model.tracking[0] || !model.skew_error[0]) error("bench: no skew error");
+    forgiven_pair(3, 8.0 * RCK_NOM + 0.0421, 1'b1);
+    wait_next_sample(5);
+    align(40, 8.0 * RCK_NOM + 0.0421);
+    expect_port(1'b0, 1'b1);
     wait_rotation();
     clear_status();
 
@@ -1073,15 +1165,19 @@
     send_wait(tx, rx);
     wait_rotation();
 
-    // ten words on a tracking port
+    // ten words twice on a tracking port
     tx = {w_frame(2, 1)};
     rx = {};
     send_wait(tx, rx);
-    align(6, 10.0 * RCK_NOM);
-    if (model.tracking[0] || !model.skew_error[0]) error("bench: the port kept tracking");
+    forgiven_pair(6, 10.0 * RCK_NOM, 1'b1);
+    align(41, -10.0 * RCK_NOM);
+    expect_port(1'b0, 1'b1);
     wait_rotation();
     clear_status();
 
+    // each disarm alone between two out-of-range pairs
+    pending_cases();
+
     // receive overflow from a clock far above its range
     begin
       real t_from = $realtime;
diff -ruN a/tb/cfm_tb.sv b/tb/cfm_tb.sv
--- a/tb/cfm_tb.sv
+++ b/tb/cfm_tb.sv
@@ -38,6 +38,8 @@
   localparam bit [11:0] A_TL_LO        = 12'h011;
   localparam bit [11:0] A_TL_HI        = 12'h012;
 
+  localparam bit [31:0] ID_VALUE = {16'hCF40, 8'(VC), 8'h02};
+
   localparam int O_STATUS   = 6'h00;
   localparam int O_WORDS_TX = 6'h01;
   localparam int O_WORDS_RX = 6'h02;
@@ -691,7 +693,7 @@
       bit ok;
       wait_reg_ack(1'b1, 400, ok);
       if (!ok) error("request held across the power-up resets never completed");
-      else if (reg_rdata !== {16'hCF40, 8'(VC), 8'h01})
+      else if (reg_rdata !== ID_VALUE)
         error($sformatf("request held across the power-up resets read %h", reg_rdata));
       reg_req = 1'b0;
       wait_reg_ack(1'b0, 400, ok);
@@ -1050,6 +1052,7 @@
     bit [71:0] tx[$];
     bit [71:0] rx[$];
     bit [11:0] unmapped[$];
+    bit [31:0] value;
     int        a = 1;
     int        b = 3;
     power_up(1'b0);
@@ -1057,6 +1060,8 @@
 
     // register map
     reg_check(A_ID);
+    reg_rd(A_ID, value);
+    if (value !== ID_VALUE) error($sformatf("ID reads %h, not %h", value, ID_VALUE));
     reg_check(A_EVENT_ENABLE);
     reg_check(A_EVENT_STATUS);
     reg_check(A_FRAME);
@@ -1086,6 +1091,7 @@
     reg_check(A_ID);
     reg_wr(A_FRAME, 32'hFFFF_FFFF);
     reg_check(A_FRAME);
+    // a write clears the lost count, which is still 0 here
     reg_wr(A_EVENT_STATUS, 32'hFFFF_FFFF);
     reg_check(A_EVENT_STATUS);
     unmapped = {12'h00A, 12'h00F, 12'h013, 12'h0FF, 12'h104, 12'h13F, 12'h1C8, 12'h200, 12'hFFF};
@@ -1343,9 +1349,106 @@
     end
   endtask
 
+  // Core reset whose release edge R has the given parity, which sets the
+  // phase of clk_reg to the event slots.
+  task automatic core_reset_parity(int parity);
+    @(negedge clk_core);
+    rst_core_n = 1'b0;
+    repeat (80) @(negedge clk_core);
+    if (((cycle + 1) % 2) != parity) @(negedge clk_core);
+    rst_core_n = 1'b1;
+    @(posedge clk_core);
+    @(posedge clk_core);
+  endtask
+
+  // Every VC of every port stalls, so each sample raises an event.
+  task automatic stall_every_port(int seq, bit enable);
+    if (enable) begin
+      configure(1, 1, 0, 0, 4'hF);
+      for (int p = 0; p < 4; p++) enable_port(p);
+    end
+    fork
+      stall_all(0, seq);
+      stall_all(1, seq);
+      stall_all(2, seq);
+      stall_all(3, seq);
+    join
+  endtask
+
+  task automatic wait_losses(int count);
+    int first = model.lost;
+    while (model.lost < first + count && model.lost < 65535) @(posedge clk_core);
+  endtask
+
+  // An EVENT_STATUS write placed in slots lo..hi of port 0, with the queue
+  // drained from just after the clear, so that only the one loss that may
+  // meet the clearing edge is in doubt. Returns that loss's edge less X, or
+  // NO_LOSS, and whether the read after the write counted it.
+  localparam int NO_LOSS = 99;
+
+  task automatic clear_lost_at(int lo, int hi, output int rel, output int counted);
+    bit [31:0] value;
+    int        seen = requests_raised;
+    place_slot_lo = lo;
+    place_slot_hi = hi;
+    rel = NO_LOSS;
+    fork
+      reg_wr(A_EVENT_STATUS, $urandom, PLACE_SLOT, 0);
+      begin
+        while (requests_raised == seen) @(posedge clk_core);
+        wait_edge(request_edge + LOST_CLEAR_HI);
+
+        // The model cannot take a head at the edge at which an event is
+        // written into a full queue, so tready rises away from those edges.
+        @(negedge clk_core);
+        if ((cycle + 1 - r_edge) % 8 == 0) @(negedge clk_core);
+        tready_mode = TREADY_HIGH;
+        evt_tready  = 1'b1;
+        foreach (model.loss_edges[i])
+          if (model.loss_edges[i] >= request_edge - LOST_CLEAR_LO &&
+              model.loss_edges[i] < request_edge + LOST_CLEAR_HI)
+            rel = int'(model.loss_edges[i] - request_edge);
+      end
+    join
+    reg_rd(A_EVENT_STATUS, value);
+    counted = int'(value[15:0]) - model.lost;
+  endtask
+
+  // Clears swept over the slots of port 0 while an event is lost every 8
+  // cycles. The count after each clear must not fall as the loss moves later
+  // against the clear, and the sweep must see the loss both before and after.
+  task automatic sweep_lost_clear(inout int rel_seen[$], inout int counted_seen[$],
+                                  inout int slot_seen[$], inout int parity_seen[$]);
+    int rel;
+    int counted;
+    for (int slot = 0; slot < 8; slot++) begin
+      tready_mode = TREADY_LOW;
+      while (model.fifo.size() < QUEUE_DEPTH) @(posedge clk_core);
+      wait_losses(2);
+      clear_lost_at(slot, slot + 1, rel, counted);
+      if (rel != NO_LOSS) begin
+        rel_seen.push_back(rel);
+        counted_seen.push_back(counted);
+        slot_seen.push_back(slot);
+        parity_seen.push_back(int'(r_edge % 2));
+      end
+    end
+  endtask
+
   task automatic test_backpressure();
     bit [71:0] tx[$];
     bit [71:0] rx[$];
+    bit [31:0] first;
+    bit [31:0] again;
+    int        rel_seen[$];
+    int        counted_seen[$];
+    int        slot_seen[$];
+    int        parity_seen[$];
+    int        hit_parity = -1;
+    int        hit_slot = -1;
+    int        hit_rel  = NO_LOSS;
+    int        rel;
+    int        counted;
     power_up(1'b0);
     all_fill(1'b1);
     configure(1, 1, 0, 0, 4'hF);
@@ -1412,6 +1515,86 @@
     core_reset_pulse(80);
     wait_cycles(40);
     reg_check(A_EVENT_STATUS);
+
+    // losses counted, then stopped with the queue full
+    tready_mode = TREADY_LOW;
+    stall_every_port(1, 1'b1);
+    wait_losses(20);
+    reg_check(A_EVENT_STATUS);
+    fork
+      answer_all(0, 1);
+      answer_all(1, 1);
+      answer_all(2, 1);
+      answer_all(3, 1);
+    join
+    wait_cycles(32 * VC + 64);
+
+    // reads leave the count, a write of any value clears it and not the level
+    reg_rd(A_EVENT_STATUS, first);
+    reg_rd(A_EVENT_STATUS, again);
+    if (first[15:0] == 0 || again !== first)
+      error($sformatf("EVENT_STATUS read %h then %h, a read must not clear it", first, again));
+    if (first[20:16] != 5'd16)
+      error($sformatf("EVENT_STATUS level %0d with the queue full", first[20:16]));
+    reg_wr(A_EVENT_STATUS, 32'd0);
+    reg_rd(A_EVENT_STATUS, again);
+    if (again !== {11'd0, 5'd16, 16'd0})
+      error($sformatf("EVENT_STATUS read %h after its clear, expected %h", again,
+                      {11'd0, 5'd16, 16'd0}));
+    reg_wr(A_EVENT_STATUS, 32'hFFFF_FFFF);
+    reg_check(A_EVENT_STATUS);
+
+    // clears placed against a loss, at both phases of clk_reg to the slots
+    stall_every_port(2, 1'b0);
+    sweep_lost_clear(rel_seen, counted_seen, slot_seen, parity_seen);
+    core_reset_parity(1 - r_edge % 2);
+    wait_cycles(40);
+    tready_mode = TREADY_LOW;
+    stall_every_port(1, 1'b1);
+    sweep_lost_clear(rel_seen, counted_seen, slot_seen, parity_seen);
+    foreach (rel_seen[i]) begin
+      $display("lost-count clear with a loss %0d edges from X (slot %0d): counted %0d", rel_seen[i],
+               slot_seen[i], counted_seen[i]);
+      if (counted_seen[i] != 0 && counted_seen[i] != 1)
+        error($sformatf("lost count after a clear with one loss in doubt is off by %0d",
+                        counted_seen[i]));
+      if (counted_seen[i] == 1 && rel_seen[i] < hit_rel) begin
+        hit_rel    = rel_seen[i];
+        hit_slot   = slot_seen[i];
+        hit_parity = parity_seen[i];
+      end
+      foreach (rel_seen[j])
+        if (rel_seen[j] > rel_seen[i] && counted_seen[j] < counted_seen[i])
+          error($sformatf("loss %0d edges from X counted but loss %0d edges from X not",
+                          rel_seen[i], rel_seen[j]));
+    end
+    if (!(0 inside {counted_seen}) || !(1 inside {counted_seen}))
+      error("bench: the clears never straddled a loss");
+
+    // a clear at the top of the count, and reads there
+    if (hit_parity >= 0 && hit_parity != r_edge % 2) begin
+      core_reset_parity(hit_parity);
+      wait_cycles(40);
+      stall_every_port(1, 1'b1);
+    end
+    // The recovered clocks run slow and offer nothing while the count climbs,
+    // which only saves simulation time.
+    tready_mode = TREADY_LOW;
+    all_fill(1'b0);
+    for (int s = 0; s < STREAMS; s++) rck_period[s] = 100.0;
+    while (model.lost < 65535) @(posedge clk_core);
+    for (int s = 0; s < STREAMS; s++) rck_period[s] = RCK_NOM;
+    wait_cycles(200);
+    wait_losses(1);
+    all_fill(1'b1);
+    reg_rd(A_EVENT_STATUS, first);
+    reg_rd(A_EVENT_STATUS, again);
+    if (first[15:0] != 16'hFFFF || again[15:0] != 16'hFFFF)
+      error($sformatf("EVENT_STATUS read %h then %h at the top of the count", first, again));
+    if (hit_slot < 0) hit_slot = 0;
+    clear_lost_at(hit_slot, hit_slot + 1, rel, counted);
+    $display("lost-count clear at 65535 with a loss %0d edges from X: counted %0d", rel, counted);
+    reg_check(A_EVENT_STATUS);
   endtask
 
   // ----------------------------------------------------------------
@@ -1533,6 +1716,63 @@
     check_sample(p, v);
   endtask
 
+  // Tracking and skew_error of port p read back, against the values given.
+  task automatic expect_tracking(int p, bit tracking, bit skew_error);
+    bit [31:0] value;
+    wait_quiet(p);
+    reg_rd(port_addr(p, O_STATUS), value);
+    if (value[0] !== tracking || value[3] !== skew_error)
+      error($sformatf("port %0d PORT_STATUS %h, expected tracking %b skew_error %b", p, value,
+                      tracking, skew_error));
+  endtask
+
+  // An out-of-range pair of ten words, with the skew read before and after.
+  task automatic forgiven_pair(int p, int id, bit tracking);
+    bit [31:0] earlier;
+    bit [31:0] later;
+    wait_quiet(p);
+    reg_rd(port_addr(p, O_STATUS), earlier);
+    align(p, id, ((id % 2) ? -10.0 : 10.0) * RCK_NOM);
+    reg_rd(port_addr(p, O_STATUS), later);
+    if (later[3] !== 1'b0 || later[0] !== tracking || later[12:8] !== earlier[12:8])
+      error($sformatf("port %0d PORT_STATUS %h after an out-of-range pair, %h before it", p, later,
+                      earlier));
+  endtask
+
+  task automatic pending_cases(int p);
+    // out, in range, out
+    enable_port(p);
+    forgiven_pair(p, 20, 1'b1);
+    align(p, 21, 3.0 * RCK_NOM);
+    forgiven_pair(p, 22, 1'b1);
+    align(p, 23, 0.0);
+    forgiven_pair(p, 24, 1'b1);
+    align(p, 25, 0.3);
+    forgiven_pair(p, 26, 1'b1);
+
+    // out, CLEAR, out
+    clear_status(p);
+    forgiven_pair(p, 27, 1'b1);
+
+    // out, enable, out
+    enable_port(p);
+    wait_quiet(p);
+    forgiven_pair(p, 28, 1'b1);
+
+    // out, receive reset, out on a port that is not tracking
+    wait_reset_slot(p, RX);
+    dir_reset_pulse(p, RX, 16);
+    wait_quiet(p);
+    forgiven_pair(p, 29, 1'b0);
+    check_status(p);
+
+    // the second of two successive pairs sets the error while not tracking
+    align(p, 30, 10.0 * RCK_NOM);
+    expect_tracking(p, 1'b0, 1'b1);
+    clear_status(p);
+    check_status(p);
+  endtask
+
   task automatic test_skew();
     real t0 = 0.313;
     bit [71:0] tx[$];
@@ -1563,12 +1803,16 @@
     skewed_exchange(0, 2, 1, 3.0);
     skewed_exchange(1, 2, 1, 3.0);
 
-    // back to zero, then eight words on port 0 is beyond the range
+    // Back to zero, then eight words on port 0 is beyond the range. The
+    // first such pair is forgiven and the second sets the error.
     align(0, 2, 0.0421);
     expect_skew(0, 0, 1);
     align(0, 3, 8.0 * RCK_NOM + 0.0421);
     check_status(0);
-    if (!model.skew_error[0]) error("bench: no skew error on port 0");
+    expect_tracking(0, 1'b1, 1'b0);
+    align(0, 4, 8.0 * RCK_NOM + 0.0421);
+    check_status(0);
+    expect_tracking(0, 1'b0, 1'b1);
     clear_status(0);
     check_status(0);
 
@@ -1599,16 +1843,23 @@
     fill_idle[5] = 1'b1;
     check_status(2);
 
-    // ten words on a tracking port
+    // ten words twice on a tracking port
     enable_port(3);
     tx = {w_frame(1, 1)};
     rx = {};
     send_wait(3, tx, rx);
     align(3, 1, 10.0 * RCK_NOM);
     check_status(3);
-    if (model.tracking[3] || !model.skew_error[3]) error("bench: port 3 kept tracking");
+    expect_tracking(3, 1'b1, 1'b0);
+    check_sample(3, 1);
+    align(3, 2, -10.0 * RCK_NOM);
+    check_status(3);
+    expect_tracking(3, 1'b0, 1'b1);
     clear_status(3);
 
+    // each disarm alone between two out-of-range pairs on port 1
+    pending_cases(1);
+
     // overflow of the receive buffer of port 3 from a clock far above its range
     begin
       real t_from = $realtime;
@@ -2250,7 +2501,10 @@
     end
     check_status(2);
 
-    // tracking lost with an underflowing return or a bad ack just ahead
+    // Tracking lost with an underflowing return or a bad ack just ahead. A
+    // first out-of-range pair arms the skew error for the pair that stops it.
+    align(1, 5, 10.0 * RCK_NOM);
+    check_status(1);
     tx = {w_marker(7)};
     rx = {};
     for (int i = 0; i < 9; i++) rx.push_back(idle_word(RX));
@@ -2263,6 +2517,7 @@
     clear_status(1);
     enable_port(1);
     wait_quiet(1);
+    align(1, 6, 10.0 * RCK_NOM);
     tx = {w_marker(8)};
     rx = {};
     for (int i = 0; i < 10; i++) rx.push_back(idle_word(RX));
@@ -2364,6 +2619,7 @@
     trace_registers = $test$plusargs("trace_registers");
     model_trace     = $test$plusargs("trace_model");
     watchdog_ns = (test_name == "ranges") ? 160000.0 : 80000.0;
+    if (test_name == "backpressure") watchdog_ns = 800000.0;
     if ($value$plusargs("period_ns=%f", period_arg)) core_period = period_arg;
     void'($urandom(seed));
     model = new(VC, core_period);
