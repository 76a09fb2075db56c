diff -ruN a/tb/rid_imager_tb.sv b/tb/rid_imager_tb.sv
--- a/tb/rid_imager_tb.sv
+++ b/tb/rid_imager_tb.sv
@@ -2102,6 +2102,61 @@
         end
     endtask
 
+    // Core reset after a geometry packet
+    // No geometry packet follows the reset, and the two cells after it must be parsed with the
+    // reset geometry (1024 samples, 512 frames from instant 0 in steps of 1, no adapt). Every field
+    // of the packet before the reset differs from its reset value, and the table's window and shift
+    // differ from those that the cells start with, so a geometry register that keeps its value
+    // through the reset changes frames that the model predicts.
+    task automatic run_geometry_reset();
+        logic [27:0] entries[$];
+        longint received_at_reset;
+        int default_frames;
+
+        $display("geometry_reset: core reset in mid-traffic after a geometry packet of 512 samples");
+        ready_mode = READY_RANDOM;
+        ready_percent = random_range(60, 100);
+        gap_percent = random_range(0, 20);
+
+        // Load the table and a geometry far from the reset values
+        uniform_table(entries, 2, 2);
+        queue_table(0, entries);
+        queue_geometry(1, random_range(2, 8), random_range(2, 50), random_range(1, 1023), 512);
+        for (int c = 0; c < 8; c++) begin
+            make_samples(SAMPLES_MIXED, 20000);
+            queue_cell(random_range(0, 9), random_range(0, 3));
+        end
+
+        // Reset during an ingress transfer once frames of that geometry flow
+        wait_packets(random_range(2, 6), 5000);
+        if (packets_received == 0 || ingress_idle()) begin
+            fail($sformatf("geometry_reset: %0d packets received and ingress %s before the reset", packets_received,
+                           ingress_idle() ? "idle" : "busy"));
+        end
+        assert_core_reset(1'b1);
+        received_at_reset = packets_received;
+        ready_mode = READY_HIGH;
+
+        // Offer two cells without a geometry packet while the reset is low, so that the first
+        // waits at the port for the release
+        wait_core_cycles(random_range(12, 20));
+        for (int c = 0; c < 2; c++) begin
+            make_samples(SAMPLES_MIXED, 20000);
+            queue_cell(10 + c, random_range(0, 1));
+        end
+        release_core_reset();
+        wait_drained("geometry_reset", 40000);
+
+        // Check that both cells ran all 512 frames of the reset geometry
+        default_frames = int'(packets_received - received_at_reset) - legacy_delivered;
+        $display("geometry_reset: %0d committed frames from before the reset, %0d frames of the cells after it",
+                 legacy_delivered, default_frames);
+        if (default_frames != 1024) begin
+            fail($sformatf("geometry_reset: %0d frames arrived from the two cells after the reset, 1024 expected",
+                           default_frames));
+        end
+    endtask
+
     // Watchdog
     int watchdog_us;
 
@@ -2204,6 +2259,7 @@
             "random":       run_random();
             "rounding":     run_rounding();
             "geometry":     run_geometry();
+            "geometry_reset": run_geometry_reset();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
