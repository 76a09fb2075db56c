--- a/rtl/rid_output_pack.sv
+++ b/rtl/rid_output_pack.sv
@@ -28,6 +28,12 @@
     logic [2:0]         scale2;
     logic [15:0]        shifted_re;
     logic [15:0]        shifted_im;
+    logic [7:0]         below_re;
+    logic [7:0]         below_im;
+    logic               round_re;
+    logic               round_im;
+    logic [15:0]        rounded_re;
+    logic [15:0]        rounded_im;
 
     // Follow each read through the memory
     always_ff @(posedge lane_clk) begin
@@ -64,10 +70,18 @@
     assign shifted_re = 16'(word_re >>> scale1);
     assign shifted_im = 16'(word_im >>> scale2);
 
+    // Round to nearest by adding the last bit shifted out, and hold +32767 where the sum would wrap
+    assign below_re   = {word_re[6:0], 1'b0};
+    assign below_im   = {word_im[6:0], 1'b0};
+    assign round_re   = below_re[scale1];
+    assign round_im   = below_im[scale2];
+    assign rounded_re = (round_re & (shifted_re != 16'h7fff)) ? shifted_re + 16'd1 : shifted_re;
+    assign rounded_im = (round_im & (shifted_im != 16'h7fff)) ? shifted_im + 16'd1 : shifted_im;
+
     always_ff @(posedge lane_clk) begin
         if (word_valid) begin
-            beat_low  <= {shifted_re, beat_low[127:16]};
-            beat_high <= {shifted_im, beat_high[127:16]};
+            beat_low  <= {rounded_re, beat_low[127:16]};
+            beat_high <= {rounded_im, beat_high[127:16]};
             beat_index <= word_offset[5:3];
         end
     end
