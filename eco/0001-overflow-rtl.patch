Histogram counters saturate at full scale; overflow flags of both sets in STATUS bits 9:8

--- a/rtl/amap_histogram.sv
+++ b/rtl/amap_histogram.sv
@@ -24,6 +24,7 @@
   output logic [31:0]        hist_rdata,
   output logic               access_set,
   output logic               clear_busy,
+  output logic [1:0]         evt_overflow,
   output logic               evt_swap_done,
   output logic               evt_drain_done
 );
@@ -101,6 +102,7 @@
   logic [1:0][63:0] stored_word;
   logic [1:0][63:0] current_word;
   logic [1:0][63:0] next_word;
+  logic [1:0]       saturated;
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -166,7 +168,9 @@
       else
         current_word[t] = stored_word[t];
       count = half ? current_word[t][63:32] : current_word[t][31:0];
-      count = count + 32'd1;
+      saturated[t] = &count;
+      if (!saturated[t])
+        count = count + 32'd1;
       next_word[t] = current_word[t];
       if (half)
         next_word[t][63:32] = count;
@@ -175,6 +179,10 @@
     end
   end
 
+  // overflow, in the set that the increment is tagged with
+  assign evt_overflow[0] = s2_valid & ~s2_set & |saturated;
+  assign evt_overflow[1] = s2_valid & s2_set & |saturated;
+
   // swap and drain markers
   logic swap_event;
 
--- a/rtl/amap_axi_regs.sv
+++ b/rtl/amap_axi_regs.sv
@@ -41,6 +41,7 @@
   input  logic [15:0]  window_count,
   input  logic         evt_swap_done,
   input  logic         evt_drain_done,
+  input  logic [1:0]   evt_overflow,
   output logic         hist_req,
   output logic         hist_write,
   output logic         hist_set,
@@ -302,6 +303,20 @@
     end
   end
 
+  // overflow flags, an overflow wins over a clear in the same cycle
+  logic [1:0] overflow;
+  logic [1:0] overflow_clear;
+
+  assign overflow_clear = ((write_high_byte & (write_word == WordStatus)) ? write_data[9:8] : 2'b00)
+                        | (cmd_clear ? {access_set, ~access_set} : 2'b00);
+
+  always_ff @(posedge clk) begin
+    if (reset)
+      overflow <= 2'b00;
+    else
+      overflow <= (overflow & ~overflow_clear) | evt_overflow;
+  end
+
   // target levels behind one clock gate
   logic       target_write;
   logic [4:0] target_index;
@@ -349,6 +364,7 @@
           register_value[2] = ~access_set;
           register_value[3] = swap_pending;
           register_value[4] = clear_busy;
+          register_value[9:8] = overflow;
           register_value[31:16] = window_count;
         end
         WordIntEnable:
--- a/rtl/altair_map.sv
+++ b/rtl/altair_map.sv
@@ -104,6 +104,7 @@
   logic                llr_x;
   logic                llr_y;
   logic [3:0]          llr_tag;
+  logic [1:0]          evt_overflow;
 
   // reset pipeline
   // two stages on rst_n and the reset register, so that the logic sees its
@@ -182,6 +183,7 @@
     .window_count      (window_count),
     .evt_swap_done     (evt_swap_done),
     .evt_drain_done    (evt_drain_done),
+    .evt_overflow      (evt_overflow),
     .hist_req          (hist_req),
     .hist_write        (hist_write),
     .hist_set          (hist_set),
@@ -313,6 +315,7 @@
     .hist_rdata     (hist_rdata),
     .access_set     (access_set),
     .clear_busy     (clear_busy),
+    .evt_overflow   (evt_overflow),
     .evt_swap_done  (evt_swap_done),
     .evt_drain_done (evt_drain_done)
   );
