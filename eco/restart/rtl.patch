--- a/rtl/rid_ingress.sv
+++ b/rtl/rid_ingress.sv
@@ -70,6 +70,7 @@
     logic        cell_accept;
     logic        header_ready;
     logic        geometry_valid;
+    logic        geometry_load;
     logic        cell_beat;
     logic        cell_done;
 
@@ -128,6 +129,7 @@
                                                     : geometry_samples[9:0] != 10'd0)
                             & (geometry_frames[9] ? geometry_frames[8:0] == 9'd0
                                                   : geometry_frames[8:0] != 9'd0);
+    assign geometry_load    = head_take & state == STATE_HEADER & is_geometry & geometry_valid;
 
     assign cell_beat = head_take & state == STATE_CELL;
     assign cell_done = cell_beat & beat_count == last_beat;
@@ -174,7 +176,7 @@
             cell_frames  <= 10'd512;
             cell_adapt   <= 1'b0;
             last_beat    <= 9'd511;
-        end else if (head_take & state == STATE_HEADER & is_geometry & geometry_valid) begin
+        end else if (geometry_load) begin
             cell_samples <= geometry_samples;
             cell_first   <= head_data[20:11];
             cell_step    <= head_data[30:21];
@@ -257,20 +259,30 @@
         if (!rst_n) begin
             lane_pointer <= '0;
             fill_buf     <= '0;
-        end else if (cell_done) begin
-            fill_buf[lane_pointer] <= !target_buf;
-            if (lane_pointer == LANE_BITS'(LANES - 1)) begin
+        end else begin
+            if (cell_done) begin
+                fill_buf[lane_pointer] <= !target_buf;
+                if (lane_pointer == LANE_BITS'(LANES - 1)) begin
+                    lane_pointer <= '0;
+                end else begin
+                    lane_pointer <= lane_pointer + 1'b1;
+                end
+            end
+
+            // Start again at lane 0 after a new geometry, as after a reset. Each lane keeps its
+            // own buffer order, so fill_buf is left alone.
+            if (geometry_load) begin
                 lane_pointer <= '0;
-            end else begin
-                lane_pointer <= lane_pointer + 1'b1;
             end
         end
     end
 
-    // Number the cells after each load
+    // Number the cells after each load, from 0 again after a new geometry
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             cell_number <= 3'd0;
+        end else if (geometry_load) begin
+            cell_number <= 3'd0;
         end else if (cell_load != '0) begin
             cell_number <= cell_number + 3'd1;
         end
