ECO 1: PACE_RATE resets to 64, one report in four cycles.

--- a/rtl/reg_core.sv
+++ b/rtl/reg_core.sv
@@ -166,7 +166,7 @@
 
   always_ff @(posedge pace_rate_clk) begin
     if (!rst_n) begin
-      pace_rate <= 9'd256;
+      pace_rate <= 9'd64;
     end else begin
       pace_rate <= access_wdata[8:0];
     end
