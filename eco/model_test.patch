--- a/tests/model/rid_model_tb.sv
+++ b/tests/model/rid_model_tb.sv
@@ -458,10 +458,11 @@
     bins2[8] = -5;
     expect_distribution(fft_re, fft_im, "single n2 bin", 0, 0, 63, bins1, bins2);
 
-    // Exponent boundaries around 2^15, 2^16 and the 23-bit limits, score 64 x v / 2v = 32
+    // Exponent boundaries around 2^15, 2^16 and the 23-bit limits, score 64 x v / 2v = 32.
+    // -32769 rounds up from -16384.5, and 65535 and 2^22 - 1 round to 32768, which is held at 32767.
     boundary_value = '{32767, 32768, -32768, -32769, 65535, 65536, (1 << 22) - 1, -(1 << 22)};
     boundary_exponent = '{0, 1, 0, 1, 1, 2, 7, 7};
-    boundary_bin = '{32767, 16384, -32768, -16385, 32767, 16384, 32767, -32768};
+    boundary_bin = '{32767, 16384, -32768, -16384, 32767, 16384, 32767, -32768};
     for (int b = 0; b < 8; b++) begin
       clear_frame(fft_re, fft_im, bins1, bins2);
       fft_re[0] = boundary_value[b];
@@ -472,15 +473,33 @@
                           boundary_exponent[b], boundary_exponent[b], 32, bins1, bins2);
     end
 
-    // Shift rounds toward minus infinity: -3 >>> 1 is -2, 3 >>> 1 is 1
+    // Round ties up: -3 at e = 1 gives -1, 3 gives 2
     clear_frame(fft_re, fft_im, bins1, bins2);
     fft_re[1] = 40000;
     fft_re[2] = -3;
     fft_re[3] = 3;
     bins1[33] = 20000;
-    bins1[34] = -2;
-    bins1[35] = 1;
-    expect_distribution(fft_re, fft_im, "arithmetic shift", 1, 0, 63, bins1, bins2);
+    bins1[34] = -1;
+    bins1[35] = 2;
+    expect_distribution(fft_re, fft_im, "ties at e = 1", 1, 0, 63, bins1, bins2);
+
+    // Round on bit e - 1 alone at e = 2: 5, 6 and 7 give 1, 2 and 2, their negatives -1, -1 and -2
+    clear_frame(fft_re, fft_im, bins1, bins2);
+    fft_im[1] = 100000;
+    fft_im[2] = 5;
+    fft_im[3] = 6;
+    fft_im[4] = 7;
+    fft_im[5] = -5;
+    fft_im[6] = -6;
+    fft_im[7] = -7;
+    bins2[33] = 25000;
+    bins2[34] = 1;
+    bins2[35] = 2;
+    bins2[36] = 2;
+    bins2[37] = -1;
+    bins2[38] = -1;
+    bins2[39] = -2;
+    expect_distribution(fft_re, fft_im, "rounding at e = 2", 0, 2, 63, bins1, bins2);
 
     // Score 64 x 20 / 40 = 32 over both distributions
     clear_frame(fft_re, fft_im, bins1, bins2);
@@ -513,6 +532,67 @@
     $display("distribution: hand-worked cases checked");
   endtask
 
+  // Bin formula evaluated in double precision
+  function automatic int rounded_bin(int value, int exponent);
+    real bin;
+    if (exponent == 0)
+      return value;
+    bin = $floor((real'(value) + 2.0 ** (exponent - 1)) / 2.0 ** exponent);
+    return (bin > 32767.0) ? 32767 : int'(bin);
+  endfunction
+
+  function automatic int expected_exponent(input int value[64]);
+    for (int e = 0; e < 8; e++) begin
+      bit fits;
+      fits = 1'b1;
+      foreach (value[k])
+        if ($floor(real'(value[k]) / 2.0 ** e) < -32768.0 || $floor(real'(value[k]) / 2.0 ** e) > 32767.0)
+          fits = 1'b0;
+      if (fits)
+        return e;
+    end
+    return 7;
+  endfunction
+
+  // Bins of random frames at every exponent against the formula
+  task automatic test_bins(int trials);
+    int fft_re[64], fft_im[64], bins1[64], bins2[64];
+    int exponent1, exponent2, score, reach, held;
+
+    held = 0;
+    for (int trial = 0; trial < trials; trial++) begin
+      reach = 1 << (15 + trial % 8);
+      foreach (fft_re[k]) begin
+        fft_re[k] = $urandom_range(2 * reach - 1, 0) - reach;
+        fft_im[k] = $urandom_range(2 * reach - 1, 0) - reach;
+      end
+
+      // Put the largest value at the top of the range in every other frame
+      if (trial % 2 == 1) begin
+        fft_re[$urandom_range(63, 0)] = reach - 1;
+        fft_im[$urandom_range(63, 0)] = reach - 1;
+      end
+
+      distribution(fft_re, fft_im, exponent1, exponent2, score, bins1, bins2);
+      if (exponent1 != expected_exponent(fft_re) || exponent2 != expected_exponent(fft_im))
+        fail($sformatf("bins trial %0d: exponents %0d %0d, expected %0d %0d", trial,
+                       exponent1, exponent2, expected_exponent(fft_re), expected_exponent(fft_im)));
+      for (int c = 0; c < 64; c++) begin
+        int k;
+        k = (c + 32) % 64;
+        if (exponent1 > 0 && (fft_re[k] + (1 << (exponent1 - 1))) >>> exponent1 == 32768)
+          held++;
+        if (exponent2 > 0 && (fft_im[k] + (1 << (exponent2 - 1))) >>> exponent2 == 32768)
+          held++;
+        if (bins1[c] != rounded_bin(fft_re[k], exponent1) || bins2[c] != rounded_bin(fft_im[k], exponent2))
+          fail($sformatf("bins trial %0d position %0d: %0d %0d from %0d %0d, expected %0d %0d", trial, c,
+                         bins1[c], bins2[c], fft_re[k], fft_im[k],
+                         rounded_bin(fft_re[k], exponent1), rounded_bin(fft_im[k], exponent2)));
+      end
+    end
+    $display("bins: %0d random frames checked, %0d bins held at 32767", trials, held);
+  endtask
+
   // Packet helpers for the block model
   function automatic logic [63:0] geometry_header(int samples, int first, int step, int frames, bit adapt);
     return {4'd2, 18'd0, adapt, 10'(frames), 10'(step), 10'(first), 11'(samples)};
@@ -688,6 +768,7 @@
     test_feeder_rounding();
     test_packing(trials / 2);
     test_distribution();
+    test_bins(trials);
     test_block();
 
     if (failures > 0)
