diff --git a/rtl/islay_wfc.sv b/rtl/islay_wfc.sv
index 7480acf..b810d2f 100644
--- a/rtl/islay_wfc.sv
+++ b/rtl/islay_wfc.sv
@@ -66,6 +66,12 @@ module islay_wfc #(
   logic [31:0] latency_cycles;
   logic [LANES*4-1:0] sat_events;
 
+  // Command limit
+  logic        limit_write;
+  logic        limit_enable;
+  logic [14:0] limit_value;
+  logic        limited;
+
   // Register access
   logic        xfer_start;
   logic        xfer_write;
@@ -572,7 +578,11 @@ module islay_wfc #(
     .out_valid (out_valid),
     .out_ready (out_ready),
     .out_last  (out_last),
-    .out_data  (out_data)
+    .out_data  (out_data),
+    .limit_write  (limit_write),
+    .limit_enable (limit_enable),
+    .limit_value  (limit_value),
+    .limited      (limited)
   );
 
   wfc_apb_slave u_apb (
@@ -640,6 +650,11 @@ module islay_wfc #(
     .early_last     (early_last),
     .missing_last   (missing_last),
     .sat_events     (sat_events),
+    .clear_start    (clear_start),
+    .limit_write    (limit_write),
+    .limit_enable   (limit_enable),
+    .limit_value    (limit_value),
+    .limited        (limited),
     .table_request  (table_request),
     .table_write    (table_write),
     .table_mode     (table_mode),
diff --git a/rtl/wfc_regs.sv b/rtl/wfc_regs.sv
index ec3cd9e..e2dd58a 100644
--- a/rtl/wfc_regs.sv
+++ b/rtl/wfc_regs.sv
@@ -25,6 +25,12 @@ module wfc_regs #(
   input  logic               early_last,
   input  logic               missing_last,
   input  logic [LANES*4-1:0] sat_events,
+  input  logic               clear_start,
+
+  output logic               limit_write,
+  output logic               limit_enable,
+  output logic [14:0]        limit_value,
+  input  logic               limited,
 
   output logic               table_request,
   output logic               table_write,
@@ -42,6 +48,7 @@ module wfc_regs #(
   localparam logic [15:0] ADDR_SATURATION = 16'h000C;
   localparam logic [15:0] ADDR_FRAMING    = 16'h0010;
   localparam logic [15:0] ADDR_LATENCY    = 16'h0014;
+  localparam logic [15:0] ADDR_CMD_LIMIT  = 16'h0018;
 
   // At most eight events per cycle with two lanes
   localparam int SUM_WIDTH = 4;
@@ -64,6 +71,8 @@ module wfc_regs #(
   logic [31:0]        saturation_q;
   logic [15:0]        early_count_q;
   logic [15:0]        missing_count_q;
+  logic               limit_enable_q;
+  logic [14:0]        limit_q;
 
   logic               gain_space;
   logic [10:0]        gain_mode;
@@ -72,6 +81,7 @@ module wfc_regs #(
   logic               commit_ok;
   logic               clear_saturation;
   logic               clear_framing;
+  logic               write_limit;
   logic [SUM_WIDTH-1:0] sat_sum;
   logic [32:0]        saturation_next;
 
@@ -85,6 +95,8 @@ module wfc_regs #(
                             & (req_addr == ADDR_SATURATION);
   assign clear_framing    = req_valid & core_ready & aligned & req_write
                             & (req_addr == ADDR_FRAMING);
+  assign write_limit      = req_valid & core_ready & aligned & req_write
+                            & (req_addr == ADDR_CMD_LIMIT);
 
   // Request decode and answer
   always_ff @(posedge clk or negedge rst_n) begin
@@ -137,16 +149,18 @@ module wfc_regs #(
             table_mode_q    <= gain_mode;
             table_word_q    <= gain_word;
           end else if (req_write) begin
-            rsp_error_q <= !((req_addr == ADDR_SATURATION) || (req_addr == ADDR_FRAMING));
+            rsp_error_q <= !((req_addr == ADDR_SATURATION) || (req_addr == ADDR_FRAMING)
+                             || (req_addr == ADDR_CMD_LIMIT));
           end else begin
             rsp_error_q <= 1'b0;
             case (req_addr)
               ADDR_ID:         rsp_rdata_q <= ID_VALUE;
-              ADDR_STATUS:     rsp_rdata_q <= {28'd0, bist_mode, frame_ready, engine_busy, core_ready};
+              ADDR_STATUS:     rsp_rdata_q <= {27'd0, limited, bist_mode, frame_ready, engine_busy, core_ready};
               ADDR_FRAMES:     rsp_rdata_q <= frame_count;
               ADDR_SATURATION: rsp_rdata_q <= saturation_q;
               ADDR_FRAMING:    rsp_rdata_q <= {missing_count_q, early_count_q};
               ADDR_LATENCY:    rsp_rdata_q <= latency_cycles;
+              ADDR_CMD_LIMIT:  rsp_rdata_q <= {limit_enable_q, 16'd0, limit_q};
               default:         rsp_error_q <= 1'b1;
             endcase
           end
@@ -211,6 +225,29 @@ module wfc_regs #(
     end
   end
 
+  // Command limit
+  // The hold is written as AND-OR terms, because synthesis gives an enable or a select on
+  // these 16 flops a clock gate of its own, and the ECO on the routed block adds no gate.
+  logic        limit_load;
+  logic        limit_keep;
+
+  assign limit_load = write_limit & ~clear_start;
+  assign limit_keep = ~write_limit & ~clear_start;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limit_enable_q <= 1'b0;
+      limit_q        <= '0;
+    end else begin
+      limit_enable_q <= (limit_load & req_wdata[31]) | (limit_keep & limit_enable_q);
+      limit_q        <= ({15{limit_load}} & req_wdata[14:0]) | ({15{limit_keep}} & limit_q);
+    end
+  end
+
+  assign limit_write  = write_limit;
+  assign limit_enable = limit_enable_q;
+  assign limit_value  = limit_q;
+
   assign rsp_valid     = rsp_valid_q;
   assign rsp_error     = rsp_error_q;
   assign rsp_rdata     = rsp_rdata_q;
diff --git a/rtl/wfc_stream_out.sv b/rtl/wfc_stream_out.sv
index 9a5fb74..c936431 100644
--- a/rtl/wfc_stream_out.sv
+++ b/rtl/wfc_stream_out.sv
@@ -27,7 +27,11 @@ module wfc_stream_out (
   output logic        out_valid,
   input  logic        out_ready,
   output logic        out_last,
-  output logic [63:0] out_data
+  output logic [63:0] out_data,
+  input  logic        limit_write,
+  input  logic        limit_enable,
+  input  logic [14:0] limit_value,
+  output logic        limited
 );
 
   // Beat layout
@@ -270,6 +274,80 @@ module wfc_stream_out (
   assign taken = pop_lower | pop_upper;
   assign taken_last = beat_q[9:0] == 10'd1023;
 
+  // Frame copy of the command limit
+  // It follows CMD_LIMIT until beat 0 is taken and then holds for the rest of the frame,
+  // so no frame sees two values. The hold is written as AND-OR terms with busy_q, which is
+  // always 1 at an edge of gated_clk. Synthesis turns a plain select into an enable, and
+  // then either gives the 16 flops a clock gate of their own, which the ECO on the routed
+  // block cannot add, or rebuilds them without their register names.
+  logic        frame_limit_enable_q;
+  logic [14:0] frame_limit_q;
+  logic        capture;
+  logic        frame_load;
+  logic        frame_keep;
+
+  assign capture = (beat_q == 11'd0) & ~taken;
+  assign frame_load = busy_q & capture;
+  assign frame_keep = busy_q & ~capture;
+
+  always_ff @(posedge gated_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      frame_limit_enable_q <= 1'b0;
+      frame_limit_q <= 15'd0;
+    end else begin
+      frame_limit_enable_q <= (frame_load & limit_enable) | (frame_keep & frame_limit_enable_q);
+      frame_limit_q <= ({15{frame_load}} & limit_value) | ({15{frame_keep}} & frame_limit_q);
+    end
+  end
+
+  // Command limit
+  // A sample is over the limit when {m, sign} > {LIMIT, 0}, with m the magnitude for a
+  // positive sample and its ones' complement for a negative one, which also takes -32768
+  // to -LIMIT. The compare and the negation are ripple chains, because synthesis maps the
+  // operators to larger lookahead adders and this path has about half a cycle to spare.
+  logic [63:0] next_data;
+  logic [63:0] limited_data;
+  logic [3:0]  over;
+  logic [15:0] positive_limit;
+  logic [15:0] negative_limit;
+  logic        next_limited;
+
+  assign next_data = skid_valid_q ? skid_data_q : take_data;
+  assign positive_limit = {1'b0, frame_limit_q};
+
+  always_comb begin
+    logic borrow;
+    borrow = 1'b1;
+    for (int i = 0; i < 15; i++) begin
+      negative_limit[i] = ~positive_limit[i] ^ borrow;
+      borrow = ~positive_limit[i] & borrow;
+    end
+    negative_limit[15] = ~borrow;
+  end
+
+  always_comb begin
+    for (int j = 0; j < 4; j++) begin
+      logic [15:0] sample;
+      logic [15:0] key;
+      logic [15:0] bound;
+      logic        above;
+      sample = next_data[16*j +: 16];
+      key = {sample[15] ? ~sample[14:0] : sample[14:0], sample[15]};
+      bound = {frame_limit_q, 1'b0};
+      above = 1'b0;
+      for (int i = 0; i < 16; i++) begin
+        above = (key[i] & ~bound[i]) | (~(key[i] ^ bound[i]) & above);
+      end
+      over[j] = frame_limit_enable_q & above;
+      limited_data[16*j +: 16] = sample;
+      if (over[j]) begin
+        limited_data[16*j +: 16] = sample[15] ? negative_limit : positive_limit;
+      end
+    end
+  end
+
+  assign next_limited = |over;
+
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       out_valid_q <= 1'b0;
@@ -294,14 +372,16 @@ module wfc_stream_out (
   end
 
   // Output data has a reset so that out_data is defined before the first frame
+  logic out_limited_q;
+
   always_ff @(posedge gated_clk or negedge rst_n) begin
     if (!rst_n) begin
       out_data_q <= 64'd0;
+      out_limited_q <= 1'b0;
     end else if (out_ready || !out_valid_q) begin
-      if (skid_valid_q) begin
-        out_data_q <= skid_data_q;
-      end else if (taken) begin
-        out_data_q <= take_data;
+      if (skid_valid_q || taken) begin
+        out_data_q <= limited_data;
+        out_limited_q <= next_limited;
       end
     end
   end
@@ -316,6 +396,20 @@ module wfc_stream_out (
   assign out_last = out_last_q;
   assign out_data = out_data_q;
 
+  // LIMITED, set by an accepted beat that was limited
+  // A write to CMD_LIMIT clears it, and the clear wins over a beat in the same cycle.
+  logic limited_q;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      limited_q <= 1'b0;
+    end else begin
+      limited_q <= ~limit_write & (limited_q | (out_valid_q & out_ready & out_limited_q));
+    end
+  end
+
+  assign limited = limited_q;
+
   // Frame start and end
   assign accept_last = out_valid_q & out_ready & out_last_q;
 
