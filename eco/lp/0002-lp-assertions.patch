Low-power revision: assertions that each macro clock pin rises in exactly the core cycles in which its port is enabled (or scan_en is high), and only at a rising core edge

--- a/rtl/amap_regfile.sv
+++ b/rtl/amap_regfile.sv
@@ -51,4 +51,47 @@
     .wmask_in   ({64{1'b1}})
   );
 
+  // Each macro clock must rise in exactly the core cycles whose rising edge
+  // finds its port enabled or scan_en high, and at that edge. Edges are
+  // counted and judged at the falling core edge. The start state is never
+  // judged, even where it is random, and nor is a cycle with an unknown
+  // enable (before reset).
+  bit   synced = 1'b0;
+  bit   sampled = 1'b0;
+  bit   read_edges;
+  bit   write_edges;
+  bit   read_counted;
+  bit   write_counted;
+  logic read_access;
+  logic write_access;
+
+  // edges, only while clk is high
+  always @(posedge read_clk) begin
+    read_on_core_edge: assert (clk !== 1'b0)
+      else $fatal(1, "%m: read clock rose while the core clock was low");
+    read_edges = ~read_edges;
+  end
+
+  always @(posedge write_clk) begin
+    write_on_core_edge: assert (clk !== 1'b0)
+      else $fatal(1, "%m: write clock rose while the core clock was low");
+    write_edges = ~write_edges;
+  end
+
+  always @(posedge clk) begin
+    read_access = open & read_enable | scan_en;
+    write_access = open & write_enable | scan_en;
+    sampled = synced;
+  end
+
+  always @(negedge clk) begin
+    read_clocked: assert (!sampled || $isunknown(read_access) || (read_edges != read_counted) == read_access)
+      else $fatal(1, "%m: read clock edge %b in a cycle with read access %b", read_edges != read_counted, read_access);
+    write_clocked: assert (!sampled || $isunknown(write_access) || (write_edges != write_counted) == write_access)
+      else $fatal(1, "%m: write clock edge %b in a cycle with write access %b", write_edges != write_counted, write_access);
+    read_counted = read_edges;
+    write_counted = write_edges;
+    synced = 1'b1;
+  end
+
 endmodule
--- a/rtl/amap_sram_bank.sv
+++ b/rtl/amap_sram_bank.sv
@@ -31,4 +31,31 @@
 
   assign read_data = macro_read[15:0];
 
+  // macro clock edges against enable or scan_en at the rising core edge,
+  // judged as in the register file
+  bit   synced = 1'b0;
+  bit   sampled = 1'b0;
+  bit   bank_edges;
+  bit   bank_counted;
+  logic bank_access;
+
+  // edges, only while clk is high
+  always @(posedge bank_clk) begin
+    bank_on_core_edge: assert (clk !== 1'b0)
+      else $fatal(1, "%m: clock rose while the core clock was low");
+    bank_edges = ~bank_edges;
+  end
+
+  always @(posedge clk) begin
+    bank_access = enable | scan_en;
+    sampled = synced;
+  end
+
+  always @(negedge clk) begin
+    bank_clocked: assert (!sampled || $isunknown(bank_access) || (bank_edges != bank_counted) == bank_access)
+      else $fatal(1, "%m: clock edge %b in a cycle with access %b", bank_edges != bank_counted, bank_access);
+    bank_counted = bank_edges;
+    synced = 1'b1;
+  end
+
 endmodule
