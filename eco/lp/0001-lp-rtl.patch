Low-power revision: a clock gate on each macro clock pin, opened only in the cycles in which that port reads or writes (histogram, forward-metric store, sample banks)

--- a/rtl/altair_map.sv
+++ b/rtl/altair_map.sv
@@ -236,6 +236,7 @@
     .clk          (clk),
     .reset        (reset),
     .reset_next   (reset_next),
+    .scan_en      (scan_en),
     .smp_valid    (smp_valid),
     .smp_data     (smp_data[13:0]),
     .smp_ready    (smp_ready),
--- a/rtl/amap_detector.sv
+++ b/rtl/amap_detector.sv
@@ -98,10 +98,15 @@
   // write and read ports sit at the same depth of their pipelines. The read of
   // A[t] then comes at least one edge after its write and no later than the
   // edge at which the next forward pass into this half overwrites it.
+  // The store's ports take the core clock through gates of their own, which
+  // open only in the cycles in which the forward half's clock runs and the
+  // port is enabled.
   amap_metric_store #(
     .SM_WIDTH (SM_WIDTH)
   ) u_store (
-    .clk          (forward_clk),
+    .clk          (clk),
+    .scan_en      (scan_en),
+    .open         (run_active | reset),
     .write_enable (forward_valid),
     .write_addr   (forward_address),
     .write_data   (forward_metric),
--- a/rtl/amap_histogram.sv
+++ b/rtl/amap_histogram.sv
@@ -42,6 +42,8 @@
   for (genvar m = 0; m < 8; m++) begin : g_macro
     amap_regfile u_counters (
       .clk          (clk),
+      .scan_en      (scan_en),
+      .open         (1'b1),
       .read_enable  (mem_read_enable[m]),
       .read_addr    (mem_read_addr[m]),
       .read_data    (mem_read_data[m]),
--- a/rtl/amap_metric_store.sv
+++ b/rtl/amap_metric_store.sv
@@ -2,6 +2,9 @@
   parameter int SM_WIDTH = 10
 ) (
   input  logic                      clk,
+  input  logic                      scan_en,
+  // high in the cycles in which the forward half's clock runs
+  input  logic                      open,
   input  logic                      write_enable,
   input  logic [6:0]                write_addr,
   input  logic [15:0][SM_WIDTH-1:0] write_data,
@@ -17,10 +20,13 @@
 
   assign write_word = {{(192 - USED){1'b0}}, write_data};
 
-  // three macros side by side, one 192-bit word
+  // three macros side by side, one 192-bit word; each port is clocked only
+  // in the cycles in which it is used
   for (genvar column = 0; column < 3; column++) begin : g_column
     amap_regfile u_regfile (
       .clk          (clk),
+      .scan_en      (scan_en),
+      .open         (open),
       .read_enable  (read_enable),
       .read_addr    (read_addr),
       .read_data    (read_word[64*column +: 64]),
--- a/rtl/amap_regfile.sv
+++ b/rtl/amap_regfile.sv
@@ -1,5 +1,7 @@
 module amap_regfile (
   input  logic        clk,
+  input  logic        scan_en,
+  input  logic        open,
   input  logic        read_enable,
   input  logic [6:0]  read_addr,
   output logic [63:0] read_data,
@@ -8,13 +10,41 @@
   input  logic [63:0] write_data
 );
 
+  logic read_clk;
+  logic write_clk;
+  logic read_open;
+  logic write_open;
+
+  // Each port is clocked only in the cycles in which it is used: an edge
+  // without its enable changes nothing in the macro, yet costs the energy of
+  // a clock edge. open is low where the user's own clock would not run. Both
+  // gates are one cell, on one clock net.
+  assign read_open = open & read_enable;
+  assign write_open = open & write_enable;
+
+  amap_clock_gate u_read_gate (
+    .clk         (clk),
+    .enable      (read_open),
+    .force_open  (1'b0),
+    .test_enable (scan_en),
+    .gated_clk   (read_clk)
+  );
+
+  amap_clock_gate u_write_gate (
+    .clk         (clk),
+    .enable      (write_open),
+    .force_open  (1'b0),
+    .test_enable (scan_en),
+    .gated_clk   (write_clk)
+  );
+
   // whole words only, so the mask is tied high
   fakeregfile_128x64 u_regfile (
-    .rclk       (clk),
+    .rclk       (read_clk),
     .ren_in     (read_enable),
     .raddr_in   (read_addr),
     .rdata_out  (read_data),
-    .wclk       (clk),
+    .wclk       (write_clk),
     .wen_in     (write_enable),
     .waddr_in   (write_addr),
     .wdata_in   (write_data),
--- a/rtl/amap_sram_bank.sv
+++ b/rtl/amap_sram_bank.sv
@@ -1,5 +1,6 @@
 module amap_sram_bank (
   input  logic        clk,
+  input  logic        scan_en,
   input  logic        enable,
   input  logic        write,
   input  logic [5:0]  addr,
@@ -8,9 +9,19 @@
 );
 
   logic [20:0] macro_read;
+  logic        bank_clk;
+
+  // clocked only in the cycles in which the bank is enabled
+  amap_clock_gate u_gate (
+    .clk         (clk),
+    .enable      (enable),
+    .force_open  (1'b0),
+    .test_enable (scan_en),
+    .gated_clk   (bank_clk)
+  );
 
   fakeram7_64x21 u_ram (
-    .clk     (clk),
+    .clk     (bank_clk),
     .ce_in   (enable),
     .we_in   (write),
     .addr_in (addr),
--- a/rtl/amap_window_writer.sv
+++ b/rtl/amap_window_writer.sv
@@ -2,6 +2,7 @@
   input  logic        clk,
   input  logic        reset,
   input  logic        reset_next,
+  input  logic        scan_en,
 
   input  logic        smp_valid,
   input  logic [13:0] smp_data,
@@ -114,6 +115,7 @@
 
     amap_sram_bank u_bank (
       .clk        (clk),
+      .scan_en    (scan_en),
       .enable     (enable),
       .write      (~role[1]),
       .addr       (addr),
