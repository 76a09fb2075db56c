--- a/tb/rid_imager_tb.sv
+++ b/tb/rid_imager_tb.sv
@@ -480,6 +480,71 @@
         case_cells[track].received++;
     endfunction
 
+    // Window table from the beats that the port takes
+    // Every entry beat taken is written, so a core reset ends only the packet, never the entries.
+    window_table_t taken_table;
+    bit            taken_at_header = 1'b1;
+    bit            taken_in_table = 1'b0;
+    int            taken_address;
+    int            table_packets_taken = 0;
+    int            table_entries_taken;
+    longint        table_header_cycle;
+    string         table_beats_taken;
+
+    always @(posedge core_clk) begin
+        if (core_rst_n !== 1'b1) begin
+            taken_at_header = 1'b1;
+            taken_in_table = 1'b0;
+        end else if (in_valid === 1'b1 && in_ready === 1'b1) begin
+            if (taken_at_header) begin
+                taken_in_table = in_data[63:60] == 4'd3;
+                if (taken_in_table) begin
+                    taken_address = int'(in_data[5:0]);
+                    table_packets_taken++;
+                    table_entries_taken = 0;
+                    table_header_cycle = core_cycle;
+                    table_beats_taken = $sformatf("header at core cycle %0d (t)", core_cycle);
+                end
+            end else if (taken_in_table) begin
+                taken_table[taken_address] = in_data[27:0];
+                taken_address = (taken_address + 1) % 64;
+                table_entries_taken++;
+                table_beats_taken = {table_beats_taken, $sformatf(", entry %0d at core cycle %0d (t+%0d)",
+                                     table_entries_taken - 1, core_cycle, core_cycle - table_header_cycle)};
+            end
+            taken_at_header = in_last;
+        end
+    end
+
+    // Check frames 4 and 5 of the cells on tracks from LANES up against entry 0 of that table
+    // Zero samples score 0, so both frames take entry 0.
+    bit table_check_active = 1'b0;
+    int table_frames_checked = 0;
+
+    function automatic void check_table_frame(packet_t got);
+        int track;
+        int frame;
+        int code;
+        int exponent;
+        track = user_track(got.user);
+        frame = user_frame(got.user);
+        if (track < LANES || (frame != 4 && frame != 5)) begin
+            return;
+        end
+        code = int'(taken_table[0][2 * track +: 2]);
+        exponent = 16 - int'(taken_table[0][27:24]);
+        table_frames_checked++;
+        $display("table_reset: frame %0d of track %0d has window %0d, E1 %0d, E2 %0d; entry 0 gives window %0d, E1 = E2 = %0d",
+                 frame, track, user_window(got.user), user_exponent1(got.user), user_exponent2(got.user), code,
+                 exponent);
+        if (user_window(got.user) != code || user_exponent1(got.user) != exponent
+            || user_exponent2(got.user) != exponent) begin
+            fail($sformatf("table_reset: frame %0d of track %0d uses window code %0d, E1 %0d and E2 %0d, but entry 0 of the table taken at the port (%h) gives code %0d and E1 = E2 = %0d (%s)",
+                           frame, track, user_window(got.user), user_exponent1(got.user), user_exponent2(got.user),
+                           taken_table[0], code, exponent, describe_user(got.user)));
+        end
+    endfunction
+
     // Scoreboard
     bit allow_leftover;
 
@@ -539,6 +604,9 @@
         if (window_rule_active) begin
             check_window_rule(got);
         end
+        if (table_check_active) begin
+            check_table_frame(got);
+        end
 
         // Take committed frames from before a core reset first
         if (legacy_active) begin
@@ -2157,6 +2225,66 @@
         end
     endtask
 
+    // Core reset while a table header waits for the lanes
+    // Cells after the reset must use entry 0 as the port took it: B's if the port took B's entry
+    // beat before the reset, A's if it did not.
+    task automatic run_table_reset();
+        logic [27:0] entries[$];
+        int          first_taken;
+
+        $display("table_reset: core reset while a table header waits for the lanes");
+        ready_mode = READY_HIGH;
+        gap_percent = 0;
+        first_taken = table_packets_taken;
+
+        // Load table A, start one long cell per lane, then send table B at once
+        uniform_table(entries, 1, 0);
+        queue_table(0, entries);
+        queue_geometry(1, 30, 1, 10, 32);
+        for (int lane = 0; lane < LANES; lane++) begin
+            make_samples(SAMPLES_NOISE, 4000);
+            queue_cell(lane, 1);
+        end
+        uniform_table(entries, 7, 2);
+        while (entries.size() > 1) begin
+            void'(entries.pop_back());
+        end
+        queue_table(0, entries);
+
+        // Find the edge t that takes B's header
+        for (int c = 0; c < 4000 && table_packets_taken < first_taken + 2; c++) begin
+            @(negedge core_clk);
+        end
+        if (table_packets_taken < first_taken + 2) begin
+            fail("table_reset: the port never took the header of table B");
+            return;
+        end
+
+        // Reset 20 cycles after edge t + 1, for ten core cycles and eight fab cycles at least
+        @(posedge core_clk);
+        wait_core_cycles(19);
+        $display("table_reset: beats of B taken: %s", table_beats_taken);
+        $display("table_reset: %0d beats unsent at the reset", send_queue.size() + int'(offer_valid));
+        assert_core_reset();
+        #(real'(10 * core_period_ps > 8 * FAB_PERIOD_PS ? 10 * core_period_ps : 8 * FAB_PERIOD_PS) / 1000.0);
+        core_rst_n = 1'b1;
+        $display("core reset released at core cycle %0d", core_cycle);
+        $display("table_reset: the port took %0d entries of B, so entry 0 is %h", table_entries_taken, taken_table[0]);
+
+        // Run one zero cell per lane, on tracks of their own, and check frames 4 and 5
+        table_check_active = 1'b1;
+        queue_geometry(1, 6, 1, 10, 32);
+        make_samples(SAMPLES_ZERO, 0);
+        for (int lane = 0; lane < LANES; lane++) begin
+            queue_cell(LANES + lane, 1);
+        end
+        wait_drained("table_reset", 20000);
+        table_check_active = 1'b0;
+        if (table_frames_checked != 2 * LANES) begin
+            fail($sformatf("table_reset: %0d frames 4 and 5 checked, %0d expected", table_frames_checked, 2 * LANES));
+        end
+    endtask
+
     // Watchdog
     int watchdog_us;
 
@@ -2260,6 +2388,11 @@
             "rounding":     run_rounding();
             "geometry":     run_geometry();
             "geometry_reset": run_geometry_reset();
+            "table_reset":  run_table_reset();
+            "resets": begin
+                run_geometry_reset();
+                run_table_reset();
+            end
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
