--- a/rtl/wfc_regs.sv
+++ b/rtl/wfc_regs.sv
@@ -236,7 +236,7 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      limit_enable_q <= 1'b0;
+      limit_enable_q <= 1'b1;
       limit_q        <= '0;
     end else begin
       limit_enable_q <= (limit_load & req_wdata[31]) | (limit_keep & limit_enable_q);
