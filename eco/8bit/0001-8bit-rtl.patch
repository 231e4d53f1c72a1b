8-bit derivative: the forward-metric store's column count follows the state-metric width (two macros at 8, three at 9 and 10), and the top's default width is 8

--- a/rtl/altair_map.sv
+++ b/rtl/altair_map.sv
@@ -1,5 +1,5 @@
 module altair_map #(
-  parameter int SM_WIDTH = 10
+  parameter int SM_WIDTH = 8
 ) (
   input  logic        clk,
   input  logic        rst_n,
--- a/rtl/amap_metric_store.sv
+++ b/rtl/amap_metric_store.sv
@@ -14,15 +14,18 @@
 );
 
   localparam int USED = 16 * SM_WIDTH;
+  localparam int COLUMNS = (USED + 63) / 64;
+  localparam int WORD = 64 * COLUMNS;
 
-  logic [191:0] write_word;
-  logic [191:0] read_word;
+  logic [WORD-1:0] write_word;
+  logic [WORD-1:0] read_word;
 
-  assign write_word = {{(192 - USED){1'b0}}, write_data};
+  assign write_word = WORD'(write_data);
 
-  // three macros side by side, one 192-bit word; each port is clocked only
-  // in the cycles in which it is used
-  for (genvar column = 0; column < 3; column++) begin : g_column
+  // whole 64-bit macros side by side, as many as the word needs (two at
+  // width 8, three at 9 and 10); each port is clocked only in the cycles in
+  // which it is used
+  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
     amap_regfile u_regfile (
       .clk          (clk),
       .scan_en      (scan_en),
