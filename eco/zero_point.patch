diff --git a/rtl/crf_stream.sv b/rtl/crf_stream.sv
index 043b6f8..d168594 100644
--- a/rtl/crf_stream.sv
+++ b/rtl/crf_stream.sv
@@ -3,6 +3,7 @@
 module crf_stream (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         cfg_format,
 
   // Output buffer
   input  logic         half_offer,
@@ -90,6 +91,7 @@ module crf_stream (
   logic         skid_push;
   logic [15:0]  next_keep;
   logic [127:0] byte_mask;
+  logic [127:0] pad_fill;
 
   // Issue one read a cycle while credits last. A beat that leaves the
   // output register this cycle frees its credit at once, so only two
@@ -222,11 +224,14 @@ module crf_stream (
     end
   end
 
-  // Keep the bytes of the row and blank the rest
+  // Keep the bytes of the row and fill the rest with the format's zero point
+  // A pad byte reads 0x80 in the unsigned format, so that the NPU sees zero after
+  // taking its zero point of 128; byte 0 is always kept.
   always_comb begin
     for (int k = 0; k < 16; k++) begin
       next_keep[k] = ~next_beat.meta.short_beat | (4'(k) <= next_beat.meta.width_m1);
       byte_mask[8*k +: 8] = {8{next_keep[k]}};
+      pad_fill[8*k +: 8]  = {~next_keep[k] & cfg_format, 7'h00};
     end
   end
 
@@ -241,7 +246,7 @@ module crf_stream (
 
   always_ff @(posedge clk) begin
     if (out_fill) begin
-      out_data_q <= next_beat.data & byte_mask;
+      out_data_q <= (next_beat.data & byte_mask) | pad_fill;
     end
   end
 
diff --git a/rtl/ulverston_crf.sv b/rtl/ulverston_crf.sv
index 9cbbea1..5c80b4c 100644
--- a/rtl/ulverston_crf.sv
+++ b/rtl/ulverston_crf.sv
@@ -609,6 +609,7 @@ module ulverston_crf #(
   crf_stream u_stream (
     .clk            (core_clk),
     .rst_n          (rst_n),
+    .cfg_format     (cfg_format),
     .half_offer     (half_offer),
     .half_index     (half_index),
     .half_rows      (half_rows),
