diff -ru a/rtl/wre_channel.sv b/rtl/wre_channel.sv
--- a/rtl/wre_channel.sv
+++ b/rtl/wre_channel.sv
@@ -35,6 +35,7 @@
   output logic              status_armed,
   output logic              status_playing,
   output logic              status_ready,
+  output logic              status_trig_lost,
   input  logic              quiesce_req,
   output logic              quiesce_ack,
 
@@ -162,6 +163,7 @@
     .rearm      (rearm),
     .trigger    (trigger),
     .busy       (trigger_busy),
+    .trig_lost  (status_trig_lost),
     .cal_valid  (cal_valid),
     .slot       (slot),
     .cal_men    (cal_men),
diff -ru a/rtl/wre_regs.sv b/rtl/wre_regs.sv
--- a/rtl/wre_regs.sv
+++ b/rtl/wre_regs.sv
@@ -28,7 +28,8 @@
   output logic [1:0]       cmd_disarm,
   input  logic [1:0]       cmd_ack_toggle,
   input  logic [1:0]       status_armed,
-  input  logic [1:0]       status_playing
+  input  logic [1:0]       status_playing,
+  input  logic [1:0]       status_trig_lost
 );
 
   localparam logic [31:0] ID_VALUE     = 32'h5752_4501;
@@ -39,7 +40,8 @@
   logic [1:0]       ack_sync;
   logic [1:0]       armed_sync;
   logic [1:0]       playing_sync;
-  logic [1:0][3:0]  status_bits;
+  logic [1:0]       trig_lost_sync;
+  logic [1:0][4:0]  status_bits;
   logic [31:0]      global_word;
   logic [31:0]      channel_word;
 
@@ -131,8 +133,15 @@
       .q     (playing_sync[c])
     );
 
+    wre_sync u_sync_trig_lost (
+      .clk   (clk),
+      .rst_n (rst_n),
+      .d     (status_trig_lost[c]),
+      .q     (trig_lost_sync[c])
+    );
+
     // Clamped while the channel is not ready
-    assign status_bits[c] = {playing_sync[c] && ready[c], armed_sync[c] && ready[c], stop_ack[c], ready[c]};
+    assign status_bits[c] = {trig_lost_sync[c] && ready[c], playing_sync[c] && ready[c], armed_sync[c] && ready[c], stop_ack[c], ready[c]};
 
     // Configuration and command held while the channel copies them
     /* verilator lint_off SYNCASYNCNET */
@@ -149,7 +158,7 @@
     case (index[1:0])
       2'd0: global_word = ID_VALUE;
       2'd1: global_word = 32'(TAPS);
-      2'd2: global_word = {20'd0, status_bits[1], 4'd0, status_bits[0]};
+      2'd2: global_word = {19'd0, status_bits[1], 3'd0, status_bits[0]};
       2'd3: global_word = {16'd0, settle[0]};
     endcase
   end
diff -ru a/rtl/wre_top.sv b/rtl/wre_top.sv
--- a/rtl/wre_top.sv
+++ b/rtl/wre_top.sv
@@ -78,6 +78,7 @@
   logic [1:0]             status_armed;
   logic [1:0]             status_playing;
   logic [1:0]             status_ready;
+  logic [1:0]             status_trig_lost;
   logic [1:0]             quiesce_req;
   logic [1:0]             quiesce_ack;
   logic [1:0]             bridge_launch;
@@ -207,8 +208,9 @@
     .cmd_arm        (cmd_arm),
     .cmd_disarm     (cmd_disarm),
     .cmd_ack_toggle (cmd_ack_toggle),
-    .status_armed   (status_armed),
-    .status_playing (status_playing)
+    .status_armed     (status_armed),
+    .status_playing   (status_playing),
+    .status_trig_lost (status_trig_lost)
   );
 
   wre_stop_seq u_stop_a (
@@ -325,6 +327,7 @@
     .status_armed   (status_armed[0]),
     .status_playing (status_playing[0]),
     .status_ready   (status_ready[0]),
+    .status_trig_lost (status_trig_lost[0]),
     .quiesce_req    (quiesce_req[0]),
     .quiesce_ack    (quiesce_ack[0]),
     .mem_req        (mem_req[0]),
@@ -367,6 +370,7 @@
     .status_armed   (status_armed[1]),
     .status_playing (status_playing[1]),
     .status_ready   (status_ready[1]),
+    .status_trig_lost (status_trig_lost[1]),
     .quiesce_req    (quiesce_req[1]),
     .quiesce_ack    (quiesce_ack[1]),
     .mem_req        (mem_req[1]),
diff -ru a/rtl/wre_trigger.sv b/rtl/wre_trigger.sv
--- a/rtl/wre_trigger.sv
+++ b/rtl/wre_trigger.sv
@@ -20,6 +20,7 @@
   input  logic              rearm,
   output logic              trigger,
   output logic              busy,
+  output logic              trig_lost,
 
   // Lookup result (E2)
   output logic              cal_valid,
@@ -80,6 +81,22 @@
     end
   end
 
+  // ==========================================================================
+  // Lost trigger flag
+  // ==========================================================================
+
+  // A valid sampled while disarmed sets the flag even at the edge of an
+  // accepted ARM, so that a trigger lost there is still reported.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      trig_lost <= 1'b0;
+    end else if (tdc_valid && !tdc_arm) begin
+      trig_lost <= 1'b1;
+    end else if (arm) begin
+      trig_lost <= 1'b0;
+    end
+  end
+
   // ==========================================================================
   // Calibration lookup (E1 address, E2 word)
   // ==========================================================================
