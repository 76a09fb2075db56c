--- a/model/rid_model_pkg.sv
+++ b/model/rid_model_pkg.sv
@@ -204,6 +204,17 @@
     return 7;
   endfunction
 
+  // Shift by the block exponent, rounding half up, and saturate at +32767
+  function automatic int round_bin(int value, int exponent);
+    int bin;
+    if (exponent == 0)
+      return value;
+    bin = (value + (1 << (exponent - 1))) >>> exponent;
+    if (bin > 32767)
+      bin = 32767;
+    return bin;
+  endfunction
+
   // Exponents, score and zero-centered bins of one frame
   function automatic void distribution(input int fft_re[64], input int fft_im[64],
                                        output int exponent1, output int exponent2, output int score,
@@ -215,8 +226,8 @@
     exponent2 = block_exponent(fft_im);
     for (int c = 0; c < 64; c++) begin
       k = (c + 32) % 64;
-      bins1[c] = fft_re[k] >>> exponent1;
-      bins2[c] = fft_im[k] >>> exponent2;
+      bins1[c] = round_bin(fft_re[k], exponent1);
+      bins2[c] = round_bin(fft_im[k], exponent2);
     end
 
     // Score concentration over both distributions
