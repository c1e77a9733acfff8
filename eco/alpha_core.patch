diff -ruN a/rtl/mar_linebuf.sv b/rtl/mar_linebuf.sv
--- a/rtl/mar_linebuf.sv
+++ b/rtl/mar_linebuf.sv
@@ -22,9 +22,11 @@
   input  logic [10:0]             set_height,
   input  logic [7:0]              set_threshold,
   input  logic [15:0]             set_epsilon,
+  input  logic [6:0]              set_alpha_core,
   output logic [10:0]             frame_width,
   output logic [10:0]             frame_height,
   output logic [15:0]             frame_epsilon,
+  output logic [6:0]              frame_alpha_core,
   // slot engine
   input  logic                    bist_active,
   input  logic                    out_room,
@@ -66,6 +68,7 @@
   logic [10:0]  height_q;
   logic [7:0]   threshold_q;
   logic [15:0]  epsilon_q;
+  logic [6:0]   alpha_core_q;
 
   // engine state
   logic         tready_q;
@@ -136,6 +139,7 @@
   assign frame_width   = width_q;
   assign frame_height  = height_q;
   assign frame_epsilon = epsilon_q;
+  assign frame_alpha_core = alpha_core_q;
 
   // next slot
   assign width_less1     = width_q - 11'd1;
@@ -300,6 +304,7 @@
     if (start_frame) begin
       threshold_q <= set_threshold;
       epsilon_q   <= set_epsilon;
+      alpha_core_q <= set_alpha_core;
       pixel_q     <= pending_sof ? pending_q : s_tdata;
     end else if (start_slot && in_frame && take) begin
       pixel_q <= s_tdata;
diff -ruN a/rtl/mar_output.sv b/rtl/mar_output.sv
--- a/rtl/mar_output.sv
+++ b/rtl/mar_output.sv
@@ -16,6 +16,7 @@
   input  logic                    frame_first,
   input  logic [10:0]             frame_width,
   input  logic [10:0]             frame_height,
+  input  logic [6:0]              alpha_core,
   input  logic                    bist_active,
   // guide pixel at row c-3 and band flags
   input  logic [31:0]             pixel_in,
@@ -130,6 +131,7 @@
   logic [1:0]   limit_v;
   logic [1:0]   limit_y;
   logic [7:0]   alpha;
+  logic [7:0]   cored;
   logic [7:0]   blend_mean;
   logic [7:0]   blended;
 
@@ -429,11 +431,16 @@
     end
   end
 
+  // coring
+  // alpha_core is at most 127, so the two ends never overlap.
+  assign cored = (alpha <= {1'b0, alpha_core}) ? 8'd0 :
+                 (alpha >= 8'd255 - {1'b0, alpha_core}) ? 8'd255 : alpha;
+
   // blend
   assign alpha     = limit_y[1] ? 8'd0 : (limit_y[0] | a9[8]) ? 8'd255 : a9[7:0];
-  assign blend_mean = 8'((9'(alpha) + 9'(ctl[CTL_STAGES-1][7:0]) + 9'd1) >> 1);
+  assign blend_mean = 8'((9'(cored) + 9'(ctl[CTL_STAGES-1][7:0]) + 9'd1) >> 1);
   assign blended   = ctl[CTL_STAGES-1][8] ? blend_mean :
-                     ctl[CTL_STAGES-1][9] ? alpha : ctl[CTL_STAGES-1][7:0];
+                     ctl[CTL_STAGES-1][9] ? cored : ctl[CTL_STAGES-1][7:0];
 
   // FIFO and stream master. TUSER and TLAST follow from the frame's pushed-pixel count;
   // after a BIST abort the rest of the frame is pushed as alpha 0.
diff -ruN a/rtl/mar_regs.sv b/rtl/mar_regs.sv
--- a/rtl/mar_regs.sv
+++ b/rtl/mar_regs.sv
@@ -23,6 +23,7 @@
   output logic [10:0] isp_height,
   output logic [7:0]  isp_threshold,
   output logic [15:0] isp_epsilon,
+  output logic [6:0]  isp_alpha_core,
   input  logic [3:0]  isp_event
 );
 
@@ -34,13 +35,15 @@
   localparam logic [7:0] ADDR_COMMIT       = 8'h08;
   localparam logic [7:0] ADDR_STATUS       = 8'h09;
   localparam logic [7:0] ADDR_COMMITTED    = 8'h0A;
+  localparam logic [7:0] ADDR_ALPHA_CORE   = 8'h0B;
 
   localparam logic [10:0] WIDTH_DEFAULT     = 11'd1024;
   localparam logic [10:0] HEIGHT_DEFAULT    = 11'd768;
   localparam logic [7:0]  THRESHOLD_DEFAULT = 8'd128;
   localparam logic [15:0] EPSILON_DEFAULT   = 16'd64;
+  localparam logic [6:0]  CORE_DEFAULT      = 7'd0;
 
-  localparam logic [23:0] ID_CODE = 24'h4D4101;
+  localparam logic [23:0] ID_CODE = 24'h4D4102;
 
   // 9.4 ns at 943 ps, against 8 ns for two clk_cfg periods
   localparam logic [3:0] EVENT_SPACING = 4'd10;
@@ -82,6 +85,14 @@
     end
   endfunction
 
+  function automatic logic [6:0] clamp_alpha_core(input logic [31:0] value);
+    if (value > 32'd127) begin
+      return 7'd127;
+    end else begin
+      return value[6:0];
+    end
+  endfunction
+
   // clk_cfg side
   logic          ack_q;
   logic [31:0]   rdata_q;
@@ -95,6 +106,7 @@
   logic [10:0] height_reg;
   logic [7:0]  threshold_reg;
   logic [15:0] epsilon_reg;
+  logic [6:0]  alpha_core_reg;
   logic [3:0]  status;
   logic [3:0]  status_clear;
 
@@ -102,10 +114,11 @@
   logic [10:0] committed_height;
   logic [7:0]  committed_threshold;
   logic [15:0] committed_epsilon;
+  logic [6:0]  committed_alpha_core;
 
   logic        send_req;
   logic        send_wait;
-  logic [45:0] send_data;
+  logic [52:0] send_data;
   logic        send_start;
   logic        send_done;
   logic        request_level;
@@ -145,6 +158,7 @@
       ADDR_EPSILON:      read_value = {16'd0, epsilon_reg};
       ADDR_STATUS:       read_value = {28'd0, status};
       ADDR_COMMITTED:    read_value = {committed_height, committed_width, 2'd0, committed_threshold};
+      ADDR_ALPHA_CORE:   read_value = {25'd0, alpha_core_reg};
       default:           read_value = 32'd0;
     endcase
   end
@@ -169,6 +183,7 @@
       height_reg    <= HEIGHT_DEFAULT;
       threshold_reg <= THRESHOLD_DEFAULT;
       epsilon_reg   <= EPSILON_DEFAULT;
+      alpha_core_reg <= CORE_DEFAULT;
     end else if (write_accept) begin
       if (cfg_addr == ADDR_FRAME_WIDTH) begin
         width_reg <= clamp_width(cfg_wdata);
@@ -182,6 +197,9 @@
       if (cfg_addr == ADDR_EPSILON) begin
         epsilon_reg <= clamp_epsilon(cfg_wdata);
       end
+      if (cfg_addr == ADDR_ALPHA_CORE) begin
+        alpha_core_reg <= clamp_alpha_core(cfg_wdata);
+      end
     end
   end
 
@@ -219,11 +237,13 @@
       committed_height    <= HEIGHT_DEFAULT;
       committed_threshold <= THRESHOLD_DEFAULT;
       committed_epsilon   <= EPSILON_DEFAULT;
+      committed_alpha_core <= CORE_DEFAULT;
     end else if (commit_write) begin
       committed_width     <= width_reg;
       committed_height    <= height_reg;
       committed_threshold <= threshold_reg;
       committed_epsilon   <= epsilon_reg;
+      committed_alpha_core <= alpha_core_reg;
     end
   end
 
@@ -289,7 +309,7 @@
   // No reset: a clk_cfg reset must not change the data while clk_isp may capture it.
   always_ff @(posedge clk_cfg) begin
     if (send_start) begin
-      send_data <= {committed_width, committed_height, committed_threshold, committed_epsilon};
+      send_data <= {committed_alpha_core, committed_width, committed_height, committed_threshold, committed_epsilon};
     end
   end
 
@@ -326,7 +346,7 @@
 
   always_ff @(posedge clk_isp) begin
     if (capture) begin
-      {isp_width, isp_height, isp_threshold, isp_epsilon} <= send_data;
+      {isp_alpha_core, isp_width, isp_height, isp_threshold, isp_epsilon} <= send_data;
     end
   end
 
diff -ruN a/rtl/mar_tap.sv b/rtl/mar_tap.sv
--- a/rtl/mar_tap.sv
+++ b/rtl/mar_tap.sv
@@ -41,7 +41,7 @@
   localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
   localparam logic [3:0]  IR_TEST_MODE   = 4'b0100;
   localparam logic [3:0]  IR_CAPTURE     = 4'b0001;
-  localparam logic [31:0] IDCODE_VALUE   = 32'h04D4_1001;
+  localparam logic [31:0] IDCODE_VALUE   = 32'h14D4_1001;
 
   tap_state_t  state;
   tap_state_t  state_next;
diff -ruN a/rtl/mar_top.sv b/rtl/mar_top.sv
--- a/rtl/mar_top.sv
+++ b/rtl/mar_top.sv
@@ -68,6 +68,7 @@
   logic [10:0]  set_height;
   logic [7:0]   set_threshold;
   logic [15:0]  set_epsilon;
+  logic [6:0]   set_alpha_core;
   logic [3:0]   isp_event;
 
   // BIST
@@ -94,6 +95,7 @@
   logic [10:0]  frame_width;
   logic [10:0]  frame_height;
   logic [15:0]  frame_epsilon;
+  logic [6:0]   frame_alpha_core;
   logic         out_room;
   logic         out_busy;
 
@@ -205,6 +207,7 @@
     .isp_height    (set_height),
     .isp_threshold (set_threshold),
     .isp_epsilon   (set_epsilon),
+    .isp_alpha_core (set_alpha_core),
     .isp_event     (isp_event)
   );
 
@@ -243,9 +246,11 @@
     .set_height    (set_height),
     .set_threshold (set_threshold),
     .set_epsilon   (set_epsilon),
+    .set_alpha_core (set_alpha_core),
     .frame_width   (frame_width),
     .frame_height  (frame_height),
     .frame_epsilon (frame_epsilon),
+    .frame_alpha_core (frame_alpha_core),
     .bist_active   (bist_active),
     .out_room      (out_room),
     .out_busy      (out_busy),
@@ -359,6 +364,7 @@
     .frame_first  (frame_first),
     .frame_width  (frame_width),
     .frame_height (frame_height),
+    .alpha_core   (frame_alpha_core),
     .bist_active  (bist_active),
     .pixel_in     (col_top),
     .band_in      (in_band),
