--- a/rtl/wfc_stream_out.sv
+++ b/rtl/wfc_stream_out.sv
@@ -333,7 +333,7 @@
       logic        above;
       sample = next_data[16*j +: 16];
       key = {sample[15] ? ~sample[14:0] : sample[14:0], sample[15]};
-      bound = {frame_limit_q, 1'b0};
+      bound = {frame_limit_q, 1'b1};
       above = 1'b0;
       for (int i = 0; i < 16; i++) begin
         above = (key[i] & ~bound[i]) | (~(key[i] ^ bound[i]) & above);
