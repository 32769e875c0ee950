Release 1.2.1 change request: EVENT_COUNT wraps from 0xFFFF to 0x0000 instead of saturating, and INFO reads version 0x02

diff --git a/rtl/regs.sv b/rtl/regs.sv
index aa04c6d..9deb5ee 100644
--- a/rtl/regs.sv
+++ b/rtl/regs.sv
@@ -41,7 +41,7 @@ module regs #(
 
   localparam int CLUSTER_UNITS = NUM_UNITS / 2;
   localparam int COUNTERS = 4;
-  localparam logic [7:0] VERSION = 8'h01;
+  localparam logic [7:0] VERSION = 8'h02;
   localparam logic [2:0] COSH_RAM = 3'd6;
   localparam logic [2:0] COS_RAM = 3'd7;
 
@@ -395,7 +395,7 @@ module regs #(
     end
   end
 
-  // Count decisions, short events, dropped events and stray words, saturating
+  // Count decisions, wrapping, and short events, dropped events and stray words, saturating
   assign count_strobe = {stray_strobe, drop_strobe, short_strobe, decision_strobe};
 
   always_ff @(posedge clk) begin
@@ -415,7 +415,7 @@ module regs #(
     always_ff @(posedge count_clock[counter] or negedge reset_n) begin
       if (!reset_n) begin
         value <= 16'd0;
-      end else if (value != 16'hFFFF) begin
+      end else if ((counter == 0) || (value != 16'hFFFF)) begin
         value <= value + 16'd1;
       end
     end
