--- a/rtl/rid_clock_gate.sv
+++ b/rtl/rid_clock_gate.sv
@@ -1,17 +1,29 @@
 // Clock gate wrapper
 
-module rid_clock_gate (
+module rid_clock_gate #(
+    parameter int DRIVE = 1
+) (
     input  logic clk,
     input  logic enable,
     input  logic test_enable,
     output logic gated_clk
 );
 
-    ICGx1_ASAP7_75t_R u_cell (
-        .CLK  (clk),
-        .ENA  (enable),
-        .SE   (test_enable),
-        .GCLK (gated_clk)
-    );
+    // A macro clock pin takes the strong cell alone, since the small one's edge into it is too slow
+    if (DRIVE == 8) begin : g_strong
+        ICGx8DC_ASAP7_75t_R u_cell (
+            .CLK  (clk),
+            .ENA  (enable),
+            .SE   (test_enable),
+            .GCLK (gated_clk)
+        );
+    end else begin : g_small
+        ICGx1_ASAP7_75t_R u_cell (
+            .CLK  (clk),
+            .ENA  (enable),
+            .SE   (test_enable),
+            .GCLK (gated_clk)
+        );
+    end
 
 endmodule
--- a/rtl/rid_egress.sv
+++ b/rtl/rid_egress.sv
@@ -6,6 +6,7 @@
     input  logic                 core_clk,
     input  logic                 core_rst_n,
     input  logic                 egress_rst_n,
+    input  logic                 scan_en,
     input  logic [LANES-1:0]     slot_due,
     output logic [LANES-1:0]     slot_ready,
     input  logic [LANES-1:0]     slot_take,
@@ -47,6 +48,7 @@
         .core_clk     (core_clk),
         .core_rst_n   (core_rst_n),
         .egress_rst_n (egress_rst_n),
+        .scan_en      (scan_en),
         .slot_due     (slot_due),
         .slot_ready   (slot_ready),
         .slot_take    (slot_take),
@@ -66,45 +68,49 @@
     // Slot buffer, low and high halves of each beat
     if (SLOTS == 8) begin : g_slots8
         rid_regfile_128x64 u_low (
-            .wclk  (core_clk),
-            .wen   (mem_wen),
-            .waddr (mem_waddr),
-            .wdata (mem_wdata[63:0]),
-            .rclk  (fab_clk),
-            .ren   (mem_ren),
-            .raddr (mem_raddr),
-            .rdata (mem_rdata[63:0])
+            .test_enable (scan_en),
+            .wclk        (core_clk),
+            .wen         (mem_wen),
+            .waddr       (mem_waddr),
+            .wdata       (mem_wdata[63:0]),
+            .rclk        (fab_clk),
+            .ren         (mem_ren),
+            .raddr       (mem_raddr),
+            .rdata       (mem_rdata[63:0])
         );
         rid_regfile_128x64 u_high (
-            .wclk  (core_clk),
-            .wen   (mem_wen),
-            .waddr (mem_waddr),
-            .wdata (mem_wdata[127:64]),
-            .rclk  (fab_clk),
-            .ren   (mem_ren),
-            .raddr (mem_raddr),
-            .rdata (mem_rdata[127:64])
+            .test_enable (scan_en),
+            .wclk        (core_clk),
+            .wen         (mem_wen),
+            .waddr       (mem_waddr),
+            .wdata       (mem_wdata[127:64]),
+            .rclk        (fab_clk),
+            .ren         (mem_ren),
+            .raddr       (mem_raddr),
+            .rdata       (mem_rdata[127:64])
         );
     end else begin : g_slots4
         rid_regfile_64x64 u_low (
-            .wclk  (core_clk),
-            .wen   (mem_wen),
-            .waddr (mem_waddr),
-            .wdata (mem_wdata[63:0]),
-            .rclk  (fab_clk),
-            .ren   (mem_ren),
-            .raddr (mem_raddr),
-            .rdata (mem_rdata[63:0])
+            .test_enable (scan_en),
+            .wclk        (core_clk),
+            .wen         (mem_wen),
+            .waddr       (mem_waddr),
+            .wdata       (mem_wdata[63:0]),
+            .rclk        (fab_clk),
+            .ren         (mem_ren),
+            .raddr       (mem_raddr),
+            .rdata       (mem_rdata[63:0])
         );
         rid_regfile_64x64 u_high (
-            .wclk  (core_clk),
-            .wen   (mem_wen),
-            .waddr (mem_waddr),
-            .wdata (mem_wdata[127:64]),
-            .rclk  (fab_clk),
-            .ren   (mem_ren),
-            .raddr (mem_raddr),
-            .rdata (mem_rdata[127:64])
+            .test_enable (scan_en),
+            .wclk        (core_clk),
+            .wen         (mem_wen),
+            .waddr       (mem_waddr),
+            .wdata       (mem_wdata[127:64]),
+            .rclk        (fab_clk),
+            .ren         (mem_ren),
+            .raddr       (mem_raddr),
+            .rdata       (mem_rdata[127:64])
         );
     end
 
--- a/rtl/rid_egress_write.sv
+++ b/rtl/rid_egress_write.sv
@@ -10,6 +10,7 @@
     input  logic                  core_clk,
     input  logic                  core_rst_n,
     input  logic                  egress_rst_n,
+    input  logic                  scan_en,
     input  logic [LANES-1:0]      slot_due,
     output logic [LANES-1:0]      slot_ready,
     input  logic [LANES-1:0]      slot_take,
@@ -56,6 +57,8 @@
     logic [2:0]           hold_index [LANES];
     logic [127:0]         hold_low [LANES];
     logic [127:0]         hold_high [LANES];
+    logic                 header_load;
+    logic                 header_clk;
 
     logic                 write_found;
     logic [LANES-1:0]     write_low_lane;
@@ -172,15 +175,32 @@
         end
     end
 
-    always_ff @(posedge core_clk) begin
-        for (int l = 0; l < LANES; l++) begin
-            if (accepting[l]) begin
-                hold_slot[l]  <= taking[l] ? reserved_slot[l] : write_slot[l];
-                hold_index[l] <= beat_index[3*l +: 3];
-                hold_low[l]   <= beat_low[128*l +: 128];
-                hold_high[l]  <= beat_high[128*l +: 128];
-            end
-        end
+    // Clock each lane's held pair only when the lane hands one over
+    for (genvar l = 0; l < LANES; l++) begin : g_hold
+        logic                 hold_clk;
+        logic [SLOT_BITS-1:0] slot;
+        logic [2:0]           index;
+        logic [127:0]         low;
+        logic [127:0]         high;
+
+        rid_clock_gate u_hold_gate (
+            .clk         (core_clk),
+            .enable      (accepting[l]),
+            .test_enable (scan_en),
+            .gated_clk   (hold_clk)
+        );
+
+        always_ff @(posedge hold_clk) begin
+            slot  <= taking[l] ? reserved_slot[l] : write_slot[l];
+            index <= beat_index[3*l +: 3];
+            low   <= beat_low[128*l +: 128];
+            high  <= beat_high[128*l +: 128];
+        end
+
+        assign hold_slot[l]  = slot;
+        assign hold_index[l] = index;
+        assign hold_low[l]   = low;
+        assign hold_high[l]  = high;
     end
 
     // Write one held beat per cycle, lanes in index order
@@ -242,10 +262,21 @@
         end
     end
 
+    // Clock the headers only when a lane takes its slot, and all through the egress reset that
+    // clears them
+    assign header_load = !egress_rst_n | (core_rst_n & (|taking));
+
+    rid_clock_gate u_header_gate (
+        .clk         (core_clk),
+        .enable      (header_load),
+        .test_enable (scan_en),
+        .gated_clk   (header_clk)
+    );
+
     // Keep each slot's header until the slot is taken again
     // Decode the slot per lane and write with constant selects. A variable part-select here
     // becomes a negative-offset select in a written-out netlist, which the simulator misreads.
-    always_ff @(posedge core_clk) begin
+    always_ff @(posedge header_clk) begin
         if (!egress_rst_n) begin
             slot_header <= '0;
         end else if (core_rst_n) begin
--- a/rtl/rid_fft.sv
+++ b/rtl/rid_fft.sv
@@ -3,6 +3,7 @@
 module rid_fft (
     input  logic        clk,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        in_valid,
     input  logic        in_first,
     input  logic [22:0] in_re,
@@ -137,6 +138,7 @@
     ) u_stage1 (
         .clk      (clk),
         .rst_n    (rst_n),
+        .scan_en  (scan_en),
         .enable   (memory_enable),
         .position (input_position),
         .in_re    (input_re),
@@ -151,6 +153,7 @@
     ) u_stage2 (
         .clk      (clk),
         .rst_n    (rst_n),
+        .scan_en  (scan_en),
         .enable   (memory_enable),
         .position (stage2_position),
         .in_re    (stage1_re),
--- a/rtl/rid_fft_memory_stage.sv
+++ b/rtl/rid_fft_memory_stage.sv
@@ -6,6 +6,7 @@
 ) (
     input  logic               clk,
     input  logic               rst_n,
+    input  logic               scan_en,
     input  logic               enable,
     input  logic        [5:0]  position,
     input  logic signed [22:0] in_re,
@@ -57,14 +58,15 @@
     end
 
     rid_regfile_32x46 u_line (
-        .wclk  (clk),
-        .wen   (enable),
-        .waddr (write_addr),
-        .wdata ({feedback_im, feedback_re}),
-        .rclk  (clk),
-        .ren   (enable),
-        .raddr (read_addr),
-        .rdata (read_data)
+        .test_enable (scan_en),
+        .wclk        (clk),
+        .wen         (enable),
+        .waddr       (write_addr),
+        .wdata       ({feedback_im, feedback_re}),
+        .rclk        (clk),
+        .ren         (enable),
+        .raddr       (read_addr),
+        .rdata       (read_data)
     );
 
     // Register the memory output
--- a/rtl/rid_history.sv
+++ b/rtl/rid_history.sv
@@ -5,6 +5,7 @@
     input  logic         lane_clk,
     input  logic         lane_en,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         fill_en,
     input  logic         fill_buf,
     input  logic [7:0]   fill_addr,
@@ -30,12 +31,13 @@
 
     for (genvar b = 0; b < 2; b++) begin : g_buffer
         rid_sram_256x128 u_buffer (
-            .clk   (clk),
-            .ce    (fill_select[b] || read_select[b]),
-            .we    (fill_select[b]),
-            .addr  (fill_select[b] ? fill_addr : read_addr),
-            .wdata (fill_data),
-            .rdata (buffer_data[b])
+            .clk         (clk),
+            .test_enable (scan_en),
+            .ce          (fill_select[b] || read_select[b]),
+            .we          (fill_select[b]),
+            .addr        (fill_select[b] ? fill_addr : read_addr),
+            .wdata       (fill_data),
+            .rdata       (buffer_data[b])
         );
     end
 
--- a/rtl/rid_imager.sv
+++ b/rtl/rid_imager.sv
@@ -96,6 +96,7 @@
         .clk          (core_clk),
         .rst_n        (core_func_rst_n),
         .port_rst_n   (core_port_rst_n),
+        .scan_en      (scan_en),
         .in_data      (in_data),
         .in_valid     (in_valid),
         .in_last      (in_last),
@@ -164,6 +165,7 @@
         .core_clk       (core_clk),
         .core_rst_n     (core_func_rst_n),
         .egress_rst_n   (egress_rst_n),
+        .scan_en        (scan_en),
         .slot_due       (slot_due),
         .slot_ready     (slot_ready),
         .slot_take      (slot_take),
--- a/rtl/rid_ingress.sv
+++ b/rtl/rid_ingress.sv
@@ -6,6 +6,7 @@
     input  logic                 clk,
     input  logic                 rst_n,
     input  logic                 port_rst_n,
+    input  logic                 scan_en,
 
     input  logic [63:0]          in_data,
     input  logic                 in_valid,
@@ -74,6 +75,7 @@
     logic        cell_beat;
     logic        cell_done;
 
+    logic        geometry_clk;
     logic [10:0] geometry_samples;
     logic [9:0]  geometry_frames;
 
@@ -167,8 +169,17 @@
         end
     end
 
+    // Clock the geometry registers only when they load, and all through the core reset that clears
+    // them. A gate shut during that reset would keep the old geometry for the next cell.
+    rid_clock_gate u_geometry_gate (
+        .clk         (clk),
+        .enable      (geometry_load | !rst_n),
+        .test_enable (scan_en),
+        .gated_clk   (geometry_clk)
+    );
+
     // Load the geometry registers
-    always_ff @(posedge clk) begin
+    always_ff @(posedge geometry_clk) begin
         if (!rst_n) begin
             cell_samples <= 11'd1024;
             cell_first   <= 10'd0;
--- a/rtl/rid_lane.sv
+++ b/rtl/rid_lane.sv
@@ -144,6 +144,7 @@
         .lane_clk       (lane_clk),
         .lane_en        (lane_en),
         .rst_n          (rst_n),
+        .scan_en        (scan_en),
         .fill_en        (fill_en),
         .fill_buf       (fill_buf),
         .fill_addr      (fill_addr),
@@ -169,6 +170,7 @@
     rid_fft u_fft (
         .clk       (lane_clk),
         .rst_n     (rst_n),
+        .scan_en   (scan_en),
         .in_valid  (fft_in_valid),
         .in_first  (fft_in_first),
         .in_re     (fft_in_re),
@@ -186,6 +188,7 @@
         .lane_clk    (lane_clk),
         .lane_en     (lane_en),
         .rst_n       (rst_n),
+        .scan_en     (scan_en),
         .fft_valid   (fft_out_valid),
         .fft_first   (fft_out_first),
         .fft_index   (fft_out_index),
--- a/rtl/rid_lane_front.sv
+++ b/rtl/rid_lane_front.sv
@@ -5,6 +5,7 @@
     input  logic         lane_clk,
     input  logic         lane_en,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         fill_en,
     input  logic         fill_buf,
     input  logic [7:0]   fill_addr,
@@ -43,6 +44,7 @@
         .lane_clk     (lane_clk),
         .lane_en      (lane_en),
         .rst_n        (rst_n),
+        .scan_en      (scan_en),
         .fill_en      (fill_en),
         .fill_buf     (fill_buf),
         .fill_addr    (fill_addr),
@@ -73,25 +75,27 @@
 
     // Hold the products of n1 and n2
     rid_regfile_64x64 u_products_n1 (
-        .wclk  (lane_clk),
-        .wen   (write_en_n1),
-        .waddr (write_addr),
-        .wdata (write_data),
-        .rclk  (lane_clk),
-        .ren   (read_en),
-        .raddr (read_addr),
-        .rdata (read_data_n1)
+        .test_enable (scan_en),
+        .wclk        (lane_clk),
+        .wen         (write_en_n1),
+        .waddr       (write_addr),
+        .wdata       (write_data),
+        .rclk        (lane_clk),
+        .ren         (read_en),
+        .raddr       (read_addr),
+        .rdata       (read_data_n1)
     );
 
     rid_regfile_64x64 u_products_n2 (
-        .wclk  (lane_clk),
-        .wen   (write_en_n2),
-        .waddr (write_addr),
-        .wdata (write_data),
-        .rclk  (lane_clk),
-        .ren   (read_en),
-        .raddr (read_addr),
-        .rdata (read_data_n2)
+        .test_enable (scan_en),
+        .wclk        (lane_clk),
+        .wen         (write_en_n2),
+        .waddr       (write_addr),
+        .wdata       (write_data),
+        .rclk        (lane_clk),
+        .ren         (read_en),
+        .raddr       (read_addr),
+        .rdata       (read_data_n2)
     );
 
     rid_feeder u_feeder (
--- a/rtl/rid_output.sv
+++ b/rtl/rid_output.sv
@@ -5,6 +5,7 @@
     input  logic         lane_clk,
     input  logic         lane_en,
     input  logic         rst_n,
+    input  logic         scan_en,
     input  logic         fft_valid,
     input  logic         fft_first,
     input  logic [5:0]   fft_index,
@@ -213,14 +214,15 @@
 
     // Reorder buffer
     rid_regfile_128x64 u_reorder (
-        .wclk  (lane_clk),
-        .wen   (write_valid),
-        .waddr (write_addr),
-        .wdata ({18'd0, write_re, write_im}),
-        .rclk  (lane_clk),
-        .ren   (read_active),
-        .raddr (read_addr),
-        .rdata (reorder_data)
+        .test_enable (scan_en),
+        .wclk        (lane_clk),
+        .wen         (write_valid),
+        .waddr       (write_addr),
+        .wdata       ({18'd0, write_re, write_im}),
+        .rclk        (lane_clk),
+        .ren         (read_active),
+        .raddr       (read_addr),
+        .rdata       (reorder_data)
     );
 
     // Scale and pack the beats
@@ -270,6 +272,7 @@
         .lane_clk    (lane_clk),
         .lane_en     (lane_en),
         .rst_n       (rst_n),
+        .scan_en     (scan_en),
         .score_valid (score_valid),
         .score       (score),
         .track       (read_track),
--- a/rtl/rid_output_table.sv
+++ b/rtl/rid_output_table.sv
@@ -5,6 +5,7 @@
     input  logic        lane_clk,
     input  logic        lane_en,
     input  logic        rst_n,
+    input  logic        scan_en,
     input  logic        score_valid,
     input  logic [5:0]  score,
     input  logic [3:0]  track,
@@ -32,12 +33,13 @@
     assign table_addr   = tbl_wr_en ? tbl_wr_addr : score;
 
     rid_sram_64x28 u_window_table (
-        .clk   (clk),
-        .ce    (table_enable),
-        .we    (tbl_wr_en),
-        .addr  (table_addr),
-        .wdata (tbl_wr_data),
-        .rdata (table_entry)
+        .clk         (clk),
+        .test_enable (scan_en),
+        .ce          (table_enable),
+        .we          (tbl_wr_en),
+        .addr        (table_addr),
+        .wdata       (tbl_wr_data),
+        .rdata       (table_entry)
     );
 
     // Pick the track's window code from the entry
--- a/rtl/rid_regfile_128x64.sv
+++ b/rtl/rid_regfile_128x64.sv
@@ -1,6 +1,7 @@
 // Two-port register file wrapper, 128 x 64
 
 module rid_regfile_128x64 (
+    input  logic             test_enable,
     input  logic             wclk,
     input  logic             wen,
     input  logic [6:0]       waddr,
@@ -11,13 +12,35 @@
     output logic [63:0]     rdata
 );
 
+    logic write_clk;
+    logic read_clk;
+
+    // Clock each port only in the cycles that use it
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_write_gate (
+        .clk         (wclk),
+        .enable      (wen),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk)
+    );
+
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_read_gate (
+        .clk         (rclk),
+        .enable      (ren),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
     fakeregfile_128x64 u_macro (
-        .wclk      (wclk),
+        .wclk      (write_clk),
         .wen_in    (wen),
         .waddr_in  (waddr),
         .wdata_in  (wdata),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (rclk),
+        .rclk      (read_clk),
         .ren_in    (ren),
         .raddr_in  (raddr),
         .rdata_out (rdata)
--- a/rtl/rid_regfile_32x46.sv
+++ b/rtl/rid_regfile_32x46.sv
@@ -1,6 +1,7 @@
 // Two-port register file wrapper, 32 x 46
 
 module rid_regfile_32x46 (
+    input  logic             test_enable,
     input  logic             wclk,
     input  logic             wen,
     input  logic [4:0]       waddr,
@@ -11,13 +12,35 @@
     output logic [45:0]     rdata
 );
 
+    logic write_clk;
+    logic read_clk;
+
+    // Clock each port only in the cycles that use it
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_write_gate (
+        .clk         (wclk),
+        .enable      (wen),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk)
+    );
+
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_read_gate (
+        .clk         (rclk),
+        .enable      (ren),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
     fakeregfile_32x46 u_macro (
-        .wclk      (wclk),
+        .wclk      (write_clk),
         .wen_in    (wen),
         .waddr_in  (waddr),
         .wdata_in  (wdata),
         .wmask_in  ({46{1'b1}}),
-        .rclk      (rclk),
+        .rclk      (read_clk),
         .ren_in    (ren),
         .raddr_in  (raddr),
         .rdata_out (rdata)
--- a/rtl/rid_regfile_64x64.sv
+++ b/rtl/rid_regfile_64x64.sv
@@ -1,6 +1,7 @@
 // Two-port register file wrapper, 64 x 64
 
 module rid_regfile_64x64 (
+    input  logic             test_enable,
     input  logic             wclk,
     input  logic             wen,
     input  logic [5:0]       waddr,
@@ -11,13 +12,35 @@
     output logic [63:0]     rdata
 );
 
+    logic write_clk;
+    logic read_clk;
+
+    // Clock each port only in the cycles that use it
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_write_gate (
+        .clk         (wclk),
+        .enable      (wen),
+        .test_enable (test_enable),
+        .gated_clk   (write_clk)
+    );
+
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_read_gate (
+        .clk         (rclk),
+        .enable      (ren),
+        .test_enable (test_enable),
+        .gated_clk   (read_clk)
+    );
+
     fakeregfile_64x64 u_macro (
-        .wclk      (wclk),
+        .wclk      (write_clk),
         .wen_in    (wen),
         .waddr_in  (waddr),
         .wdata_in  (wdata),
         .wmask_in  ({64{1'b1}}),
-        .rclk      (rclk),
+        .rclk      (read_clk),
         .ren_in    (ren),
         .raddr_in  (raddr),
         .rdata_out (rdata)
--- a/rtl/rid_sram_256x128.sv
+++ b/rtl/rid_sram_256x128.sv
@@ -2,6 +2,7 @@
 
 module rid_sram_256x128 (
     input  logic             clk,
+    input  logic             test_enable,
     input  logic             ce,
     input  logic             we,
     input  logic [7:0]       addr,
@@ -9,8 +10,20 @@
     output logic [127:0]     rdata
 );
 
+    logic gated_clk;
+
+    // Clock the macro only in the cycles that access it
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (test_enable),
+        .gated_clk   (gated_clk)
+    );
+
     fakeram_256x128 u_macro (
-        .clk     (clk),
+        .clk     (gated_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
--- a/rtl/rid_sram_64x28.sv
+++ b/rtl/rid_sram_64x28.sv
@@ -2,6 +2,7 @@
 
 module rid_sram_64x28 (
     input  logic             clk,
+    input  logic             test_enable,
     input  logic             ce,
     input  logic             we,
     input  logic [5:0]       addr,
@@ -9,8 +10,20 @@
     output logic [27:0]     rdata
 );
 
+    logic gated_clk;
+
+    // Clock the macro only in the cycles that access it
+    rid_clock_gate #(
+        .DRIVE (8)
+    ) u_clock_gate (
+        .clk         (clk),
+        .enable      (ce),
+        .test_enable (test_enable),
+        .gated_clk   (gated_clk)
+    );
+
     fakeram7_64x28 u_macro (
-        .clk     (clk),
+        .clk     (gated_clk),
         .ce_in   (ce),
         .we_in   (we),
         .addr_in (addr),
