--- a/tests/model/rid_model_tb.sv
+++ b/tests/model/rid_model_tb.sv
@@ -694,7 +694,8 @@
     if (reference.pending(0) != 12 || reference.pending(1) != 12)
       fail($sformatf("after malformed packets: pending %0d %0d", reference.pending(0), reference.pending(1)));
 
-    // Odd cell without adapt, wrapping instants, junk in the unused half
+    // Odd cell without adapt, wrapping instants, junk in the unused half. Its geometry packet
+    // restarts the count, so it is cell 0 on lane 0.
     reference.push_beat(geometry_header(63, 1020, 3, 6, 1'b0), 1'b1);
     begin
       int saved_i, saved_q;
@@ -709,7 +710,7 @@
 
     check_cell(reference, 0, 0, 5, 1, 64, 10, 3, 12, 1'b1, sample_i, sample_q, table_entry);
     check_cell(reference, 1, 1, 3, 0, 64, 10, 3, 12, 1'b1, sample_i, sample_q, table_entry);
-    check_cell(reference, 0, 2, 11, 3, 63, 1020, 3, 6, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 11, 3, 63, 1020, 3, 6, 1'b0, sample_i, sample_q, table_entry);
     if (reference.pending(0) != 0 || reference.pending(1) != 0 || reference.pop(0, tdata, tuser))
       fail("packets left after the cells");
 
@@ -726,7 +727,8 @@
     if (reference.pending(0) != 0)
       fail("packets left after reset");
 
-    // Saturate the kernel and the feeder with full-scale negative samples
+    // Saturate the kernel and the feeder with full-scale negative samples, numbered from 0 again
+    // after the geometry packet
     reference.push_beat(geometry_header(64, 20, 1, 8, 1'b1), 1'b1);
     push_cell(reference, 0, 2, 64, zero_i, zero_q, 0, 1'b0);
     foreach (sample_i[n]) begin
@@ -734,11 +736,107 @@
       sample_q[n] = -32768;
     end
     push_cell(reference, 0, 2, 64, sample_i, sample_q, 0, 1'b0);
-    check_cell(reference, 1, 1, 0, 2, 64, 20, 1, 8, 1'b1, zero_i, zero_q, table_entry);
-    check_cell(reference, 0, 2, 0, 2, 64, 20, 1, 8, 1'b1, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 0, 2, 64, 20, 1, 8, 1'b1, zero_i, zero_q, table_entry);
+    check_cell(reference, 1, 1, 0, 2, 64, 20, 1, 8, 1'b1, sample_i, sample_q, table_entry);
     $display("block: parsing, lanes, window loop and reset checked");
   endtask
 
+  // Report a restart case whose lanes hold other packet counts
+  function automatic void expect_pending(rid_model reference, string name, int lane0, int lane1);
+    if (reference.pending(0) != lane0 || reference.pending(1) != lane1)
+      fail($sformatf("restart, %s: pending %0d %0d, expected %0d %0d", name,
+                     reference.pending(0), reference.pending(1), lane0, lane1));
+  endfunction
+
+  // Cell number and lane pointer from 0 again at each accepted geometry packet
+  task automatic test_restart();
+    rid_model reference;
+    int sample_i[1024], sample_q[1024];
+    logic [27:0] table_entry[64];
+    int earlier;
+
+    earlier = failures;
+    foreach (sample_i[n]) begin
+      sample_i[n] = random_component(1 << 15);
+      sample_q[n] = random_component(1 << 15);
+    end
+    foreach (table_entry[a])
+      table_entry[a] = '0;
+
+    // A geometry packet before each of two cells puts both on lane 0 as cell 0, in order
+    reference = new(2);
+    reference.push_beat(geometry_header(32, 100, 5, 3, 1'b0), 1'b1);
+    push_cell(reference, 4, 1, 32, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(40, 7, 2, 2, 1'b0), 1'b1);
+    push_cell(reference, 6, 0, 40, sample_i, sample_q, 0, 1'b0);
+    expect_pending(reference, "geometry before each of two cells", 5, 0);
+    check_cell(reference, 0, 0, 4, 1, 32, 100, 5, 3, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 6, 0, 40, 7, 2, 2, 1'b0, sample_i, sample_q, table_entry);
+    expect_pending(reference, "geometry before each of two cells, after the checks", 0, 0);
+
+    // Ignored geometry packets restart nothing and leave the geometry
+    reference = new(2);
+    reference.push_beat(geometry_header(24, 3, 9, 2, 1'b0), 1'b1);
+    push_cell(reference, 1, 2, 24, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(0, 1, 1, 4, 1'b0), 1'b1);
+    reference.push_beat(geometry_header(1025, 1, 1, 4, 1'b0), 1'b1);
+    reference.push_beat(geometry_header(10, 1, 1, 0, 1'b0), 1'b1);
+    reference.push_beat(geometry_header(10, 1, 1, 513, 1'b0), 1'b1);
+    push_cell(reference, 2, 3, 24, sample_i, sample_q, 0, 1'b0);
+    expect_pending(reference, "ignored geometry", 2, 2);
+    check_cell(reference, 0, 0, 1, 2, 24, 3, 9, 2, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 1, 1, 2, 3, 24, 3, 9, 2, 1'b0, sample_i, sample_q, table_entry);
+
+    // Eight cells, then a restart, which numbers as a wrap would, then a restart after three cells
+    reference = new(2);
+    reference.push_beat(geometry_header(16, 0, 1, 1, 1'b0), 1'b1);
+    for (int c = 0; c < 8; c++)
+      push_cell(reference, c, 0, 16, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(16, 50, 4, 1, 1'b0), 1'b1);
+    for (int c = 0; c < 3; c++)
+      push_cell(reference, 8 + c, 1, 16, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(18, 60, 2, 1, 1'b0), 1'b1);
+    push_cell(reference, 11, 2, 18, sample_i, sample_q, 0, 1'b0);
+    expect_pending(reference, "eight cells and two restarts", 7, 5);
+    for (int c = 0; c < 8; c++)
+      check_cell(reference, c % 2, c, c, 0, 16, 0, 1, 1, 1'b0, sample_i, sample_q, table_entry);
+    for (int c = 0; c < 3; c++)
+      check_cell(reference, c % 2, c, 8 + c, 1, 16, 50, 4, 1, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 11, 2, 18, 60, 2, 1, 1'b0, sample_i, sample_q, table_entry);
+
+    // A geometry packet with a beat after its header is taken, and restarts
+    reference = new(2);
+    reference.push_beat(geometry_header(48, 700, 11, 3, 1'b0), 1'b1);
+    push_cell(reference, 5, 0, 48, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(20, 30, 1, 2, 1'b0), 1'b0);
+    reference.push_beat(64'hffff_ffff_ffff_ffff, 1'b1);
+    push_cell(reference, 9, 1, 20, sample_i, sample_q, 0, 1'b0);
+    expect_pending(reference, "geometry packet of two beats", 5, 0);
+    check_cell(reference, 0, 0, 5, 0, 48, 700, 11, 3, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 9, 1, 20, 30, 1, 2, 1'b0, sample_i, sample_q, table_entry);
+
+    // Dropped and discarded cells after a restart are not counted, nor is a window-table packet
+    reference = new(2);
+    reference.push_beat(geometry_header(16, 8, 3, 1, 1'b0), 1'b1);
+    push_cell(reference, 0, 0, 16, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat(geometry_header(16, 9, 3, 1, 1'b0), 1'b1);
+    push_cell(reference, 1, 0, 16, sample_i, sample_q, 0, 1'b1);
+    push_cell(reference, 12, 0, 16, sample_i, sample_q, 0, 1'b0);
+    push_cell(reference, 2, 0, 16, sample_i, sample_q, 0, 1'b0);
+    reference.push_beat({4'd3, 54'd0, 6'd0}, 1'b0);
+    reference.push_beat(64'd0, 1'b1);
+    push_cell(reference, 3, 0, 16, sample_i, sample_q, 0, 1'b0);
+    expect_pending(reference, "dropped and discarded cells", 2, 1);
+    check_cell(reference, 0, 0, 0, 0, 16, 8, 3, 1, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 0, 0, 2, 0, 16, 9, 3, 1, 1'b0, sample_i, sample_q, table_entry);
+    check_cell(reference, 1, 1, 3, 0, 16, 9, 3, 1, 1'b0, sample_i, sample_q, table_entry);
+
+    if (failures > earlier)
+      $display("restart: %0d checks failed", failures - earlier);
+    else
+      $display("restart: two geometry packets, ignored packets, eight cells, a two-beat packet and uncounted cells checked");
+  endtask
+
   initial begin
     int trials;
     trials = 200;
@@ -770,6 +868,7 @@
     test_distribution();
     test_bins(trials);
     test_block();
+    test_restart();
 
     if (failures > 0)
       $fatal(1, "%0d checks failed", failures);
