ECO 1, checkerboard select: tag-5 packet, invert carried with each tile, registered site in the encode unit

diff --git a/rtl/dpac.sv b/rtl/dpac.sv
index 9f3eaad..4c8d824 100644
--- a/rtl/dpac.sv
+++ b/rtl/dpac.sv
@@ -46,6 +46,7 @@ module dpac #(
     logic [1:0]                  color;
     logic [15:0]                 scale;
     logic [7:0]                  offset;
+    logic                        invert;
   } stream_t;
 
   stream_t ingress;
@@ -82,6 +83,7 @@ module dpac #(
     .out_color     (ingress.color),
     .out_scale     (ingress.scale),
     .out_offset    (ingress.offset),
+    .out_invert    (ingress.invert),
     .mask_write    (mask_write),
     .mask_color    (mask_color),
     .mask_address  (mask_address),
@@ -102,12 +104,14 @@ module dpac #(
     .in_color   (ingress.color),
     .in_scale   (ingress.scale),
     .in_offset  (ingress.offset),
+    .in_invert  (ingress.invert),
     .out_token  (row_spectrum.token),
     .out_re     (row_spectrum.re),
     .out_im     (row_spectrum.im),
     .out_color  (row_spectrum.color),
     .out_scale  (row_spectrum.scale),
-    .out_offset (row_spectrum.offset)
+    .out_offset (row_spectrum.offset),
+    .out_invert (row_spectrum.invert)
   );
 
   dpac_transpose #(
@@ -122,12 +126,14 @@ module dpac #(
     .in_color   (row_spectrum.color),
     .in_scale   (row_spectrum.scale),
     .in_offset  (row_spectrum.offset),
+    .in_invert  (row_spectrum.invert),
     .out_token  (row_transposed.token),
     .out_re     (row_transposed.re),
     .out_im     (row_transposed.im),
     .out_color  (row_transposed.color),
     .out_scale  (row_transposed.scale),
-    .out_offset (row_transposed.offset)
+    .out_offset (row_transposed.offset),
+    .out_invert (row_transposed.invert)
   );
 
   dpac_fft32 #(
@@ -143,12 +149,14 @@ module dpac #(
     .in_color   (row_transposed.color),
     .in_scale   (row_transposed.scale),
     .in_offset  (row_transposed.offset),
+    .in_invert  (row_transposed.invert),
     .out_token  (spectrum.token),
     .out_re     (spectrum.re),
     .out_im     (spectrum.im),
     .out_color  (spectrum.color),
     .out_scale  (spectrum.scale),
-    .out_offset (spectrum.offset)
+    .out_offset (spectrum.offset),
+    .out_invert (spectrum.invert)
   );
 
   dpac_band_limit #(
@@ -163,12 +171,14 @@ module dpac #(
     .in_color     (spectrum.color),
     .in_scale     (spectrum.scale),
     .in_offset    (spectrum.offset),
+    .in_invert    (spectrum.invert),
     .out_token    (limited.token),
     .out_re       (limited.re),
     .out_im       (limited.im),
     .out_color    (limited.color),
     .out_scale    (limited.scale),
     .out_offset   (limited.offset),
+    .out_invert   (limited.invert),
     .mask_write   (mask_write),
     .mask_color   (mask_color),
     .mask_address (mask_address),
@@ -189,12 +199,14 @@ module dpac #(
     .in_color   (limited.color),
     .in_scale   (limited.scale),
     .in_offset  (limited.offset),
+    .in_invert  (limited.invert),
     .out_token  (column_restored.token),
     .out_re     (column_restored.re),
     .out_im     (column_restored.im),
     .out_color  (column_restored.color),
     .out_scale  (column_restored.scale),
-    .out_offset (column_restored.offset)
+    .out_offset (column_restored.offset),
+    .out_invert (column_restored.invert)
   );
 
   dpac_transpose #(
@@ -209,12 +221,14 @@ module dpac #(
     .in_color   (column_restored.color),
     .in_scale   (column_restored.scale),
     .in_offset  (column_restored.offset),
+    .in_invert  (column_restored.invert),
     .out_token  (column_transposed.token),
     .out_re     (column_transposed.re),
     .out_im     (column_transposed.im),
     .out_color  (column_transposed.color),
     .out_scale  (column_transposed.scale),
-    .out_offset (column_transposed.offset)
+    .out_offset (column_transposed.offset),
+    .out_invert (column_transposed.invert)
   );
 
   dpac_fft32 #(
@@ -230,12 +244,14 @@ module dpac #(
     .in_color   (column_transposed.color),
     .in_scale   (column_transposed.scale),
     .in_offset  (column_transposed.offset),
+    .in_invert  (column_transposed.invert),
     .out_token  (field.token),
     .out_re     (field.re),
     .out_im     (field.im),
     .out_color  (field.color),
     .out_scale  (field.scale),
-    .out_offset (field.offset)
+    .out_offset (field.offset),
+    .out_invert (field.invert)
   );
 
   dpac_encode #(
@@ -250,6 +266,7 @@ module dpac #(
     .in_color  (field.color),
     .in_scale  (field.scale),
     .in_offset (field.offset),
+    .in_invert (field.invert),
     .out_token (encoded_token),
     .out_phase (encoded_phase)
   );
diff --git a/rtl/dpac_band_limit.sv b/rtl/dpac_band_limit.sv
index e9b05c0..1b005ea 100644
--- a/rtl/dpac_band_limit.sv
+++ b/rtl/dpac_band_limit.sv
@@ -19,6 +19,7 @@ module dpac_band_limit #(
   input  logic [1:0]                  in_color,
   input  logic [15:0]                 in_scale,
   input  logic [7:0]                  in_offset,
+  input  logic                        in_invert,
 
   output logic                        out_token,
   output logic signed [FFT_WIDTH-1:0] out_re,
@@ -26,6 +27,7 @@ module dpac_band_limit #(
   output logic [1:0]                  out_color,
   output logic [15:0]                 out_scale,
   output logic [7:0]                  out_offset,
+  output logic                        out_invert,
 
   input  logic                        mask_write,
   input  logic [1:0]                  mask_color,
@@ -300,6 +302,7 @@ module dpac_band_limit #(
       out_color <= in_color;
       out_scale <= in_scale;
       out_offset <= in_offset;
+      out_invert <= in_invert;
     end
   end
 
diff --git a/rtl/dpac_encode.sv b/rtl/dpac_encode.sv
index f3d6250..07b30a3 100644
--- a/rtl/dpac_encode.sv
+++ b/rtl/dpac_encode.sv
@@ -1,8 +1,9 @@
 // Double-phase encoder of one sample a cycle.
 // A vectoring CORDIC turns each sample into magnitude and phase, the magnitude is
 // scaled and clipped to an amplitude of at most one, and its arccosine is added to
-// or subtracted from the phase on the two checkerboard sites. The sum is rounded to
-// 8 bits and delayed to the unit's fixed latency of 36 cycles.
+// or subtracted from the phase on the two checkerboard sites, which swap for a tile
+// with invert set. The sum is rounded to 8 bits and delayed to the unit's fixed
+// latency of 36 cycles.
 module dpac_encode #(
   parameter int FFT_WIDTH = 14
 ) (
@@ -16,6 +17,7 @@ module dpac_encode #(
   input  logic [1:0]                  in_color,
   input  logic [15:0]                 in_scale,
   input  logic [7:0]                  in_offset,
+  input  logic                        in_invert,
   output logic                        out_token,
   output logic [7:0]                  out_phase
 );
@@ -92,20 +94,27 @@ module dpac_encode #(
 
   // Configuration. Scale and offset are copied again when word 0 reaches stage 14,
   // because the next tile's token can arrive while this tile is still in the CORDIC.
+  // Invert is copied when word 0 reaches stage 18, where the site register uses it.
   logic [15:0] scale_input;
   logic [7:0]  offset_input;
+  logic        invert_input;
   logic [15:0] scale;
   logic [7:0]  offset;
+  logic        invert;
 
   always_ff @(posedge gated_clk) begin
     if (in_token) begin
       scale_input <= in_scale;
       offset_input <= in_offset;
+      invert_input <= in_invert;
     end
     if (token_delay[13]) begin
       scale <= scale_input;
       offset <= offset_input;
     end
+    if (token_delay[17]) begin
+      invert <= invert_input;
+    end
   end
 
   // Stage 1: input register
@@ -260,20 +269,30 @@ module dpac_encode #(
   // Checkerboard site of the word in stage 19, odd where r + c is odd
   logic [5:0] count;
   logic [5:0] position;
-  logic       odd_site;
+  logic [5:0] next_position;
+  logic       next_odd;
+  logic       difference_site;
 
   assign position = token_delay[19] ? 6'd0 : count;
-  assign odd_site = position[5] ^ position[0];
+  assign next_position = position + 6'd1;
+
+  always_ff @(posedge gated_clk) begin
+    count <= next_position;
+  end
+
+  // The site of the word that enters stage 19 is registered a cycle ahead, with the
+  // tile's invert, so that no gate stands between this register and the stage-20 sum.
+  assign next_odd = token_delay[18] ? 1'b0 : next_position[5] ^ next_position[0];
 
   always_ff @(posedge gated_clk) begin
-    count <= position + 6'd1;
+    difference_site <= next_odd ^ invert;
   end
 
   // Stage 20: double phase, rounded to 8 bits
   logic [15:0] phase_sum;
   logic [7:0]  pad [DATA_STAGES:LATENCY];
 
-  assign phase_sum = odd_site ? phase_19 - angle_19 : phase_19 + angle_19;
+  assign phase_sum = difference_site ? phase_19 - angle_19 : phase_19 + angle_19;
 
   always_ff @(posedge gated_clk) begin
     pad[DATA_STAGES] <= phase_sum[15:8];
diff --git a/rtl/dpac_fft32.sv b/rtl/dpac_fft32.sv
index 8e94614..797d2f0 100644
--- a/rtl/dpac_fft32.sv
+++ b/rtl/dpac_fft32.sv
@@ -17,12 +17,14 @@ module dpac_fft32 #(
   input  logic [1:0]                  in_color,
   input  logic [15:0]                 in_scale,
   input  logic [7:0]                  in_offset,
+  input  logic                        in_invert,
   output logic                        out_token,
   output logic signed [FFT_WIDTH-1:0] out_re,
   output logic signed [FFT_WIDTH-1:0] out_im,
   output logic [1:0]                  out_color,
   output logic [15:0]                 out_scale,
-  output logic [7:0]                  out_offset
+  output logic [7:0]                  out_offset,
+  output logic                        out_invert
 );
 
   localparam int W = FFT_WIDTH;
@@ -65,6 +67,7 @@ module dpac_fft32 #(
       out_color <= in_color;
       out_scale <= in_scale;
       out_offset <= in_offset;
+      out_invert <= in_invert;
     end
   end
 
diff --git a/rtl/dpac_ingress.sv b/rtl/dpac_ingress.sv
index 959cfb3..4516541 100644
--- a/rtl/dpac_ingress.sv
+++ b/rtl/dpac_ingress.sv
@@ -24,6 +24,7 @@ module dpac_ingress #(
   output logic [1:0]                  out_color,
   output logic [15:0]                 out_scale,
   output logic [7:0]                  out_offset,
+  output logic                        out_invert,
 
   output logic                        mask_write,
   output logic [1:0]                  mask_color,
@@ -36,6 +37,7 @@ module dpac_ingress #(
   localparam logic [3:0] TAG_SCALE = 4'd2;
   localparam logic [3:0] TAG_COLOR = 4'd3;
   localparam logic [3:0] TAG_OFFSET = 4'd4;
+  localparam logic [3:0] TAG_CHECKERBOARD = 4'd5;
   localparam int SHIFT = FFT_WIDTH - 13;
 
   // Pin registers
@@ -158,12 +160,14 @@ module dpac_ingress #(
   logic [1:0]  color;
   logic [15:0] scale;
   logic [7:0]  offset;
+  logic        invert;
 
   always_ff @(posedge gated_clk) begin
     if (reset) begin
       color <= 2'd0;
       scale <= 16'h1000;
       offset <= 8'd0;
+      invert <= 1'b0;
     end else begin
       if (color_header) begin
         color <= data_pin[1:0];
@@ -174,6 +178,9 @@ module dpac_ingress #(
       if (header_word && tag == TAG_OFFSET) begin
         offset <= data_pin[7:0];
       end
+      if (header_word && tag == TAG_CHECKERBOARD) begin
+        invert <= data_pin[0];
+      end
     end
   end
 
@@ -182,6 +189,7 @@ module dpac_ingress #(
       out_color <= color;
       out_scale <= scale;
       out_offset <= offset;
+      out_invert <= invert;
     end
   end
 
diff --git a/rtl/dpac_transpose.sv b/rtl/dpac_transpose.sv
index 53473ae..857968b 100644
--- a/rtl/dpac_transpose.sv
+++ b/rtl/dpac_transpose.sv
@@ -19,13 +19,15 @@ module dpac_transpose #(
   input  logic [1:0]                  in_color,
   input  logic [15:0]                 in_scale,
   input  logic [7:0]                  in_offset,
+  input  logic                        in_invert,
 
   output logic                        out_token,
   output logic signed [FFT_WIDTH-1:0] out_re,
   output logic signed [FFT_WIDTH-1:0] out_im,
   output logic [1:0]                  out_color,
   output logic [15:0]                 out_scale,
-  output logic [7:0]                  out_offset
+  output logic [7:0]                  out_offset,
+  output logic                        out_invert
 );
 
   // Write position 962 starts the read of position 0 in the same cycle.
@@ -260,6 +262,7 @@ module dpac_transpose #(
       out_color <= in_color;
       out_scale <= in_scale;
       out_offset <= in_offset;
+      out_invert <= in_invert;
     end
   end
 
