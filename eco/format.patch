diff -ruN a/rtl/crf_cdc.sv b/rtl/crf_cdc.sv
--- a/rtl/crf_cdc.sv
+++ b/rtl/crf_cdc.sv
@@ -21,6 +21,7 @@
   input  logic [15:0]  reg_scale_r,
   input  logic [15:0]  reg_scale_g,
   input  logic [15:0]  reg_scale_b,
+  input  logic         reg_format,
   input  logic [255:0] reg_box_words,
   input  logic [5:0]   reg_box_index,
   input  logic         start_request,
@@ -46,6 +47,7 @@
   output logic [15:0]  cfg_scale_r,
   output logic [15:0]  cfg_scale_g,
   output logic [15:0]  cfg_scale_b,
+  output logic         cfg_format,
   output logic         frame_start,
   input  logic         frame_done,
   output logic         box_wr_en,
@@ -181,6 +183,7 @@
       cfg_scale_r   <= 16'h4000;
       cfg_scale_g   <= 16'h4000;
       cfg_scale_b   <= 16'h4000;
+      cfg_format    <= 1'b0;
     end else if (start_load_q) begin
       cfg_base      <= reg_base;
       cfg_width     <= reg_width;
@@ -193,6 +196,7 @@
       cfg_scale_r   <= reg_scale_r;
       cfg_scale_g   <= reg_scale_g;
       cfg_scale_b   <= reg_scale_b;
+      cfg_format    <= reg_format;
     end
   end
 
diff -ruN a/rtl/crf_norm.sv b/rtl/crf_norm.sv
--- a/rtl/crf_norm.sv
+++ b/rtl/crf_norm.sv
@@ -11,6 +11,7 @@
   input  logic [15:0]              cfg_scale_r,
   input  logic [15:0]              cfg_scale_g,
   input  logic [15:0]              cfg_scale_b,
+  input  logic                     cfg_format,
 
   // Lanes
   input  logic [LANES-1:0]         in_valid,
@@ -96,6 +97,7 @@
 
   logic [11:0]          mean [3];
   logic [15:0]          scale [3];
+  logic [7:0]           sign_flip;
 
   assign mean[0]  = cfg_mean_r;
   assign mean[1]  = cfg_mean_g;
@@ -244,8 +246,12 @@
   assign pack_row_last  = s5_tag_q.row_last;
   assign pack_addr      = s5_tag_q.addr;
   assign pack_words_m1  = s5_tag_q.words_m1;
-  assign pack_red       = {s5_byte_q[3], s5_byte_q[0]};
-  assign pack_green     = {s5_byte_q[4], s5_byte_q[1]};
-  assign pack_blue      = {s5_byte_q[5], s5_byte_q[2]};
+
+  // Offset to unsigned by inverting each byte's sign bit
+  assign sign_flip = {cfg_format, 7'h0};
+
+  assign pack_red       = {s5_byte_q[3] ^ sign_flip, s5_byte_q[0] ^ sign_flip};
+  assign pack_green     = {s5_byte_q[4] ^ sign_flip, s5_byte_q[1] ^ sign_flip};
+  assign pack_blue      = {s5_byte_q[5] ^ sign_flip, s5_byte_q[2] ^ sign_flip};
 
 endmodule
diff -ruN a/rtl/crf_regs.sv b/rtl/crf_regs.sv
--- a/rtl/crf_regs.sv
+++ b/rtl/crf_regs.sv
@@ -33,6 +33,7 @@
   output logic [15:0]  reg_scale_r,
   output logic [15:0]  reg_scale_g,
   output logic [15:0]  reg_scale_b,
+  output logic         reg_format,
   output logic [255:0] reg_box_words,
   output logic [5:0]   reg_box_index,
   output logic         start_request,
@@ -62,6 +63,7 @@
   localparam logic [9:0] ADDR_SCALE_R    = 10'h010;
   localparam logic [9:0] ADDR_SCALE_G    = 10'h011;
   localparam logic [9:0] ADDR_SCALE_B    = 10'h012;
+  localparam logic [9:0] ADDR_FORMAT     = 10'h015;
   localparam logic [9:0] ADDR_BOX_COMMIT = 10'h028;
   localparam logic [9:0] ADDR_ID         = 10'h03F;
   localparam logic [31:0] ID_VALUE       = {24'h435246, 8'(LANES)};
@@ -114,7 +116,8 @@
                    | (word_addr == ADDR_MEAN_B)
                    | (word_addr == ADDR_SCALE_R)
                    | (word_addr == ADDR_SCALE_G)
-                   | (word_addr == ADDR_SCALE_B);
+                   | (word_addr == ADDR_SCALE_B)
+                   | (word_addr == ADDR_FORMAT);
 
   assign start_write  = write & (word_addr == ADDR_CTRL) & apb_pwdata[0];
   assign commit_write = write & (word_addr == ADDR_BOX_COMMIT);
@@ -180,6 +183,7 @@
       ADDR_SCALE_R:    read_data = {16'h0, reg_scale_r};
       ADDR_SCALE_G:    read_data = {16'h0, reg_scale_g};
       ADDR_SCALE_B:    read_data = {16'h0, reg_scale_b};
+      ADDR_FORMAT:     read_data = {31'h0, reg_format};
       ADDR_ID:         read_data = ID_VALUE;
       default: begin
         if (box_word) begin
@@ -212,6 +216,7 @@
       reg_scale_r   <= 16'h4000;
       reg_scale_g   <= 16'h4000;
       reg_scale_b   <= 16'h4000;
+      reg_format    <= 1'b0;
     end else if (do_write) begin
       case (word_addr)
         ADDR_IRQ_ENABLE: irq_enable_q      <= apb_pwdata[4:1];
@@ -227,6 +232,7 @@
         ADDR_SCALE_R:    reg_scale_r       <= apb_pwdata[15:0];
         ADDR_SCALE_G:    reg_scale_g       <= apb_pwdata[15:0];
         ADDR_SCALE_B:    reg_scale_b       <= apb_pwdata[15:0];
+        ADDR_FORMAT:     reg_format        <= apb_pwdata[0];
         default: ;
       endcase
     end
diff -ruN a/rtl/ulverston_crf.sv b/rtl/ulverston_crf.sv
--- a/rtl/ulverston_crf.sv
+++ b/rtl/ulverston_crf.sv
@@ -101,6 +101,7 @@
   logic [15:0]  reg_scale_r;
   logic [15:0]  reg_scale_g;
   logic [15:0]  reg_scale_b;
+  logic         reg_format;
   logic [255:0] reg_box_words;
   logic [5:0]   reg_box_index;
   logic         start_request;
@@ -125,6 +126,7 @@
   logic [15:0]  cfg_scale_r;
   logic [15:0]  cfg_scale_g;
   logic [15:0]  cfg_scale_b;
+  logic         cfg_format;
   logic         frame_start;
   logic         frame_done;
   logic         box_wr_en;
@@ -158,6 +160,7 @@
     .reg_scale_r      (reg_scale_r),
     .reg_scale_g      (reg_scale_g),
     .reg_scale_b      (reg_scale_b),
+    .reg_format       (reg_format),
     .reg_box_words    (reg_box_words),
     .reg_box_index    (reg_box_index),
     .start_request    (start_request),
@@ -191,6 +194,7 @@
     .reg_scale_r      (reg_scale_r),
     .reg_scale_g      (reg_scale_g),
     .reg_scale_b      (reg_scale_b),
+    .reg_format       (reg_format),
     .reg_box_words    (reg_box_words),
     .reg_box_index    (reg_box_index),
     .start_request    (start_request),
@@ -214,6 +218,7 @@
     .cfg_scale_r      (cfg_scale_r),
     .cfg_scale_g      (cfg_scale_g),
     .cfg_scale_b      (cfg_scale_b),
+    .cfg_format       (cfg_format),
     .frame_start      (frame_start),
     .frame_done       (frame_done),
     .box_wr_en        (box_wr_en),
@@ -529,6 +534,7 @@
     .cfg_scale_r    (cfg_scale_r),
     .cfg_scale_g    (cfg_scale_g),
     .cfg_scale_b    (cfg_scale_b),
+    .cfg_format     (cfg_format),
     .in_valid       (lane_out_valid),
     .in_ready       (lane_out_ready),
     .in_pix0        (lane_out_pix0),
