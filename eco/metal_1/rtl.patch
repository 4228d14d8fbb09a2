diff -ru a/rtl/wre_ahb.sv b/rtl/wre_ahb.sv
--- a/rtl/wre_ahb.sv
+++ b/rtl/wre_ahb.sv
@@ -72,6 +72,7 @@
   logic               okay;
   logic               channel_q;
   logic [1:0]         region_q;
+  logic               global_q;
   logic               wave_write;
   logic [31:0]        wave_word;
   logic [COEF_W-1:0]  memory_word;
@@ -164,9 +165,12 @@
     end
   end
 
-  // Any transfer to a channel holds off its stop sequence
-  assign busy[0] = state != S_IDLE && !channel_q;
-  assign busy[1] = state != S_IDLE && channel_q;
+  // A transfer holds off the stop sequence of the channel that bit 14 names,
+  // except one to the global page. Address bit 15 is not registered, so an
+  // ERROR transfer to 0x8000 to 0x80FF counts as global too.
+  assign global_q = address_q[14:8] == 7'd0;
+  assign busy[0]  = state != S_IDLE && !channel_q && !global_q;
+  assign busy[1]  = state != S_IDLE && channel_q;
 
   // --------------------------------------------------------------------------
   // Registers
diff -ru a/rtl/wre_regs.sv b/rtl/wre_regs.sv
--- a/rtl/wre_regs.sv
+++ b/rtl/wre_regs.sv
@@ -34,6 +34,7 @@
 
   localparam logic [31:0] ID_VALUE     = 32'h5752_4501;
   localparam logic [15:0] SETTLE_RESET = 16'h0010;
+  localparam logic [3:0]  METAL_REV    = 4'd1;
 
   logic             write_global;
   logic [1:0]       write_channel;
@@ -157,7 +158,7 @@
   always_comb begin
     case (index[1:0])
       2'd0: global_word = ID_VALUE;
-      2'd1: global_word = 32'(TAPS);
+      2'd1: global_word = {24'd0, METAL_REV, 4'(TAPS)};
       2'd2: global_word = {19'd0, status_bits[1], 3'd0, status_bits[0]};
       2'd3: global_word = {16'd0, settle[0]};
     endcase
