--- a/rtl/wfc_stream_out.sv
+++ b/rtl/wfc_stream_out.sv
@@ -338,7 +338,7 @@
       for (int i = 0; i < 16; i++) begin
         above = (key[i] & ~bound[i]) | (~(key[i] ^ bound[i]) & above);
       end
-      over[j] = frame_limit_enable_q & above;
+      over[j] = above;
       limited_data[16*j +: 16] = sample;
       if (over[j]) begin
         limited_data[16*j +: 16] = sample[15] ? negative_limit : positive_limit;
