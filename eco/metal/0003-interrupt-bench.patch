Model and testbench: the overflow interrupt, INT_STATUS and INT_ENABLE bit 2, run with the preload and reset tests

--- a/tb/amap_ref_model.sv
+++ b/tb/amap_ref_model.sv
@@ -12,6 +12,22 @@
     return value == FULL_SCALE ? value : value + 1;
   endfunction
 
+  // {INT_STATUS.OVERFLOW, STATUS.OVERFLOW1, STATUS.OVERFLOW0} at the end of one core cycle. An event
+  // sets the interrupt bit if it finds its flag clear or meets a clear of it, and wins over a clear
+  // of the bit
+  function automatic bit [2:0] overflow_next(bit [2:0] state, bit [1:0] events, bit [1:0] flag_clears,
+                                             bit pending_clear);
+    bit [1:0] flags;
+    bit pending;
+    flags = state[1:0];
+    pending = state[2] && !pending_clear;
+    for (int set = 0; set < 2; set++)
+      if (events[set] && (!flags[set] || flag_clears[set]))
+        pending = 1;
+    flags = events | (flags & ~flag_clears);
+    return {pending, flags};
+  endfunction
+
   function automatic int sign_extend(int value, int width);
     int masked;
     masked = value & ((1 << width) - 1);
--- a/tb/amap_tb_pkg.sv
+++ b/tb/amap_tb_pkg.sv
@@ -48,6 +48,8 @@
 
   localparam int INT_SWAP_DONE = 1;
   localparam int INT_DRAIN_DONE = 2;
+  localparam int INT_OVERFLOW = 4;
+  localparam int INT_BITS = 7;
 
   localparam int RESP_OKAY = 0;
   localparam int RESP_SLVERR = 2;
@@ -91,7 +93,7 @@
     if (addr >= ADDR_TARGET0 && addr < ADDR_TARGET1 + 64)
       return 'h7f;
     case (addr)
-      ADDR_INT_ENABLE: return 3;
+      ADDR_INT_ENABLE: return INT_BITS;
       ADDR_OFFSET0: return 'h3f;
       ADDR_OFFSET1: return 'h3f;
       ADDR_SCALE: return 'hf;
@@ -396,6 +398,10 @@
     int status_maybe_set;
     int event_possible;
     int irq_settle;
+    int pending_clear_edge;
+    int flag_clear_edge [2];
+    int irq_rises;
+    int irq_rise_edge;
 
     // register and histogram knowledge
     int reg_shadow [64];
@@ -662,6 +668,9 @@
       status_known_set = 0;
       status_maybe_set = 0;
       event_possible = 0;
+      pending_clear_edge = cycle;
+      flag_clear_edge[0] = cycle;
+      flag_clear_edge[1] = cycle;
       run_status_value = 0;
       run_status_known = 1;
       run_status_edge = cycle;
@@ -945,20 +954,48 @@
       end
 
       if (addr == ADDR_INT_ENABLE) begin
-        irq_enable = ((irq_enable & ~mask) | (data & mask)) & 3;
+        irq_enable = ((irq_enable & ~mask) | (data & mask)) & INT_BITS;
         irq_settle = 3;
       end
       if (addr == ADDR_INT_STATUS) begin
         status_known_set &= ~(data & mask);
-        status_maybe_set = (status_maybe_set & ~(data & mask)) | event_possible;
+        status_maybe_set = (status_maybe_set & ~(data & mask)) | events_possible();
+        if (data & mask & INT_OVERFLOW)
+          pending_clear_edge = cycle;
         irq_settle = 3;
       end
+      if (addr == ADDR_STATUS && ops[id].strobe[1])
+        for (int set = 0; set < 2; set++)
+          if (data[ST_OVERFLOW_SHIFT + set])
+            flag_clear_edge[set] = cycle;
+    endfunction
+
+    // an overflow event can come while a run counts into a set that may hold a counter at full scale
+    function int events_possible();
+      if (overflow_possible != 0 && pm_state != PM_IDLE)
+        return event_possible | INT_OVERFLOW;
+      return event_possible;
+    endfunction
+
+    // a flag read set after it was seen clear, or cleared, rose by an event that also set
+    // INT_STATUS.OVERFLOW, unless firmware cleared that bit since
+    function void note_overflow_flags(int flags, int accept_edge);
+      for (int set = 0; set < 2; set++) begin
+        if (!flags[set]) begin
+          if (accept_edge > flag_clear_edge[set])
+            flag_clear_edge[set] = accept_edge;
+        end else if (flag_clear_edge[set] >= pending_clear_edge && accept_edge > flag_clear_edge[set]) begin
+          status_known_set |= INT_OVERFLOW;
+          if (irq_settle < 2)
+            irq_settle = 2;
+        end
+      end
     endfunction
 
     function void check_irq();
       if (!edge_is_axi || !judging || reset_quiet())
         return;
-      status_maybe_set |= event_possible;
+      status_maybe_set |= events_possible();
       if (irq_settle > 0) begin
         irq_settle--;
         return;
@@ -1263,6 +1300,10 @@
       if (judging)
         check_outputs();
       check_irq();
+      if (judging && obs_irq && !prev_irq) begin
+        irq_rises++;
+        irq_rise_edge = cycle;
+      end
       link_transfer();
       period_update();
       drive_reset();
@@ -1416,6 +1457,7 @@
       if ((overflow_known & ~(value >> ST_OVERFLOW_SHIFT) & 3) != 0)
         fail($sformatf("STATUS overflow flags %0d lost a flag that is set (%0d)", (value >> ST_OVERFLOW_SHIFT) & 3,
                        overflow_known));
+      note_overflow_flags(value >> ST_OVERFLOW_SHIFT, ops[id].accept_edge);
       if ((value & ST_DRAINING) && !(value & ST_RUNNING))
         fail($sformatf("STATUS shows DRAINING without RUNNING: %08h", value));
       if (run_status_known && run_status_edge < ops[id].issue_edge - 4
@@ -1448,13 +1490,13 @@
       axi_read(ADDR_INT_STATUS, value, resp);
       if (resp != RESP_OKAY)
         fail($sformatf("INT_STATUS read returned %s", resp_name(resp)));
-      if ((value & ~3) != 0)
+      if ((value & ~INT_BITS) != 0)
         fail($sformatf("INT_STATUS reserved bits set: %08h", value));
-      if ((value & ~status_maybe_set & 3) != 0)
+      if ((value & ~status_maybe_set & INT_BITS) != 0)
         fail($sformatf("INT_STATUS %0h has an event bit set that no event explains", value));
       if ((status_known_set & ~value) != 0)
         fail($sformatf("INT_STATUS %0h lost a sticky bit (known %0h)", value, status_known_set));
-      status_known_set |= value & 3;
+      status_known_set |= value & INT_BITS;
       if (irq_settle < 2)
         irq_settle = 2;
     endtask
@@ -1667,11 +1709,11 @@
       apply_reset(length);
     endtask
 
-    // what a reset leaves: set 0 fills, and the counters are unknown until cleared
+    // what a reset leaves: set 0 fills, and the counters are unknown until cleared. They keep their
+    // values, so a counter near full scale stays a possible overflow
     function void forget_state();
       swap_outstanding = 0;
       overflow_known = 0;
-      overflow_possible = 0;
       clear_outstanding = 0;
       fill_set = 0;
       fill_set_known = 1;
@@ -1683,12 +1725,22 @@
         end
     endfunction
 
-    task automatic clear_access_set();
+    task automatic clear_access_set(int act_edge = -1);
       int id;
+      if (act_edge < 0) begin
+        id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
+        wait_op(id);
+      end else begin
+        command_at(CMD_CLEAR, act_edge, "CLEAR", id);
+      end
+      finish_clear(id);
+    endtask
+
+    // bookkeeping of an accepted CLEAR, until CLEAR_BUSY falls. The response check stays ahead of the
+    // first assignment, because Verilator 5.046 drops that assignment as dead when it opens the task
+    task automatic finish_clear(int id);
       int value;
       int start;
-      id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
-      wait_op(id);
       if (ops[id].resp != RESP_OKAY) begin
         fail($sformatf("CLEAR returned %s", resp_name(ops[id].resp)));
         return;
@@ -1697,6 +1749,8 @@
       clear_act_edge = ops[id].accept_edge + (command_latency >= 0 ? command_latency : 0);
       overflow_known &= ~(1 << !fill_set);
       overflow_possible &= ~(1 << !fill_set);
+      if (fill_set_known && !swap_outstanding)
+        flag_clear_edge[!fill_set] = ops[id].accept_edge;
       start = cycle;
       value = ST_CLEAR_BUSY;
       while (value & ST_CLEAR_BUSY) begin
@@ -2447,6 +2501,30 @@
         fail("irq high after INT_STATUS was cleared");
       read_int_status(value);
 
+      // ones written set no OVERFLOW bit, the strobes apply, and a 1 through lane 0 clears it
+      write_expect(ADDR_INT_STATUS, -1, 15, RESP_OKAY, "INT_STATUS ones");
+      read_int_status(value);
+      if (value != 0)
+        fail($sformatf("a write of ones set INT_STATUS bits %0h", value));
+      raise_overflow();
+      reg_write(ADDR_INT_ENABLE, INT_OVERFLOW);
+      check_pending(1, "after an overflow");
+      expect_irq(1, "with OVERFLOW set and enabled");
+      reg_write(ADDR_INT_ENABLE, INT_SWAP_DONE | INT_DRAIN_DONE);
+      expect_irq(0, "with OVERFLOW set and only bits 0 and 1 enabled");
+      reg_write(ADDR_INT_ENABLE, INT_BITS);
+      write_expect(ADDR_INT_STATUS, INT_OVERFLOW, 14, RESP_OKAY, "INT_STATUS clear without lane 0");
+      write_expect(ADDR_INT_STATUS, 'hffffff00 | INT_SWAP_DONE | INT_DRAIN_DONE, 15, RESP_OKAY,
+                   "INT_STATUS clear of the other bits");
+      check_pending(1, "after writes that do not clear OVERFLOW");
+      expect_irq(1, "with OVERFLOW set and enabled");
+      write_expect(ADDR_INT_STATUS, INT_OVERFLOW, 1, RESP_OKAY, "INT_STATUS.OVERFLOW clear");
+      check_pending(0, "after a write of 1 to OVERFLOW");
+      expect_irq(0, "after a write of 1 to OVERFLOW");
+      clear_overflow(3);
+      clear_access_set();
+      reg_write(ADDR_INT_ENABLE, 0);
+
       // a run: RUN refused while running, CLEAR refused while a swap is pending, window count
       pr_targets(4, 4);
       configure(0, 0, 1, 1, 0);
@@ -2961,6 +3039,22 @@
       check_overflow(0, "after the reset");
     endtask
 
+    // one overflow event, from a step with both written bits 1 against a counter group held at full scale
+    // in every bin, whatever the configuration
+    task automatic raise_overflow();
+      int resp;
+      for (int bin = 0; bin < 128; bin++)
+        preload(!fill_set, counter_index(1, bin, 1), FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      link_data_mode = DATA_UNIFORM;
+      link_bits_mode = BITS_MARKED;
+      plain_bits = 0;
+      mark_windows(1, 1);
+      link_valid_permille = 1000;
+      link_gap_permille = 0;
+      overflow_run(2);
+    endtask
+
     // a STATUS access that acts in the core cycle ending on edge act_edge
     task automatic status_at(bit write, int data, int act_edge, output int id);
       if (!is_axi_edge(act_edge) || cycle >= act_edge - write_to_act - 1) begin
@@ -3080,6 +3174,558 @@
       wvalid_lag_permille = lag_permille;
     endtask
 
+    // overflow interrupt
+
+    // {INT_STATUS.OVERFLOW, flags} from the reference model, for one or two events of one set (-1 for
+    // none) and one clear of its flag and of the bit, with all three clear before first_edge
+    function bit [2:0] overflow_expected(int set, int first_event, int second_event, int flag_clear,
+                                         int pending_clear, int first_edge, int last_edge);
+      bit [2:0] state;
+      bit [1:0] events;
+      bit [1:0] clears;
+      state = 0;
+      for (int edge_number = first_edge; edge_number <= last_edge; edge_number++) begin
+        events = 0;
+        clears = 0;
+        if (first_event == edge_number || second_event == edge_number)
+          events[set] = 1;
+        if (flag_clear == edge_number)
+          clears[set] = 1;
+        state = overflow_next(state, events, clears, pending_clear == edge_number);
+      end
+      return state;
+    endfunction
+
+    task automatic check_pending(bit expected, string what);
+      int value;
+      read_int_status(value);
+      if (((value & INT_OVERFLOW) != 0) != expected)
+        fail($sformatf("%s: INT_STATUS.OVERFLOW %0d, expected %0d", what, (value & INT_OVERFLOW) != 0, expected));
+    endtask
+
+    task automatic expect_irq(bit level, string what);
+      wait_cycles(6);
+      if (obs_irq != level)
+        fail($sformatf("%s: irq %0d, expected %0d (INT_ENABLE %0h)", what, obs_irq, level, irq_enable));
+    endtask
+
+    // a register write that acts in the core cycle ending on edge act_edge
+    task automatic write_at(int addr, int data, int strobe, int act_edge, string what, output int id);
+      if (!is_axi_edge(act_edge) || cycle >= act_edge - write_to_act - 1)
+        fail($sformatf("bench: %s cannot be planned to act at edge %0d from edge %0d", what, act_edge, cycle));
+      else
+        wait_until(act_edge - write_to_act - 1);
+      id = issue_write(addr, data, strobe);
+      wait_op(id);
+      if (ops[id].resp != RESP_OKAY)
+        fail($sformatf("%s returned %s", what, resp_name(ops[id].resp)));
+      if (ops[id].accept_edge + command_latency != act_edge)
+        fail($sformatf("bench: %s planned for edge %0d acted at edge %0d", what, act_edge,
+                       ops[id].accept_edge + command_latency));
+    endtask
+
+    // the last decoded step of every step-th window from window 0
+    function void mark_windows(int step, int count);
+      marked_samples.delete();
+      marked_bits.delete();
+      for (int i = 0; i < count; i++)
+        mark(48 * step * i + 8, 3);
+    endfunction
+
+    // A run whose window 0 hits the counter at full scale at its last decoded step, and window 2 too if twice.
+    // With twice, INT_STATUS.OVERFLOW is read set and cleared between the two. A write acts offset edges
+    // after the start of the period that decodes the last of them, and state returns
+    // {INT_STATUS.OVERFLOW, flags} after the run.
+    task automatic interrupt_trial(bit twice, int addr, int data, int strobe, int offset, output bit [2:0] state,
+                                   output int base, output int write_edge, output int pending_clear);
+      int id;
+      int value;
+      int period;
+      int first_base;
+      period = twice ? 4 : 2;
+      mark_windows(2, twice ? 2 : 1);
+      clear_overflow(3);
+      clear_int_status(INT_OVERFLOW);
+      pending_clear = -1;
+      link_enable = 1;
+      start_run();
+      // one dry cycle in period 0 moves every later period start by one edge
+      if (!is_axi_edge(pm_start + 64 * period + offset))
+        link_gap_left = 1;
+      while (pm_period < 2)
+        @(tick_done);
+      first_base = pm_start;
+      if (twice) begin
+        wait_until(first_base + event_first + 2);
+        check_pending(1, "first overflow of a run");
+        clear_int_status(INT_OVERFLOW);
+        pending_clear = ops[ops.size() - 1].accept_edge + command_latency;
+        check_pending(0, "after INT_STATUS.OVERFLOW was cleared");
+      end
+      while (pm_period < period)
+        @(tick_done);
+      base = pm_start;
+      if (base != first_base + 64 * (period - 2))
+        fail($sformatf("bench: period %0d started at edge %0d, period 2 at %0d", period, base, first_base));
+      write_at(addr, data, strobe, base + offset, "overflow trial write", id);
+      write_edge = ops[id].accept_edge + command_latency;
+      stop_run();
+      finish_run();
+      read_status(value);
+      state = 3'((value >> ST_OVERFLOW_SHIFT) & 3);
+      read_int_status(value);
+      state[2] = (value & INT_OVERFLOW) != 0;
+    endtask
+
+    int event_first;
+
+    // axi_clk edges from edge first_edge to edge last_edge, both included
+    function int axi_edges_in(int first_edge, int last_edge);
+      int count;
+      count = 0;
+      for (int edge_number = first_edge; edge_number <= last_edge; edge_number++)
+        count += is_axi_edge(edge_number);
+      return count;
+    endfunction
+
+    function string relation(int write_edge, int event_edge);
+      if (write_edge == event_edge)
+        return "in the cycle of the event";
+      if (write_edge == event_edge + 1)
+        return "1 cycle after the event";
+      if (write_edge == event_edge - 1)
+        return "1 cycle before the event";
+      return $sformatf("%0d cycles %s the event", write_edge > event_edge ? write_edge - event_edge
+                                                                           : event_edge - write_edge,
+                       write_edge > event_edge ? "after" : "before");
+    endfunction
+
+    // Single overflow events at the last decoded step of marked windows, with level targets so that every
+    // llr is 0 and the marked step counts group 1, bin 64, half 1 at full scale. A write to STATUS or
+    // INT_STATUS acts only in a core cycle that ends on an axi_clk edge, so an event on the other core edge
+    // is met by a write one cycle before or after it. The sweeps move the period start by one edge to place
+    // the write in every cycle around the event.
+    task automatic test_overflow_interrupt();
+      int resp;
+      int first;
+      int base;
+      int event_offset;
+      int low;
+      int high;
+      int lag_permille;
+      int hot;
+      int set;
+      int rises;
+      int rise_edges [2];
+      int write_edge;
+      int pending_clear;
+      bit [2:0] state;
+      bit [2:0] expected;
+      bit [2:0] states [$];
+      int bases [$];
+      int write_edges [$];
+      int pending_clears [$];
+
+      bring_up(0);
+      flat_targets();
+      configure(stimulus.range(-5, 5), stimulus.range(-5, 5), 0, 0, 0);
+      link_data_mode = DATA_UNIFORM;
+      link_valid_permille = 1000;
+      link_gap_permille = 0;
+      link_bits_mode = BITS_MARKED;
+      plain_bits = 0;
+      hot = counter_index(1, 64, 1);
+      preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      set = fill_set;
+      reg_write(ADDR_INT_ENABLE, INT_OVERFLOW);
+      lag_permille = wvalid_lag_permille;
+      wvalid_lag_permille = 0;
+      bready_permille = 1000;
+      rready_permille = 1000;
+
+      // event time from the first read that shows the flag
+      mark_windows(1, 1);
+      overflow_trial(0, 0, 0, first, base);
+      measure_write_to_act();
+      check_pending(1, "after the first overflow of a run");
+      expect_irq(1, "after the first overflow of a run");
+      clear_int_status(INT_OVERFLOW);
+      expect_irq(0, "after INT_STATUS.OVERFLOW was cleared");
+      event_first = first;
+      low = first - 8;
+      high = first + 2;
+
+      // a flag clear around a second event, after the first one's interrupt was cleared
+      for (int offset = low; offset <= high; offset++) begin
+        interrupt_trial(1, ADDR_STATUS, 1 << (ST_OVERFLOW_SHIFT + set), 2, offset, state, base, write_edge,
+                        pending_clear);
+        states.push_back(state);
+        bases.push_back(base);
+        write_edges.push_back(write_edge);
+        pending_clears.push_back(pending_clear);
+      end
+      event_offset = low - 1;
+      foreach (states[i])
+        if (states[i][set])
+          event_offset = low + i;
+      if (event_offset <= low || event_offset >= high) begin
+        fail($sformatf("the overflow fell outside offsets %0d to %0d of its period", low + 1, high - 1));
+        event_offset = first - 1;
+      end
+      note($sformatf("overflow %0d cycles after the start of its period, first read set at %0d", event_offset, first));
+      foreach (states[i]) begin
+        if (low + i >= event_offset - 1 && low + i <= event_offset + 1)
+          note($sformatf("flag clear %s, %s an axi_clk edge: flag %0d, INT_STATUS.OVERFLOW %0d",
+                         relation(write_edges[i], bases[i] + event_offset),
+                         parity_name(is_axi_edge(bases[i] + event_offset)), states[i][set], states[i][2]));
+        expected = overflow_expected(set, bases[i] - 128 + event_offset, bases[i] + event_offset, write_edges[i],
+                                     pending_clears[i], bases[i] - 130, bases[i] + high + 4);
+        if (states[i] != expected)
+          fail($sformatf("flag clear %s (%s an axi_clk edge): flag %0d and INT_STATUS.OVERFLOW %0d, expected %0d and %0d",
+                         relation(write_edges[i], bases[i] + event_offset),
+                         parity_name(is_axi_edge(bases[i] + event_offset)), states[i][set], states[i][2],
+                         expected[set], expected[2]));
+      end
+
+      // a clear of the interrupt bit around the event that sets it
+      for (int offset = event_offset - 1; offset <= event_offset + 1; offset++) begin
+        interrupt_trial(0, ADDR_INT_STATUS, INT_OVERFLOW, 1, offset, state, base, write_edge, pending_clear);
+        expected = overflow_expected(set, base + event_offset, -1, -1, write_edge, base - 2, base + offset + 4);
+        note($sformatf("INT_STATUS.OVERFLOW clear %s, %s an axi_clk edge: flag %0d, INT_STATUS.OVERFLOW %0d",
+                       relation(write_edge, base + event_offset), parity_name(is_axi_edge(base + event_offset)),
+                       state[set], state[2]));
+        if (state != expected)
+          fail($sformatf("INT_STATUS.OVERFLOW clear %s (%s an axi_clk edge): flag %0d and bit %0d, expected %0d and %0d",
+                         relation(write_edge, base + event_offset), parity_name(is_axi_edge(base + event_offset)),
+                         state[set], state[2], expected[set], expected[2]));
+      end
+      clear_int_status(INT_OVERFLOW);
+
+      // events in consecutive cycles, on both core edges between two axi_clk edges, set the bit once
+      rise_edges[0] = 0;
+      rise_edges[1] = 0;
+      for (int shifted = 0; shifted < 2; shifted++) begin
+        marked_samples.delete();
+        marked_bits.delete();
+        mark(8, 3);
+        mark(9, 3);
+        clear_overflow(3);
+        expect_irq(0, "before a pair of overflow events");
+        link_enable = 1;
+        start_run();
+        if (shifted)
+          link_gap_left = 1;
+        while (pm_period < 2)
+          @(tick_done);
+        base = pm_start;
+        rises = irq_rises;
+        wait_until(base + event_offset + 12);
+        if (irq_rises != rises + 1)
+          fail($sformatf("irq rose %0d times for overflow events in consecutive cycles", irq_rises - rises));
+        else
+          rise_edges[is_axi_edge(base + event_offset - 1)] = axi_edges_in(base + event_offset - 1, irq_rise_edge);
+        check_pending(1, "after overflow events in consecutive cycles");
+        clear_int_status(INT_OVERFLOW);
+        check_pending(0, "after INT_STATUS.OVERFLOW was cleared");
+        rises = irq_rises;
+        stop_run();
+        finish_run();
+        if (irq_rises != rises)
+          fail("irq rose again after INT_STATUS.OVERFLOW was cleared");
+        check_pending(0, "after the run with overflow events in consecutive cycles");
+      end
+      note($sformatf("irq rose at axi_clk edge %0d from an overflow event on an axi_clk edge, %0d from one between",
+                     rise_edges[1], rise_edges[0]));
+      if (rise_edges[0] != rise_edges[1] || rise_edges[0] < 1 || rise_edges[0] > 2)
+        fail("irq did not rise at the first or second axi_clk edge from an overflow event on both core edges");
+
+      // a second event with the flag set leaves the bit clear, as does a flag clear alone, and the next
+      // event sets it
+      mark_windows(2, 3);
+      clear_overflow(3);
+      link_enable = 1;
+      start_run();
+      while (pm_period < 2)
+        @(tick_done);
+      wait_until(pm_start + event_offset + 4);
+      check_pending(1, "after the first overflow");
+      expect_irq(1, "after the first overflow");
+      clear_int_status(INT_OVERFLOW);
+      expect_irq(0, "after INT_STATUS.OVERFLOW was cleared");
+      rises = irq_rises;
+      while (pm_period < 4)
+        @(tick_done);
+      wait_until(pm_start + event_offset + 4);
+      check_overflow(1 << set, "after an overflow with the flag set");
+      check_pending(0, "after an overflow with the flag set");
+      clear_overflow(1 << set);
+      check_overflow(0, "after a flag clear with no overflow");
+      check_pending(0, "after a flag clear with no overflow");
+      wait_cycles(20);
+      check_pending(0, "20 cycles after a flag clear with no overflow");
+      if (irq_rises != rises)
+        fail("irq rose for an overflow with its flag set, or for a flag clear");
+      while (pm_period < 6)
+        @(tick_done);
+      wait_until(pm_start + event_offset + 4);
+      check_pending(1, "after the first overflow since a flag clear");
+      expect_irq(1, "after the first overflow since a flag clear");
+      check_overflow(1 << set, "after the first overflow since a flag clear");
+      stop_run();
+      finish_run();
+      clear_int_status(INT_OVERFLOW);
+      expect_irq(0, "after INT_STATUS.OVERFLOW was cleared");
+
+      both_sets_overflow(event_offset);
+
+      wvalid_lag_permille = lag_permille;
+      reg_write(ADDR_INT_ENABLE, 0);
+    endtask
+
+    // An event of each set, a CLEAR of one set while the other overflows in every decoded step, a flag clear
+    // there, and a CLEAR of the set that has just stopped filling, retried until the slave accepts it
+    task automatic both_sets_overflow(int event_offset);
+      int resp;
+      int hot;
+      int id;
+      int first_set;
+      int second_set;
+      int start;
+      int act_edge;
+      int last_event;
+      int refused_edge;
+      int value;
+      int rises;
+      bit [2:0] state;
+      bit [2:0] expected;
+
+      hot = counter_index(1, 64, 1);
+      clear_access_set();
+      swap_idle();
+      clear_access_set();
+      preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      swap_idle();
+      preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+      first_set = fill_set;
+      second_set = !fill_set;
+      mark_windows(1, 40);
+      link_bits_mode = BITS_MARKED;
+      clear_overflow(3);
+      clear_int_status(INT_OVERFLOW);
+
+      // each set's first event sets the bit
+      link_enable = 1;
+      start_run();
+      start = cycle;
+      value = 0;
+      while (((value >> ST_OVERFLOW_SHIFT) & (1 << first_set)) == 0 && cycle - start < 600)
+        read_status(value);
+      check_pending(1, "after the first overflow of the filling set");
+      clear_int_status(INT_OVERFLOW);
+      wait_period_start();
+      wait_period_start();
+      check_pending(0, "after overflows of the filling set with its flag set");
+      clear_int_status(INT_SWAP_DONE);
+      event_possible |= INT_SWAP_DONE;
+      swap_outstanding = 1;
+      swap_running(0, 0);
+      start = cycle;
+      value = 0;
+      while (((value >> ST_OVERFLOW_SHIFT) & (1 << second_set)) == 0 && cycle - start < 600)
+        read_status(value);
+      if (((value >> ST_OVERFLOW_SHIFT) & 3) != 3)
+        fail($sformatf("STATUS overflow flags %0d after overflows of both sets", (value >> ST_OVERFLOW_SHIFT) & 3));
+      check_pending(1, "after the first overflow of the second set");
+      expect_irq(1, "after the first overflow of the second set");
+
+      // the set that now fills overflows in every decoded step, with its flag set
+      link_bits_mode = BITS_ONES;
+      clear_int_status(INT_OVERFLOW);
+      for (int i = 0; i < 4; i++)
+        wait_period_start();
+      check_pending(0, "after overflows in every decoded step with the flag set");
+      expect_irq(0, "after overflows in every decoded step with the flag set");
+
+      // CLEAR of the other set in a cycle with an event
+      act_edge = pm_start + event_offset - 24;
+      if (!is_axi_edge(act_edge))
+        act_edge++;
+      clear_access_set(act_edge);
+      check_overflow(1 << second_set, "after a CLEAR of one set while the other overflows");
+      check_pending(0, "after a CLEAR of one set while the other overflows");
+
+      // flag clear in a cycle with an event: the event wins and sets the bit
+      wait_period_start();
+      act_edge = pm_start + event_offset - 24;
+      if (!is_axi_edge(act_edge))
+        act_edge++;
+      write_at(ADDR_STATUS, 1 << (ST_OVERFLOW_SHIFT + second_set), 2, act_edge, "flag clear", id);
+      check_overflow(1 << second_set, "after a flag clear in a cycle with an overflow");
+      check_pending(1, "after a flag clear in a cycle with an overflow");
+      expect_irq(1, "after a flag clear in a cycle with an overflow");
+      clear_int_status(INT_OVERFLOW);
+
+      // A CLEAR is refused while the swap is pending, which ends after the set's last write. The first try
+      // acts in the first cycle at or after the set's last event in which a command can act
+      clear_int_status(INT_SWAP_DONE);
+      reg_write(ADDR_INT_ENABLE, INT_OVERFLOW | INT_SWAP_DONE);
+      wait_period_start();
+      rises = irq_rises;
+      event_possible |= INT_SWAP_DONE;
+      swap_outstanding = 1;
+      command_at(CMD_SWAP, is_axi_edge(pm_start + 20) ? pm_start + 20 : pm_start + 21, "SWAP", id);
+      start = pm_start;
+      last_event = start + event_offset;
+      wait_until((is_axi_edge(last_event) ? last_event : last_event + 1) - write_to_act - 1);
+      refused_edge = -1;
+      act_edge = -1;
+      while (act_edge < 0 && cycle < start + 400) begin
+        id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
+        wait_op(id);
+        if (ops[id].resp == RESP_OKAY)
+          act_edge = ops[id].accept_edge + command_latency;
+        else
+          refused_edge = ops[id].accept_edge + command_latency;
+      end
+      if (act_edge < 0 || refused_edge < 0) begin
+        fail("bench: no CLEAR was both refused and accepted around the end of a swap");
+        return;
+      end
+      if (irq_rises != rises + 1)
+        fail($sformatf("irq rose %0d times with SWAP_DONE the only new event", irq_rises - rises));
+      note($sformatf("released set: last overflow at edge %0d, irq for SWAP_DONE at %0d, CLEAR refused at %0d and accepted at %0d",
+                     last_event, irq_rise_edge, refused_edge, act_edge));
+      if (refused_edge < last_event || refused_edge > last_event + 1)
+        fail($sformatf("bench: the first CLEAR acted at edge %0d, planned for %0d or %0d", refused_edge, last_event,
+                       last_event + 1));
+      swap_outstanding = 0;
+      event_possible &= ~INT_SWAP_DONE;
+      fill_set = !fill_set;
+      finish_clear(id);
+      clear_int_status(INT_SWAP_DONE);
+      expected = act_edge <= last_event ? 3'b100 | (1 << second_set) : 3'b000;
+      read_status(value);
+      state = 3'((value >> ST_OVERFLOW_SHIFT) & 3);
+      read_int_status(value);
+      state[2] = (value & INT_OVERFLOW) != 0;
+      if (state != expected)
+        fail($sformatf("CLEAR %s of the last overflow of its set: flags %0d and INT_STATUS.OVERFLOW %0d, expected %0d and %0d",
+                       relation(act_edge, last_event), state[1:0], state[2], expected[1:0], expected[2]));
+      reg_write(ADDR_INT_ENABLE, INT_OVERFLOW);
+      stop_run();
+      finish_run();
+      clear_overflow(3);
+      clear_int_status(INT_OVERFLOW);
+      clear_access_set();
+      swap_idle();
+      clear_access_set();
+    endtask
+
+    // rst_n low for length edges, then a read, and with write a write of INT_ENABLE.OVERFLOW, presented in
+    // the first cycle after reset, which the slave first sees at E + 4
+    task automatic reset_with_access(int length, bit write, int read_addr, output int write_id, output int read_id);
+      reset_request = length;
+      while (reset_request > 0 || !bench_resetting)
+        @(tick_done);
+      while (!rst_drive)
+        @(tick_done);
+      forget_state();
+      link_enable = 0;
+      wait_cycles(2);
+      write_id = write ? issue_write(ADDR_INT_ENABLE, INT_OVERFLOW, 15) : -1;
+      read_id = issue_read(read_addr);
+      wait_op(read_id);
+      if (ops[read_id].issue_edge != release_edge + 2)
+        fail($sformatf("bench: read presented after edge %0d, release edge %0d", ops[read_id].issue_edge,
+                       release_edge));
+      if (ops[read_id].resp != RESP_OKAY || ops[read_id].accept_edge - ops[read_id].issue_edge != span_accept[SHAPE_READ])
+        fail($sformatf("read of %04h in the first cycle after reset returned %s, accepted %0d edges after issue",
+                       read_addr, resp_name(ops[read_id].resp), ops[read_id].accept_edge - ops[read_id].issue_edge));
+      if (write) begin
+        wait_op(write_id);
+        if (ops[write_id].resp != RESP_OKAY
+            || ops[write_id].accept_edge - ops[write_id].issue_edge != span_accept[SHAPE_WRITE])
+          fail($sformatf("INT_ENABLE write in the first cycle after reset returned %s, accepted %0d edges after issue",
+                         resp_name(ops[write_id].resp), ops[write_id].accept_edge - ops[write_id].issue_edge));
+        else
+          shadow_write(ADDR_INT_ENABLE, INT_OVERFLOW, 15);
+      end
+    endtask
+
+    // resets with the overflow interrupt pending and enabled and irq high: alone, in mid-traffic and at
+    // the minimum length
+    task automatic test_overflow_interrupt_reset();
+      int resp;
+      int value;
+      int hot;
+      int wid;
+      int rid;
+      int expected;
+      int lag_permille;
+      string what;
+
+      lag_permille = wvalid_lag_permille;
+      wvalid_lag_permille = 0;
+      bready_permille = 1000;
+      rready_permille = 1000;
+      measure_spans();
+      hot = counter_index(1, 64, 1);
+      for (int kind = 0; kind < 3; kind++) begin
+        what = kind == 0 ? "reset alone" : kind == 1 ? "reset in mid-traffic" : "minimum reset";
+        bring_up(0);
+        flat_targets();
+        configure(stimulus.range(-5, 5), stimulus.range(-5, 5), 0, 0, 0);
+        link_data_mode = DATA_UNIFORM;
+        link_valid_permille = 1000;
+        link_gap_permille = 0;
+        link_bits_mode = kind == 1 ? BITS_ONES : BITS_MARKED;
+        plain_bits = 0;
+        mark_windows(1, 1);
+        preload(!fill_set, hot, FULL_SCALE, 15, RESP_OKAY, resp);
+        swap_idle();
+        reg_write(ADDR_INT_ENABLE, INT_OVERFLOW);
+        link_enable = 1;
+        start_run();
+        wait_event(INT_OVERFLOW, 600, what, value);
+        expect_irq(1, {"before the ", what});
+
+        if (kind == 1) begin
+          for (int i = 0; i < 3; i++) begin
+            void'(issue_read(ADDR_INT_STATUS));
+            void'(issue_write(ADDR_INT_ENABLE, INT_OVERFLOW | INT_DRAIN_DONE, 15));
+          end
+          wait_cycles(3);
+        end else begin
+          stop_run();
+          finish_run();
+          expect_irq(1, {"idle before the ", what});
+        end
+
+        // first cycle: INT_ENABLE alone, INT_ENABLE.OVERFLOW written beside an INT_STATUS read, and beside
+        // an INT_ENABLE read that sees the write
+        case (kind)
+          0: reset_with_access(12, 0, ADDR_INT_ENABLE, wid, rid);
+          1: reset_with_access(10, 1, ADDR_INT_STATUS, wid, rid);
+          default: reset_with_access(8, 1, ADDR_INT_ENABLE, wid, rid);
+        endcase
+        expected = kind == 2 && ops[rid].accept_edge >= ops[wid].accept_edge ? INT_OVERFLOW : 0;
+        if (ops[rid].read_data != expected)
+          fail($sformatf("%s: %s read in the first cycle returned %08h, expected %08h", what,
+                         ops[rid].addr == ADDR_INT_STATUS ? "INT_STATUS" : "INT_ENABLE", ops[rid].read_data,
+                         expected));
+        check_pending(0, {"after the ", what});
+        if (kind == 0)
+          reg_write(ADDR_INT_ENABLE, INT_OVERFLOW);
+        expect_irq(0, {"after the ", what, ", with INT_ENABLE.OVERFLOW set"});
+        for (int i = 0; i < MAPPED_REGISTERS; i++)
+          check_register(mapped_register(i));
+        check_overflow(0, {"after the ", what});
+        reg_write(ADDR_INT_ENABLE, 0);
+      end
+      wvalid_lag_permille = lag_permille;
+    endtask
+
     // swaps at and after a stop
     task automatic test_drain_swap();
       int value;
@@ -4208,6 +4854,11 @@
       status_maybe_set = 0;
       event_possible = 0;
       irq_settle = 0;
+      pending_clear_edge = 0;
+      flag_clear_edge[0] = -1;
+      flag_clear_edge[1] = -1;
+      irq_rises = 0;
+      irq_rise_edge = -1;
 
       for (int i = 0; i < 64; i++)
         reg_shadow[i] = 0;
@@ -4303,7 +4954,11 @@
 
       case (test_name)
         "workload": test_workload();
-        "reset": test_reset();
+        "reset": begin
+          test_reset();
+          apply_reset(8);
+          test_overflow_interrupt_reset();
+        end
         "swap": test_swap();
         "auto_swap": test_auto_swap();
         "events": test_events();
@@ -4317,10 +4972,14 @@
           apply_reset(8);
           test_overflow();
           test_overflow_race();
+          apply_reset(8);
+          test_overflow_interrupt();
         end
         "drain_swap": test_drain_swap();
         "overflow": test_overflow();
         "overflow_race": test_overflow_race();
+        "overflow_interrupt": test_overflow_interrupt();
+        "overflow_interrupt_reset": test_overflow_interrupt_reset();
         default: fail($sformatf("unknown test %s", test_name));
       endcase
 
