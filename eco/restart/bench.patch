diff -ruN a/tb/rid_imager_tb.sv b/tb/rid_imager_tb.sv
--- a/tb/rid_imager_tb.sv
+++ b/tb/rid_imager_tb.sv
@@ -30,7 +30,7 @@
     logic [7:0]   scan_in;
     logic [7:0]   scan_out;
 
-    // Cell c belongs to lane c mod LANES
+    // Cell c, counted from reset or from the last accepted geometry packet, belongs to lane c mod LANES
     // Sign-off also runs the bench on netlists, which keep no parameters, so the block
     // takes the bench's LANES only in a build that defines BENCH_SETS_LANES.
 `ifdef BENCH_SETS_LANES
@@ -201,6 +201,31 @@
         end
     end
 
+    // Count geometry headers taken on the edge after a cell's last beat, which is the edge that
+    // loads the cell
+    int         ingress_edge;
+    int         cell_end_edge;
+    bit         accept_at_header;
+    logic [3:0] accept_type;
+    int         headers_on_load;
+
+    always @(posedge core_clk) begin
+        ingress_edge++;
+        if (core_rst_n !== 1'b1) begin
+            accept_at_header = 1'b1;
+        end else if (in_valid === 1'b1 && in_ready === 1'b1) begin
+            if (accept_at_header) begin
+                accept_type = in_data[63:60];
+                if (accept_type == 4'd2 && cell_end_edge == ingress_edge - 1) begin
+                    headers_on_load++;
+                end
+            end else if (accept_type == 4'd1 && in_last === 1'b1) begin
+                cell_end_edge = ingress_edge;
+            end
+            accept_at_header = in_last;
+        end
+    end
+
     function automatic bit ingress_idle();
         return send_queue.size() == 0 && !offer_valid;
     endfunction
@@ -332,12 +357,13 @@
     int          window_rule_checks;
     int          window_rule_scores;
     int          lane_cell[LANES];
+    int          lane_frame[LANES];
     int          lane_scores[LANES][512];
 
     localparam int SLOTS = LANES > 2 ? 8 : 4;
 
-    // Cell c belongs to lane c mod LANES, but the cell field of out_tuser has
-    // three bits, so at three lanes the lane is found from the expected heads.
+    // Cell c after a restart belongs to lane c mod LANES, but the cell field of out_tuser
+    // has three bits, so at three lanes the lane is found from the expected heads.
     function automatic int packet_lane(packet_t got);
         if (8 % LANES == 0) begin
             return user_cell(got.user) % LANES;
@@ -371,7 +397,10 @@
         lane = packet_lane(packet);
         frame = user_frame(packet.user);
         track = user_track(packet.user);
-        if (user_cell(packet.user) != lane_cell[lane]) begin
+
+        // A geometry packet before each of two cells gives both the same number on one lane, so a
+        // frame index that does not rise also starts a new cell
+        if (user_cell(packet.user) != lane_cell[lane] || frame <= lane_frame[lane]) begin
             lane_cell[lane] = user_cell(packet.user);
             for (int f = 0; f < 512; f++) begin
                 lane_scores[lane][f] = -1;
@@ -382,6 +411,7 @@
                 lane_table[lane] = lane_tables[lane].pop_front();
             end
         end
+        lane_frame[lane] = frame;
 
         shift = 0;
         shift_known = frame < 4;
@@ -411,6 +441,45 @@
         end
     endfunction
 
+    // Cells of the restart cases
+    // Each case tags its cells by track. Its packets must carry the number of the cell's place
+    // after the last restart and arrive in frame order.
+    typedef struct {
+        int index;
+        int order;
+        int frames;
+        int received;
+        int first_packet;
+        int last_packet;
+    } case_cell_t;
+
+    case_cell_t case_cells[12];
+    bit         restart_watch;
+    int         case_cell_count;
+    int         restart_checks;
+
+    function automatic void watch_packet(packet_t got);
+        int track;
+        track = user_track(got.user);
+        if (case_cells[track].index < 0) begin
+            fail($sformatf("geometry: packet of a cell that the case did not send (%s)", describe_user(got.user)));
+            return;
+        end
+        if (user_cell(got.user) != case_cells[track].index % 8) begin
+            fail($sformatf("geometry: the cell on track %0d is cell %0d after the restart, but its packet has number %0d (%s)",
+                           track, case_cells[track].index, user_cell(got.user), describe_user(got.user)));
+        end
+        if (user_frame(got.user) != case_cells[track].received) begin
+            fail($sformatf("geometry: frame %0d of the cell on track %0d arrives where frame %0d is due (%s)",
+                           user_frame(got.user), track, case_cells[track].received, describe_user(got.user)));
+        end
+        if (case_cells[track].received == 0) begin
+            case_cells[track].first_packet = int'(packets_received);
+        end
+        case_cells[track].last_packet = int'(packets_received);
+        case_cells[track].received++;
+    endfunction
+
     // Scoreboard
     bit allow_leftover;
 
@@ -456,6 +525,9 @@
         lane = packet_lane(got);
         packets_received++;
         packet_times.push_back($realtime);
+        if (restart_watch) begin
+            watch_packet(got);
+        end
 
         // Check exponents of frames that use no scale shift
         if (user_frame(got.user) < 4) begin
@@ -529,6 +601,7 @@
     int cell_i[1024];
     int cell_q[1024];
     int geometry_samples;
+    int geometry_frames;
 
     typedef enum int {SAMPLES_ZERO, SAMPLES_NOISE, SAMPLES_TONE, SAMPLES_CHIRP, SAMPLES_MIXED,
                       SAMPLES_FULL_NEGATIVE, SAMPLES_FULL_RANDOM} samples_kind_t;
@@ -654,6 +727,8 @@
         end
         if (samples >= 1 && samples <= 1024 && frames >= 1 && frames <= 512) begin
             geometry_samples = samples;
+            geometry_frames = frames;
+            cells_queued = 0;
         end
     endfunction
 
@@ -767,6 +842,7 @@
         legacy_delivered = 0;
         model.reset();
         geometry_samples = 1024;
+        geometry_frames = 512;
         cells_queued = 0;
         $display("core reset asserted at core cycle %0d", core_cycle);
     endtask
@@ -1872,6 +1948,160 @@
         wait_drained("rounding", 40000);
     endtask
 
+    // Geometry restarts
+    // A lane sends its cells one after another, so a cell that took the wrong lane arrives among
+    // the frames of the cell that it should follow, or after a cell that it should run beside.
+    // Every case starts with idle lanes and with 32 samples per cell, and the earlier cells run
+    // long enough to show the difference.
+    function automatic void start_case();
+        for (int track = 0; track < 12; track++) begin
+            case_cells[track].index = -1;
+            case_cells[track].received = 0;
+        end
+        case_cell_count = 0;
+        headers_on_load = 0;
+        restart_watch = 1'b1;
+    endfunction
+
+    // Queue a cell on a track of its own as the index-th cell after the last restart
+    function automatic void queue_case_cell(int track, int index);
+        make_samples(SAMPLES_NOISE, 4000);
+        queue_cell(track, random_range(0, 3));
+        case_cells[track].index = index;
+        case_cells[track].order = case_cell_count;
+        case_cells[track].frames = geometry_frames;
+        case_cells[track].received = 0;
+        case_cell_count++;
+    endfunction
+
+    // Check that a cell follows every earlier cell of its lane
+    task automatic end_case(string name);
+        string numbers;
+        wait_drained($sformatf("geometry %s", name), 20000);
+        numbers = "";
+        for (int a = 0; a < 12; a++) begin
+            if (case_cells[a].index < 0) begin
+                continue;
+            end
+            numbers = {numbers, $sformatf(" %0d/%0d", case_cells[a].index % 8, case_cells[a].index % LANES)};
+            if (case_cells[a].received != case_cells[a].frames) begin
+                fail($sformatf("geometry %s: the cell on track %0d sent %0d of its %0d frames", name, a,
+                               case_cells[a].received, case_cells[a].frames));
+                continue;
+            end
+            for (int b = 0; b < 12; b++) begin
+                if (case_cells[b].index < 0 || case_cells[b].order <= case_cells[a].order
+                    || case_cells[b].index % LANES != case_cells[a].index % LANES || case_cells[b].received == 0) begin
+                    continue;
+                end
+                restart_checks++;
+                if (case_cells[b].first_packet <= case_cells[a].last_packet) begin
+                    fail($sformatf("geometry %s: the cell on track %0d, cell %0d on lane %0d, starts before the cell on track %0d of that lane ends, so it took another lane",
+                                   name, b, case_cells[b].index % 8, case_cells[b].index % LANES, a));
+                end
+            end
+        end
+        $display("geometry %s: cell and lane of the cells in order:%s", name, numbers);
+    endtask
+
+    // Check that a cell runs beside an earlier one, which shows that they are on different lanes
+    function automatic void check_beside(string name, int earlier, int later);
+        if (case_cells[earlier].index % LANES == case_cells[later].index % LANES) begin
+            return;
+        end
+        restart_checks++;
+        if (case_cells[later].received == 0 || case_cells[later].first_packet >= case_cells[earlier].last_packet) begin
+            fail($sformatf("geometry %s: the cell on track %0d, cell %0d on lane %0d, waits for the cell on track %0d of lane %0d, so it took that lane",
+                           name, later, case_cells[later].index % 8, case_cells[later].index % LANES, earlier,
+                           case_cells[earlier].index % LANES));
+        end
+    endfunction
+
+    task automatic run_geometry();
+        $display("geometry: cell number and lane after geometry packets");
+        ready_mode = READY_HIGH;
+        gap_percent = 0;
+        restart_checks = 0;
+
+        // An accepted packet some cycles after the third cell's load: the next cell is cell 0 on
+        // lane 0, not cell 3 on lane 1
+        start_case();
+        queue_geometry(0, 4, 1, 0, 32);
+        for (int c = 0; c < 3; c++) begin
+            queue_case_cell(c, c);
+        end
+        wait_ingress_idle(2000);
+        wait_core_cycles(8);
+        queue_geometry(0, 2, 3, 5, 32);
+        queue_case_cell(3, 0);
+        queue_case_cell(4, 1);
+        end_case("accepted");
+        if (headers_on_load != 0) begin
+            fail("geometry accepted: the header met a cell's load");
+        end
+
+        // Ignored packets, a dropped and a discarded cell restart and count nothing
+        start_case();
+        queue_geometry(0, 4, 1, 0, 32);
+        for (int c = 0; c < 3; c++) begin
+            queue_case_cell(c, c);
+        end
+        queue_geometry(0, 0, 1, 0, 32);
+        queue_geometry(0, 2, 1, 0, 1025);
+        make_samples(SAMPLES_NOISE, 4000);
+        queue_cell(5, 0, 3);
+        queue_cell(12, 0);
+        queue_case_cell(3, 3);
+        queue_case_cell(4, 4);
+        end_case("ignored");
+        check_beside("ignored", 2, 3);
+
+        // A restart after eight cells gives the numbers of a wrap
+        start_case();
+        queue_geometry(0, 2, 1, 0, 32);
+        for (int c = 0; c < 8; c++) begin
+            queue_case_cell(c, c);
+        end
+        queue_geometry(0, 2, 7, 9, 32);
+        queue_case_cell(8, 0);
+        queue_case_cell(9, 1);
+        end_case("after eight cells");
+
+        // A packet before each of two cells makes both cell 0 on lane 0, one after the other
+        start_case();
+        queue_geometry(0, 2, 1, 0, 32);
+        queue_case_cell(0, 0);
+        queue_geometry(0, 6, 1, 0, 32);
+        queue_case_cell(1, 0);
+        queue_geometry(0, 2, 1, 0, 32);
+        queue_case_cell(2, 0);
+        queue_case_cell(3, 1);
+        end_case("before each of two cells");
+        check_beside("before each of two cells", 1, 3);
+
+        // The header right after a cell's last beat is taken on the edge that loads the cell,
+        // which keeps its number, and the next cell is cell 0 on lane 0
+        start_case();
+        queue_geometry(0, 4, 1, 0, 32);
+        for (int c = 0; c < 3; c++) begin
+            queue_case_cell(c, c);
+        end
+        queue_geometry(0, 2, 1, 0, 32);
+        queue_case_cell(3, 0);
+        queue_case_cell(4, 1);
+        end_case("on the load edge");
+        if (headers_on_load != 1) begin
+            fail($sformatf("geometry on the load edge: %0d geometry headers followed a cell's last beat at once, 1 expected",
+                           headers_on_load));
+        end
+
+        restart_watch = 1'b0;
+        $display("geometry: %0d lane orders checked", restart_checks);
+        if (restart_checks < 20) begin
+            fail($sformatf("geometry: only %0d lane orders could be checked", restart_checks));
+        end
+    endtask
+
     // Watchdog
     int watchdog_us;
 
@@ -1916,11 +2146,20 @@
         window_rule_scores = 0;
         allow_leftover = 1'b0;
         geometry_samples = 1024;
+        geometry_frames = 512;
         cells_queued = 0;
+        restart_watch = 1'b0;
+        restart_checks = 0;
+        headers_on_load = 0;
+        ingress_edge = 0;
+        cell_end_edge = -2;
+        accept_at_header = 1'b1;
+        accept_type = 0;
         for (int lane = 0; lane < LANES; lane++) begin
             resync[lane] = 1'b0;
             resync_dropped[lane] = 0;
             lane_cell[lane] = -1;
+            lane_frame[lane] = -1;
         end
         for (int a = 0; a < 64; a++) begin
             table_copy[a] = '0;
@@ -1952,7 +2191,10 @@
             "workload":     run_workload();
             "backpressure": run_backpressure();
             "windows":      run_windows();
-            "config":       run_config();
+            "config": begin
+                run_config();
+                run_geometry();
+            end
             "extremes": begin
                 run_rounding();
                 run_extremes();
@@ -1961,6 +2203,7 @@
             "fab_reset":    run_fab_reset();
             "random":       run_random();
             "rounding":     run_rounding();
+            "geometry":     run_geometry();
             default:        fail($sformatf("unknown test %s", test_name));
         endcase
 
