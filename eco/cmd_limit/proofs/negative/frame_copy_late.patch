--- a/rtl/wfc_stream_out.sv
+++ b/rtl/wfc_stream_out.sv
@@ -286,7 +286,7 @@
   logic        frame_load;
   logic        frame_keep;
 
-  assign capture = (beat_q == 11'd0) & ~taken;
+  assign capture = (beat_q == 11'd0);
   assign frame_load = busy_q & capture;
   assign frame_keep = busy_q & ~capture;
 
