8-bit derivative bench: the reference model at width 8, the preload run's counters moved to the bins that width 8 reaches, and a check that every directed counter is counted

--- a/tb/amap_tb_pkg.sv
+++ b/tb/amap_tb_pkg.sv
@@ -1,7 +1,7 @@
 package amap_tb_pkg;
   import amap_ref_pkg::*;
 
-  localparam int SM_WIDTH = 10;
+  localparam int SM_WIDTH = 8;
   localparam int AXI_TIMEOUT = 40;
   localparam int CH_IDLE = 0;
   localparam int CH_ADDRESS = 1;
@@ -413,6 +413,7 @@
     int marked_bits [$];
     int plain_bits;
     bit touched [2][1024];
+    bit directed [2][1024];
     int fill_set;
     bit fill_set_known;
     int next_window;
@@ -1559,10 +1560,12 @@
       int found;
       int resp;
       int mismatches;
+      int counts [1024];
 
       for (int i = 0; i < 1024; i++) begin
         chosen[i] = full || touched[set][i];
         expected[i] = hist_shadow[set][i];
+        counts[i] = 0;
       end
       last = model.windows;
       for (int w = next_window; w < last; w++)
@@ -1592,6 +1595,7 @@
       while (gained < total && found < last) begin
         for (int i = 0; i < INCREMENTS; i++) begin
           index = model.increments[INCREMENTS * found + i];
+          counts[index]++;
           reconciled_overflow |= expected[index] == FULL_SCALE;
           gained += counted(expected[index]) - expected[index];
           expected[index] = counted(expected[index]);
@@ -1604,6 +1608,7 @@
       if (expect_all && found != last)
         fail($sformatf("set %0d holds windows %0d to %0d, expected up to %0d", set, next_window, found - 1,
                        last - 1));
+      check_directed(set, counts);
       if (reconciled_overflow) begin
         overflow_known |= 1 << set;
         overflow_possible |= 1 << set;
@@ -1638,6 +1643,22 @@
       return count;
     endfunction
 
+    // A directed case names the counters that its run must count, and each must take a count from the
+    // windows of its set when the set is read back. Otherwise a counter preloaded near full scale in a bin
+    // that the run never reaches passes without being tested.
+    function void direct(int set, int index);
+      directed[set][index] = 1;
+    endfunction
+
+    function void check_directed(int set, int counts [1024]);
+      for (int i = 0; i < 1024; i++)
+        if (directed[set][i]) begin
+          if (counts[i] == 0)
+            fail($sformatf("directed counter %s of set %0d took no count from the run", counter_name(i), set));
+          directed[set][i] = 0;
+        end
+    endfunction
+
     // with a swap interval, window i lies in set first ^ (i / N) % 2
     task automatic reconcile_interval(int set, bit full, int extra);
       bit chosen [1024];
@@ -1646,11 +1667,13 @@
       int resp;
       int mismatches;
       int windows_in_set;
+      int counts [1024];
 
       windows_in_set = 0;
       for (int i = 0; i < 1024; i++) begin
         chosen[i] = full || touched[set][i];
         expected[i] = hist_shadow[set][i];
+        counts[i] = 0;
       end
       reconciled_overflow = 0;
       for (int w = 0; w < model.windows; w++)
@@ -1658,6 +1681,7 @@
           windows_in_set++;
           for (int i = 0; i < INCREMENTS; i++) begin
             chosen[model.increments[INCREMENTS * w + i]] = 1;
+            counts[model.increments[INCREMENTS * w + i]]++;
             reconciled_overflow |= expected[model.increments[INCREMENTS * w + i]] == FULL_SCALE;
             expected[model.increments[INCREMENTS * w + i]] = counted(expected[model.increments[INCREMENTS * w + i]]);
           end
@@ -1666,6 +1690,7 @@
         overflow_known |= 1 << set;
         overflow_possible |= 1 << set;
       end
+      check_directed(set, counts);
       for (int i = 0; i < extra; i++)
         chosen[stimulus.below(1024)] = 1;
       mismatches = 0;
@@ -2843,14 +2868,15 @@
       link_gap_permille = 0;
       link_enable = 1;
 
-      // the hot counters of the filling set start close to the wrap
+      // The hot counters of the filling set start close to the wrap. Noise-free ones give llrs of +49 and
+      // +60 at width 8 (bins 113 and 124), and zeros -49 and -60 (bins 15 and 4).
       swap_idle();
-      hot0 = counter_index(1, 127, 1);
-      hot1 = counter_index(3, 127, 1);
+      hot0 = counter_index(1, 113, 1);
+      hot1 = counter_index(3, 124, 1);
       preload(!fill_set, hot0, 32'hffffff00, 15, RESP_OKAY, resp);
       preload(!fill_set, hot1, 32'hfffff0f0, 15, RESP_OKAY, resp);
-      preload(!fill_set, counter_index(0, 0, 0), 32'hfffffff0, 15, RESP_OKAY, resp);
-      preload(!fill_set, counter_index(2, 0, 0), 32'h7ffffff8, 15, RESP_OKAY, resp);
+      direct(!fill_set, hot0);
+      direct(!fill_set, hot1);
       swap_idle();
 
       start_run();
@@ -2876,6 +2902,13 @@
         end
         for (int i = 0; i < 24; i++)
           preload(!fill_set, stimulus.below(1024), stimulus.next(), 15, RESP_OKAY, resp);
+        // the zeros of round 1 count in the set that fills next, so its zero counters start close to the wrap
+        if (round == 0) begin
+          preload(!fill_set, counter_index(0, 15, 0), 32'hfffffff0, 15, RESP_OKAY, resp);
+          preload(!fill_set, counter_index(2, 4, 0), 32'h7ffffff8, 15, RESP_OKAY, resp);
+          direct(!fill_set, counter_index(0, 15, 0));
+          direct(!fill_set, counter_index(2, 4, 0));
+        end
         clear_int_status(INT_SWAP_DONE);
         event_possible |= INT_SWAP_DONE;
         swap_outstanding = 1;
@@ -2956,6 +2989,9 @@
       preload(!fill_set, twice, FULL_SCALE - 2, 15, RESP_OKAY, resp);
       preload(!fill_set, once, FULL_SCALE - 1, 15, RESP_OKAY, resp);
       preload(!fill_set, idle, FULL_SCALE, 15, RESP_OKAY, resp);
+      direct(!fill_set, hot);
+      direct(!fill_set, twice);
+      direct(!fill_set, once);
       check_overflow(0, "after preloads at and near full scale");
       swap_idle();
       overflow_run(2);
@@ -2966,6 +3002,9 @@
       preload(filling, hot, FULL_SCALE - 1, 15, RESP_OKAY, resp);
       preload(filling, twice, 0, 15, RESP_OKAY, resp);
       preload(filling, once, 0, 15, RESP_OKAY, resp);
+      direct(filling, hot);
+      direct(filling, twice);
+      direct(filling, once);
       swap_idle();
       overflow_run(2);
       check_overflow(1 << filling, "after a counter at full scale minus one was hit in two consecutive cycles");
@@ -2973,6 +3012,7 @@
       // hits at full scale in every decoded cycle of one set, while firmware preloads and clears the other
       swap_idle();
       preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      direct(!fill_set, hot);
       swap_idle();
       other = !fill_set;
       link_bits_mode = BITS_ONES;
@@ -3016,6 +3056,7 @@
       clear_access_set();
       filling = fill_set;
       preload(!filling, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      direct(!filling, hot);
       reg_write(ADDR_SWAP_INTERVAL, 1);
       marked_samples.delete();
       marked_bits.delete();
@@ -3030,6 +3071,7 @@
       if (fill_set == filling)
         swap_idle();
       preload(filling, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      direct(filling, hot);
       swap_idle();
       link_bits_mode = BITS_ONES;
       overflow_run(3);
@@ -4982,6 +5024,10 @@
         "overflow_interrupt_reset": test_overflow_interrupt_reset();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
+      for (int set = 0; set < 2; set++)
+        for (int i = 0; i < 1024; i++)
+          if (directed[set][i])
+            fail($sformatf("bench: directed counter %s of set %0d was never read back", counter_name(i), set));
 
       wait_cycles(20);
       report_axi_clock();
