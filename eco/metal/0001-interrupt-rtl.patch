Overflow interrupt: INT_ENABLE and INT_STATUS bit 2, set by a rise of either overflow flag or by an event that wins over a clear of its flag

--- a/rtl/amap_axi_regs.sv
+++ b/rtl/amap_axi_regs.sv
@@ -241,11 +241,11 @@
   logic       write_mapped;
   logic       write_low_byte;
   logic       write_high_byte;
-  logic [1:0] int_enable;
-  logic [1:0] int_status;
-  logic [1:0] int_enable_next;
-  logic [1:0] int_status_next;
-  logic [1:0] status_clear;
+  logic [2:0] int_enable;
+  logic [2:0] int_status;
+  logic [2:0] int_enable_next;
+  logic [2:0] int_status_next;
+  logic [2:0] status_clear;
   logic       config_write;
   logic       config_clk;
 
@@ -289,14 +289,14 @@
   end
 
   // interrupt, an event wins over a clear in the same cycle
-  assign status_clear = (write_low_byte & (write_word == WordIntStatus)) ? write_data[1:0] : 2'b00;
-  assign int_status_next = (int_status & ~status_clear) | {evt_drain_done, evt_swap_done};
-  assign int_enable_next = (write_low_byte & (write_word == WordIntEnable)) ? write_data[1:0] : int_enable;
+  assign status_clear = (write_low_byte & (write_word == WordIntStatus)) ? write_data[2:0] : 3'b000;
+  assign int_status_next[1:0] = (int_status[1:0] & ~status_clear[1:0]) | {evt_drain_done, evt_swap_done};
+  assign int_enable_next = (write_low_byte & (write_word == WordIntEnable)) ? write_data[2:0] : int_enable;
 
   always_ff @(posedge clk) begin
     if (reset) begin
-      int_enable <= 2'b00;
-      int_status <= 2'b00;
+      int_enable <= 3'b000;
+      int_status <= 3'b000;
     end else begin
       int_enable <= int_enable_next;
       int_status <= int_status_next;
@@ -306,16 +306,23 @@
   // overflow flags, an overflow wins over a clear in the same cycle
   logic [1:0] overflow;
   logic [1:0] overflow_clear;
+  logic [1:0] overflow_next;
 
   assign overflow_clear = ((write_high_byte & (write_word == WordStatus)) ? write_data[9:8] : 2'b00)
                         | (cmd_clear ? {access_set, ~access_set} : 2'b00);
+  assign overflow_next = reset ? 2'b00 : (overflow & ~overflow_clear) | evt_overflow;
 
-  always_ff @(posedge clk) begin
-    if (reset)
-      overflow <= 2'b00;
-    else
-      overflow <= (overflow & ~overflow_clear) | evt_overflow;
-  end
+  always_ff @(posedge clk)
+    overflow <= overflow_next;
+
+  // Overflow interrupt: a flag that is 1 next for an event, not only because
+  // it holds (an event that finds it at 0, or that wins over its clear). It is
+  // taken from the flags' next state, which the flags' own timing already
+  // brings to the register slave.
+  logic overflow_interrupt;
+
+  assign overflow_interrupt = |(overflow_next & (~overflow | overflow_clear));
+  assign int_status_next[2] = (int_status[2] & ~status_clear[2]) | overflow_interrupt;
 
   // target levels behind one clock gate
   logic       target_write;
@@ -368,9 +375,9 @@
           register_value[31:16] = window_count;
         end
         WordIntEnable:
-          register_value[1:0] = int_enable;
+          register_value[2:0] = int_enable;
         WordIntStatus:
-          register_value[1:0] = int_status;
+          register_value[2:0] = int_status;
         WordOffset0:
           register_value[5:0] = cfg_offset0;
         WordOffset1:
