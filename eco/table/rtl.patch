--- a/rtl/rid_ingress.sv
+++ b/rtl/rid_ingress.sv
@@ -62,6 +62,7 @@
     logic                 target_full;
     logic [1:0]           load_settle;
     logic                 tables_clear;
+    logic                 table_wait;
 
     logic [3:0]  head_type;
     logic        is_cell;
@@ -88,6 +89,7 @@
         .in_valid   (in_valid),
         .in_last    (in_last),
         .in_ready   (in_ready),
+        .table_wait (table_wait),
         .head_valid (head_valid),
         .head_data  (head_data),
         .head_last  (head_last),
@@ -112,6 +114,10 @@
     // after the load, so the settle count covers that delay.
     assign tables_clear = (&lane_idle) & (load_settle == 2'd0);
 
+    // Tell the port that a table header taken now would wait. A cell ending now keeps the tables
+    // busy from the next edge on, through the settle count.
+    assign table_wait = !tables_clear | cell_done;
+
     always_comb begin
         header_ready = 1'b1;
         if (cell_accept) begin
--- a/rtl/rid_ingress_skid.sv
+++ b/rtl/rid_ingress_skid.sv
@@ -9,6 +9,7 @@
     input  logic        in_valid,
     input  logic        in_last,
     output logic        in_ready,
+    input  logic        table_wait,
 
     output logic        head_valid,
     output logic [63:0] head_data,
@@ -22,6 +23,10 @@
     logic        port_ready;
     logic        port_beat;
     logic        ready;
+    logic        header_next;
+    logic        port_at_header;
+    logic        table_armed;
+    logic        table_hold;
 
     logic [63:0] skid_data [2];
     logic [1:0]  skid_last;
@@ -79,6 +84,23 @@
         end
     end
 
+    // Mark the beat that starts the next packet, from the registered port alone, so that only the
+    // type bits and in_valid reach ready's input from the pins
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            header_next <= 1'b1;
+        end else if (port_beat) begin
+            header_next <= port_last;
+        end
+    end
+
+    assign port_at_header = port_beat ? port_last : header_next;
+
+    // Take only the header of a table packet that must wait for the lanes. Were the port to take
+    // its first entry beat too, a core reset during the wait would clear that beat unwritten.
+    assign table_armed = ready & port_at_header & table_wait;
+    assign table_hold  = table_armed & in_valid & (in_data[63:60] == 4'd3);
+
     // Open the port only while the skid buffer is empty
     always_ff @(posedge clk) begin
         if (!rst_n) begin
@@ -86,7 +108,7 @@
             ready      <= 1'b0;
         end else begin
             skid_count <= skid_count_next;
-            ready      <= skid_count_next == 2'd0;
+            ready      <= (skid_count_next == 2'd0) & !table_hold;
         end
     end
 
