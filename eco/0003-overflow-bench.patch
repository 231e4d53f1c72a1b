Model and testbench: saturating counts and the overflow flags, run with the preload test

--- a/tb/amap_ref_model.sv
+++ b/tb/amap_ref_model.sv
@@ -5,6 +5,13 @@
     return group * 256 + bin * 2 + half;
   endfunction
 
+  // a counter at full scale stays there, and the increment overflows its set
+  localparam int unsigned FULL_SCALE = 32'hffffffff;
+
+  function automatic int unsigned counted(int unsigned value);
+    return value == FULL_SCALE ? value : value + 1;
+  endfunction
+
   function automatic int sign_extend(int value, int width);
     int masked;
     masked = value & ((1 << width) - 1);
--- a/tb/amap_tb_pkg.sv
+++ b/tb/amap_tb_pkg.sv
@@ -17,6 +17,7 @@
   localparam int BITS_ZEROS = 2;
   localparam int BITS_ALTERNATE = 3;
   localparam int BITS_STICKY = 4;
+  localparam int BITS_MARKED = 5;
 
   // register map
   localparam int ADDR_CTRL = 'h000;
@@ -43,6 +44,7 @@
   localparam int ST_ACTIVE_SET = 4;
   localparam int ST_SWAP_PENDING = 8;
   localparam int ST_CLEAR_BUSY = 16;
+  localparam int ST_OVERFLOW_SHIFT = 8;
 
   localparam int INT_SWAP_DONE = 1;
   localparam int INT_DRAIN_DONE = 2;
@@ -398,6 +400,12 @@
     // register and histogram knowledge
     int reg_shadow [64];
     int unsigned hist_shadow [2][1024];
+    int overflow_known;
+    int overflow_possible;
+    bit reconciled_overflow;
+    int marked_samples [$];
+    int marked_bits [$];
+    int plain_bits;
     bit touched [2][1024];
     int fill_set;
     bit fill_set_known;
@@ -983,6 +991,15 @@
           x = !link_x1;
           y = link_random.below(2);
         end
+        BITS_MARKED: begin
+          x = plain_bits & 1;
+          y = plain_bits >> 1;
+          foreach (marked_samples[i])
+            if (marked_samples[i] == run_samples) begin
+              x = marked_bits[i] & 1;
+              y = marked_bits[i] >> 1;
+            end
+        end
         BITS_STICKY: begin
           x = link_random.chance(900) ? link_x1 : !link_x1;
           y = link_random.chance(900) ? link_y1 : !link_y1;
@@ -1391,8 +1408,14 @@
         fail($sformatf("STATUS read returned %s", resp_name(ops[id].resp)));
         return;
       end
-      if ((value & 'h0000ffe0) != 0)
+      if ((value & 'h0000fce0) != 0)
         fail($sformatf("STATUS reserved bits set: %08h", value));
+      if (((value >> ST_OVERFLOW_SHIFT) & ~overflow_possible & 3) != 0)
+        fail($sformatf("STATUS overflow flags %0d, yet no counter of those sets was near full scale",
+                       (value >> ST_OVERFLOW_SHIFT) & 3));
+      if ((overflow_known & ~(value >> ST_OVERFLOW_SHIFT) & 3) != 0)
+        fail($sformatf("STATUS overflow flags %0d lost a flag that is set (%0d)", (value >> ST_OVERFLOW_SHIFT) & 3,
+                       overflow_known));
       if ((value & ST_DRAINING) && !(value & ST_RUNNING))
         fail($sformatf("STATUS shows DRAINING without RUNNING: %08h", value));
       if (run_status_known && run_status_edge < ops[id].issue_edge - 4
@@ -1477,6 +1500,8 @@
         mask = strobe_mask(strobe);
         hist_shadow[set][index] = (hist_shadow[set][index] & ~mask) | (value & mask);
         touched[set][index] = 1;
+        if (hist_shadow[set][index] >= 32'hffff0000)
+          overflow_possible |= 1 << set;
       end
     endtask
 
@@ -1486,6 +1511,8 @@
       int unsigned values [1024];
       int unsigned expected [1024];
       int unsigned total;
+      int unsigned gained;
+      int index;
       int last;
       int found;
       int resp;
@@ -1516,24 +1543,29 @@
         end
       end
 
-      if (total % INCREMENTS != 0) begin
-        fail($sformatf("set %0d gained %0d counts, not a whole number of windows", set, total));
-        found = next_window + total / INCREMENTS;
-      end else begin
-        found = next_window + total / INCREMENTS;
+      // whole windows, counted as the counters saturate, until their gain is the one read
+      found = next_window;
+      gained = 0;
+      reconciled_overflow = 0;
+      while (gained < total && found < last) begin
+        for (int i = 0; i < INCREMENTS; i++) begin
+          index = model.increments[INCREMENTS * found + i];
+          reconciled_overflow |= expected[index] == FULL_SCALE;
+          gained += counted(expected[index]) - expected[index];
+          expected[index] = counted(expected[index]);
+        end
+        found++;
       end
-      if (found > last) begin
-        fail($sformatf("set %0d gained %0d counts, more than windows %0d to %0d hold", set, total, next_window,
+      if (gained != total)
+        fail($sformatf("set %0d gained %0d counts, not whole windows of %0d to %0d", set, total, next_window,
                        last - 1));
-        found = last;
-      end
       if (expect_all && found != last)
         fail($sformatf("set %0d holds windows %0d to %0d, expected up to %0d", set, next_window, found - 1,
                        last - 1));
-
-      for (int w = next_window; w < found; w++)
-        for (int i = 0; i < INCREMENTS; i++)
-          expected[model.increments[INCREMENTS * w + i]] += 1;
+      if (reconciled_overflow) begin
+        overflow_known |= 1 << set;
+        overflow_possible |= 1 << set;
+      end
       mismatches = 0;
       for (int i = 0; i < 1024; i++)
         if (chosen[i] && values[i] != expected[i]) begin
@@ -1578,14 +1610,20 @@
         chosen[i] = full || touched[set][i];
         expected[i] = hist_shadow[set][i];
       end
+      reconciled_overflow = 0;
       for (int w = 0; w < model.windows; w++)
         if ((auto_first_set ^ ((w / auto_interval) & 1)) == set) begin
           windows_in_set++;
           for (int i = 0; i < INCREMENTS; i++) begin
             chosen[model.increments[INCREMENTS * w + i]] = 1;
-            expected[model.increments[INCREMENTS * w + i]] += 1;
+            reconciled_overflow |= expected[model.increments[INCREMENTS * w + i]] == FULL_SCALE;
+            expected[model.increments[INCREMENTS * w + i]] = counted(expected[model.increments[INCREMENTS * w + i]]);
           end
         end
+      if (reconciled_overflow) begin
+        overflow_known |= 1 << set;
+        overflow_possible |= 1 << set;
+      end
       for (int i = 0; i < extra; i++)
         chosen[stimulus.below(1024)] = 1;
       mismatches = 0;
@@ -1632,6 +1670,8 @@
     // what a reset leaves: set 0 fills, and the counters are unknown until cleared
     function void forget_state();
       swap_outstanding = 0;
+      overflow_known = 0;
+      overflow_possible = 0;
       clear_outstanding = 0;
       fill_set = 0;
       fill_set_known = 1;
@@ -1655,6 +1695,8 @@
       end
       clear_outstanding = 1;
       clear_act_edge = ops[id].accept_edge + (command_latency >= 0 ? command_latency : 0);
+      overflow_known &= ~(1 << !fill_set);
+      overflow_possible &= ~(1 << !fill_set);
       start = cycle;
       value = ST_CLEAR_BUSY;
       while (value & ST_CLEAR_BUSY) begin
@@ -2768,6 +2810,276 @@
       settle_sets(0, 32);
     endtask
 
+    // overflow flags
+
+    task automatic check_overflow(int expected, string what);
+      int value;
+      read_status(value);
+      if (((value >> ST_OVERFLOW_SHIFT) & 3) != expected)
+        fail($sformatf("%s: STATUS overflow flags %0d, expected %0d", what, (value >> ST_OVERFLOW_SHIFT) & 3,
+                       expected));
+    endtask
+
+    task automatic clear_overflow(int flags);
+      overflow_known &= ~flags;
+      write_expect(ADDR_STATUS, flags << ST_OVERFLOW_SHIFT, 2, RESP_OKAY, "overflow flag clear");
+    endtask
+
+    function void mark(int sample, int bits);
+      marked_samples.push_back(sample);
+      marked_bits.push_back(bits);
+    endfunction
+
+    task automatic overflow_run(int windows);
+      link_enable = 1;
+      start_run();
+      wait_windows(windows);
+      stop_run();
+      finish_run();
+      settle_sets(0, 0);
+    endtask
+
+    // With level targets every llr is 0, so each decoded step counts bin 64 of its written bits: track 0 in
+    // group x, half y, and track 1 in group 2 + y, half x.
+    task automatic test_overflow();
+      int resp;
+      int value;
+      int filling;
+      int other;
+      int hot;
+      int twice;
+      int once;
+      int idle;
+      int start;
+
+      bring_up(0);
+      check_overflow(0, "after bring-up");
+      flat_targets();
+      configure(stimulus.range(-5, 5), stimulus.range(-5, 5), 0, 0, 0);
+      link_data_mode = DATA_UNIFORM;
+      link_valid_permille = 1000;
+      link_gap_permille = 0;
+      hot = counter_index(1, 64, 1);
+      twice = counter_index(3, 64, 1);
+      once = counter_index(1, 64, 0);
+      idle = counter_index(3, 64, 0);
+
+      // samples 9 and 8 are the last two decoded steps of window 0, counted in consecutive cycles
+      link_bits_mode = BITS_MARKED;
+      plain_bits = 0;
+      marked_samples.delete();
+      marked_bits.delete();
+      mark(8, 3);
+      mark(9, 3);
+      mark(10, 1);
+
+      // full scale reached by one hit or by two in consecutive cycles sets no flag, nor does a preload
+      preload(!fill_set, hot, 5, 15, RESP_OKAY, resp);
+      preload(!fill_set, twice, FULL_SCALE - 2, 15, RESP_OKAY, resp);
+      preload(!fill_set, once, FULL_SCALE - 1, 15, RESP_OKAY, resp);
+      preload(!fill_set, idle, FULL_SCALE, 15, RESP_OKAY, resp);
+      check_overflow(0, "after preloads at and near full scale");
+      swap_idle();
+      overflow_run(2);
+      check_overflow(0, "after counters reached full scale");
+
+      // full scale minus one hit in two consecutive cycles: the forwarded hit finds full scale
+      filling = !fill_set;
+      preload(filling, hot, FULL_SCALE - 1, 15, RESP_OKAY, resp);
+      preload(filling, twice, 0, 15, RESP_OKAY, resp);
+      preload(filling, once, 0, 15, RESP_OKAY, resp);
+      swap_idle();
+      overflow_run(2);
+      check_overflow(1 << filling, "after a counter at full scale minus one was hit in two consecutive cycles");
+
+      // hits at full scale in every decoded cycle of one set, while firmware preloads and clears the other
+      swap_idle();
+      preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      other = !fill_set;
+      link_bits_mode = BITS_ONES;
+      link_enable = 1;
+      start_run();
+      start = cycle;
+      value = 0;
+      while (((value >> ST_OVERFLOW_SHIFT) & (1 << fill_set)) == 0 && cycle - start < 1000)
+        read_status(value);
+      overflow_known |= 1 << fill_set;
+      check_overflow(3, "with both sets overflowed");
+      preload(other, idle, FULL_SCALE, 15, RESP_OKAY, resp);
+      preload(other, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      check_overflow(3, "after preloads of the idle set at full scale");
+      clear_access_set();
+      check_overflow(1 << fill_set, "after a clear of the idle set");
+      preload(other, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      clear_overflow(1 << other);
+      check_overflow(1 << fill_set, "after a preload and a flag clear of the idle set");
+
+      // the overflowing set's flag comes back after a write of one to clear it
+      clear_overflow(1 << fill_set);
+      start = cycle;
+      value = 0;
+      while (((value >> ST_OVERFLOW_SHIFT) & (1 << fill_set)) == 0 && cycle - start < 200)
+        read_status(value);
+      if (((value >> ST_OVERFLOW_SHIFT) & (1 << fill_set)) == 0)
+        fail("the flag of a set that overflows in every decoded step stayed clear");
+      overflow_known |= 1 << fill_set;
+      filling = fill_set;
+      stop_run();
+      finish_run();
+      settle_sets(0, 0);
+      check_overflow(1 << filling, "after the run that overflowed");
+
+      // each window's last decoded step hits a counter at full scale after the swap to the other set
+      clear_overflow(3);
+      check_overflow(0, "after both flags were cleared");
+      clear_access_set();
+      swap_idle();
+      clear_access_set();
+      filling = fill_set;
+      preload(!filling, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      reg_write(ADDR_SWAP_INTERVAL, 1);
+      marked_samples.delete();
+      marked_bits.delete();
+      for (int window = 0; window < 40; window++)
+        mark(48 * window + 8, 3);
+      link_bits_mode = BITS_MARKED;
+      overflow_run(7);
+      reg_write(ADDR_SWAP_INTERVAL, 0);
+      check_overflow(1 << !filling, "after the last decoded steps of the windows of one set");
+
+      // both flags, then a reset
+      if (fill_set == filling)
+        swap_idle();
+      preload(filling, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      link_bits_mode = BITS_ONES;
+      overflow_run(3);
+      check_overflow(3, "before the reset");
+      apply_reset(8);
+      after_reset_checks();
+      check_overflow(0, "after the reset");
+    endtask
+
+    // a STATUS access that acts in the core cycle ending on edge act_edge
+    task automatic status_at(bit write, int data, int act_edge, output int id);
+      if (!is_axi_edge(act_edge) || cycle >= act_edge - write_to_act - 1) begin
+        fail($sformatf("bench: a STATUS access cannot be planned to act at edge %0d from edge %0d", act_edge, cycle));
+        id = write ? issue_write(ADDR_STATUS, data, 2) : issue_read(ADDR_STATUS);
+        wait_op(id);
+        return;
+      end
+      while (cycle < act_edge - write_to_act - 1)
+        @(tick_done);
+      id = write ? issue_write(ADDR_STATUS, data, 2) : issue_read(ADDR_STATUS);
+      wait_op(id);
+      if (ops[id].resp != RESP_OKAY)
+        fail($sformatf("STATUS access returned %s", resp_name(ops[id].resp)));
+      if (ops[id].accept_edge + command_latency != act_edge || (!write && ops[id].response_edge - 2 != act_edge))
+        fail($sformatf("bench: STATUS access planned for edge %0d acted at edge %0d", act_edge,
+                       ops[id].accept_edge + command_latency));
+    endtask
+
+    // One hit at full scale in the filling set, at the last decoded step of window 0. Kind 0 polls STATUS
+    // and returns the offset from the start of period 2 of the first read that shows the flag, kind 1 reads
+    // STATUS at that offset and kind 2 writes one to clear there; both return the flag.
+    task automatic overflow_trial(int kind, int offset, bit shifted, output int result, output int base);
+      int id;
+      int value;
+      int set;
+      set = fill_set;
+      clear_overflow(1 << set);
+      link_enable = 1;
+      start_run();
+      // one dry cycle in period 0 moves every later period start by one edge
+      if (shifted)
+        link_gap_left = 1;
+      while (pm_period < 2)
+        @(tick_done);
+      base = pm_start;
+      if (kind == 0) begin
+        while (cycle < base + 20)
+          @(tick_done);
+        result = -1;
+        while (result < 0 && cycle < base + 200) begin
+          id = issue_read(ADDR_STATUS);
+          wait_op(id);
+          if ((ops[id].read_data >> (ST_OVERFLOW_SHIFT + set)) & 1)
+            result = ops[id].response_edge - 2 - base;
+        end
+        if (result < 0)
+          fail("overflow trial: the flag was not seen within 200 cycles of the backward pass");
+      end else begin
+        status_at(kind == 2, 1 << (ST_OVERFLOW_SHIFT + set), base + offset, id);
+        if (kind == 1)
+          result = (ops[id].read_data >> (ST_OVERFLOW_SHIFT + set)) & 1;
+      end
+      stop_run();
+      finish_run();
+      if (kind == 2) begin
+        read_status(value);
+        result = (value >> (ST_OVERFLOW_SHIFT + set)) & 1;
+      end
+    endtask
+
+    // A read in the cycle that sets a flag returns it clear, and a write of one to clear in that cycle leaves it
+    // set, so at every edge the flag after a clear there is the complement of what a read there returns.
+    task automatic test_overflow_race();
+      int resp;
+      int first;
+      int low;
+      int high;
+      int read_flag;
+      int clear_flag;
+      int event_offset;
+      int lag_permille;
+      int base;
+      int unused;
+
+      bring_up(0);
+      flat_targets();
+      configure(stimulus.range(-5, 5), stimulus.range(-5, 5), 0, 0, 0);
+      link_data_mode = DATA_UNIFORM;
+      link_valid_permille = 1000;
+      link_gap_permille = 0;
+      link_bits_mode = BITS_MARKED;
+      plain_bits = 0;
+      marked_samples.delete();
+      marked_bits.delete();
+      mark(8, 3);
+      preload(!fill_set, counter_index(1, 64, 1), FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      lag_permille = wvalid_lag_permille;
+      wvalid_lag_permille = 0;
+      bready_permille = 1000;
+      rready_permille = 1000;
+
+      overflow_trial(0, 0, 0, first, base);
+      measure_write_to_act();
+      note($sformatf("overflow flag first read at offset %0d from the start of period 2", first));
+      low = first - 8;
+      high = first + 2;
+      event_offset = -1;
+      for (int offset = low; offset <= high; offset++) begin
+        // the period start moves by one edge where the offset is not an axi_clk edge
+        overflow_trial(1, offset, !is_axi_edge(base + offset), read_flag, unused);
+        overflow_trial(2, offset, !is_axi_edge(base + offset), clear_flag, unused);
+        if (clear_flag == read_flag)
+          fail($sformatf("at offset %0d a read returned flag %0d and a clear left flag %0d", offset, read_flag,
+                         clear_flag));
+        if (read_flag && event_offset < 0)
+          event_offset = offset - 1;
+        if (!read_flag && event_offset >= 0)
+          fail($sformatf("the flag read clear at offset %0d after it read set at %0d", offset, event_offset + 1));
+      end
+      if (event_offset < low)
+        fail($sformatf("the overflow fell outside offsets %0d to %0d", low, high));
+      else
+        note($sformatf("overflow in the cycle ending at offset %0d: a read there returned 0, a clear there left 1",
+                       event_offset));
+      wvalid_lag_permille = lag_permille;
+    endtask
+
     // swaps at and after a stop
     task automatic test_drain_swap();
       int value;
@@ -4000,8 +4312,15 @@
         "extremes": test_extremes();
         "config_lock": test_config_lock();
         "registers": test_registers();
-        "preload": test_preload();
+        "preload": begin
+          test_preload();
+          apply_reset(8);
+          test_overflow();
+          test_overflow_race();
+        end
         "drain_swap": test_drain_swap();
+        "overflow": test_overflow();
+        "overflow_race": test_overflow_race();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
