package amap_tb_pkg;
  import amap_ref_pkg::*;

  localparam int SM_WIDTH = 10;
  localparam int AXI_TIMEOUT = 40;
  localparam int CH_IDLE = 0;
  localparam int CH_ADDRESS = 1;
  localparam int CH_RESPONSE = 2;
  localparam int PM_IDLE = 0;
  localparam int PM_RUN = 1;
  localparam int PM_DRAIN = 2;
  localparam int PM_ENDING = 3;
  localparam int DATA_TARGETS = 0;
  localparam int DATA_UNIFORM = 1;
  localparam int BITS_RANDOM = 0;
  localparam int BITS_ONES = 1;
  localparam int BITS_ZEROS = 2;
  localparam int BITS_ALTERNATE = 3;
  localparam int BITS_STICKY = 4;

  // register map
  localparam int ADDR_CTRL = 'h000;
  localparam int ADDR_STATUS = 'h004;
  localparam int ADDR_INT_ENABLE = 'h008;
  localparam int ADDR_INT_STATUS = 'h00C;
  localparam int ADDR_OFFSET0 = 'h010;
  localparam int ADDR_OFFSET1 = 'h014;
  localparam int ADDR_SCALE = 'h018;
  localparam int ADDR_BIN_SHIFT = 'h01C;
  localparam int ADDR_SWAP_INTERVAL = 'h020;
  localparam int ADDR_TARGET0 = 'h040;
  localparam int ADDR_TARGET1 = 'h080;
  localparam int ADDR_HIST0 = 'h1000;
  localparam int ADDR_HIST1 = 'h2000;

  localparam int CMD_RUN = 1;
  localparam int CMD_STOP = 2;
  localparam int CMD_CLEAR = 4;
  localparam int CMD_SWAP = 8;

  localparam int ST_RUNNING = 1;
  localparam int ST_DRAINING = 2;
  localparam int ST_ACTIVE_SET = 4;
  localparam int ST_SWAP_PENDING = 8;
  localparam int ST_CLEAR_BUSY = 16;

  localparam int INT_SWAP_DONE = 1;
  localparam int INT_DRAIN_DONE = 2;

  localparam int RESP_OKAY = 0;
  localparam int RESP_SLVERR = 2;

  localparam int INCREMENTS = 96;

  // transfers between the clocks that the reset sweep cuts
  localparam int KIND_REGISTER_WRITE = 0;
  localparam int KIND_REGISTER_READ = 1;
  localparam int KIND_HIST_READ = 2;
  localparam int KIND_PRELOAD = 3;
  localparam int KIND_RUN = 4;
  localparam int KIND_STOP = 5;
  localparam int KIND_CLEAR = 6;
  localparam int KIND_SWAP_IDLE = 7;
  localparam int KIND_SWAP_RUNNING = 8;
  localparam int KIND_SWAP_DONE = 9;
  localparam int KIND_DRAIN_DONE = 10;
  localparam int KINDS = 11;

  // timing shapes of an AXI transfer with the slave idle
  localparam int SHAPE_WRITE = 0;
  localparam int SHAPE_READ = 1;
  localparam int SHAPE_HIST_READ = 2;
  localparam int SHAPE_PRELOAD = 3;
  localparam int SHAPES = 4;

  // configuration and control registers, in address order
  localparam int MAPPED_REGISTERS = 41;

  // what axi_clk_out did at a core edge
  localparam int EDGE_NONE = 0;
  localparam int EDGE_RISE = 1;
  localparam int EDGE_UNKNOWN = 2;

  // tolerance of the edge times of axi_clk_out, in ns
  localparam real EDGE_TOLERANCE = 0.005;

  // writable bits of a register below 0x1000, 0 for none
  function automatic int register_mask(int addr);
    if (addr >= ADDR_TARGET0 && addr < ADDR_TARGET1 + 64)
      return 'h7f;
    case (addr)
      ADDR_INT_ENABLE: return 3;
      ADDR_OFFSET0: return 'h3f;
      ADDR_OFFSET1: return 'h3f;
      ADDR_SCALE: return 'hf;
      ADDR_BIN_SHIFT: return 7;
      ADDR_SWAP_INTERVAL: return 'hffff;
      default: return 0;
    endcase
  endfunction

  // written only while STATUS.RUNNING is 0
  function automatic bit locked_register(int addr);
    return addr >= ADDR_OFFSET0 && addr < ADDR_TARGET1 + 64 && register_mask(addr) != 0;
  endfunction

  function automatic int strobe_mask(int strobe);
    int mask;
    mask = 0;
    for (int i = 0; i < 4; i++)
      if (strobe[i])
        mask |= 'hff << (8 * i);
    return mask;
  endfunction

  function automatic int mapped_register(int index);
    if (index < 9)
      return 4 * index;
    if (index < 25)
      return ADDR_TARGET0 + 4 * (index - 9);
    return ADDR_TARGET1 + 4 * (index - 25);
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      KIND_REGISTER_WRITE: return "register write";
      KIND_REGISTER_READ: return "register read";
      KIND_HIST_READ: return "histogram read";
      KIND_PRELOAD: return "preload";
      KIND_RUN: return "RUN";
      KIND_STOP: return "STOP";
      KIND_CLEAR: return "CLEAR";
      KIND_SWAP_IDLE: return "SWAP with no run";
      KIND_SWAP_RUNNING: return "SWAP during a run";
      KIND_SWAP_DONE: return "SWAP_DONE event";
      KIND_DRAIN_DONE: return "DRAIN_DONE event";
      default: return "unknown";
    endcase
  endfunction

  // commands are register writes to the slave
  function automatic int kind_shape(int kind);
    case (kind)
      KIND_REGISTER_READ: return SHAPE_READ;
      KIND_HIST_READ: return SHAPE_HIST_READ;
      KIND_PRELOAD: return SHAPE_PRELOAD;
      default: return SHAPE_WRITE;
    endcase
  endfunction

  function automatic string counter_name(int index);
    return $sformatf("group %0d bin %0d half %0d", index >> 8, (index >> 1) & 127, index & 1);
  endfunction

  // xorshift generator, so a run depends on its seed alone
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = seed * 32'h9e3779b9 + 32'h6d2b79f5;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int below(int limit);
      if (limit <= 1)
        return 0;
      return int'(next() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int permille);
      return below(1000) < permille;
    endfunction
  endclass

  class amap_bench;

    // run control
    string test_name;
    int seed;
    int cycle_limit;
    int errors;
    bit stopping;
    int cycle;
    bit edge_is_axi;
    event tick_done;

    random_source stimulus;
    random_source link_random;
    random_source axi_random;

    amap_ref_model #(SM_WIDTH) model;

    // values the testbench drives and sees at the ports
    bit smp_valid;
    logic [15:0] smp_data;
    bit axi_awvalid;
    logic [13:0] axi_awaddr;
    bit axi_wvalid;
    logic [31:0] axi_wdata;
    logic [3:0] axi_wstrb;
    bit axi_bready;
    bit axi_arvalid;
    logic [13:0] axi_araddr;
    bit axi_rready;
    bit test_mode;
    bit scan_en;
    logic [7:0] scan_in;
    bit fabric_level;
    int fabric_parity;
    real period_ns;
    real drive_period_ns;
    bit pin_smp_ready;
    bit pin_awready;
    bit pin_wready;
    bit pin_bvalid;
    logic [1:0] pin_bresp;
    bit pin_arready;
    bit pin_rvalid;
    logic [31:0] pin_rdata;
    logic [1:0] pin_rresp;
    bit pin_irq;

    // reset sequencing
    bit rst_drive;
    int reset_low_left;
    int reset_request;
    bit bench_resetting;
    bit rst_sampled [4];
    bit reset_seen;
    bit reset_seen_before;
    bit reset_seen_earlier;
    int reset_phase;
    int reset_seen_edges;
    int release_edge;
    int reset_start_edge;
    bit release_off_fabric;
    bit judging;

    // axi_clk_out at the port, and the bench's model of its edges
    logic axi_pin_level;
    int pin_axi_edge;
    int port_edge;
    bit axi_model_known;
    bit axi_saw_reset;
    real clk_rise_ns;
    real core_period_ns;
    real core_high_ns;
    real axi_rise_ns;
    bit axi_rise_known;
    bit long_period_allowed;
    int axi_rises;
    int axi_regular_periods;
    int axi_pulses;
    int releases;
    int releases_off_fabric;
    int period_allowances;
    int release_periods [3];
    int first_release_period;
    int last_release_period;

    // outputs after the edge just passed, and before it
    bit obs_smp_ready;
    bit obs_awready;
    bit obs_wready;
    bit obs_bvalid;
    int obs_bresp;
    bit obs_arready;
    bit obs_rvalid;
    int obs_rdata;
    int obs_rresp;
    bit obs_irq;
    bit prev_smp_ready;
    bit prev_awready;
    bit prev_wready;
    bit prev_bvalid;
    int prev_bresp;
    bit prev_arready;
    bit prev_rvalid;
    int prev_rdata;
    int prev_rresp;
    bit prev_irq;

    // axi master
    typedef struct {
      bit write;
      int addr;
      int data;
      int strobe;
      int resp;
      int read_data;
      int issue_edge;
      int accept_edge;
      int response_edge;
      bit done;
      bit aborted;
    } axi_op_t;

    axi_op_t ops [$];
    int write_queue [$];
    int read_queue [$];
    int write_state;
    int write_id;
    int write_wait;
    int wvalid_delay;
    int read_state;
    int read_id;
    int read_wait;
    int bready_permille;
    int rready_permille;
    int wvalid_lag_permille;

    // sample link
    bit link_enable;
    int link_valid_permille;
    int link_gap_permille;
    int link_gap_max;
    int link_gap_left;
    int link_data_mode;
    int link_bits_mode;
    int link_noise;
    bit link_x1;
    bit link_x2;
    bit link_y1;
    bit link_y2;
    int run_target0 [16];
    int run_target1 [16];
    int run_offset0;
    int run_offset1;
    int run_samples;
    bit run_model_active;

    // period model of the sequencer, as seen at the link
    int pm_state;
    int pm_start;
    int pm_period;
    int pm_taken;
    int pm_needed;
    bit pm_stopped;
    int pm_drain;
    int pm_tags;
    int command_latency;
    bit run_pending;
    int run_accept_edge;
    int run_act_edge;
    int stop_act_edge;
    int stop_known_edge;
    int stop_period;
    int drain_two_start;
    int axi_parity;

    // drain-done timing, seen at the irq edge
    bit drain_watch;
    int drain_irq_edge;
    int drain_stop_cycle;
    bit drain_latency_fits [256];
    int drain_timings;
    int write_to_act;
    int period_starts [$];
    int period_samples [$];
    int window_count_edges [$];
    int window_count_values [$];
    int run_status_value;
    bit run_status_known;
    int run_status_edge;

    // swap prediction
    bit swap_wait;
    int swap_act_edge;
    int swap_k_pred;
    int swap_k_early;
    int previous_start_edge;
    int previous_start_tags;
    int last_start_tagged;
    bit swap_k_exact;
    int clear_accept_edges [$];

    // interrupt knowledge
    int irq_enable;
    int status_known_set;
    int status_maybe_set;
    int event_possible;
    int irq_settle;

    // register and histogram knowledge
    int reg_shadow [64];
    int unsigned hist_shadow [2][1024];
    bit touched [2][1024];
    int fill_set;
    bit fill_set_known;
    int next_window;
    bit swap_outstanding;
    bit clear_outstanding;
    int clear_act_edge;
    int auto_interval;
    int auto_first_set;
    bit set_pending [2];

    // workload figure
    real pairs_figure;

    // reset sweep
    int reset_plan_edge;
    int reset_plan_length;
    bit master_holding;
    string sweep_context;
    int span_accept [SHAPES];
    int span_response [SHAPES];
    int event_latency [2][2];
    bit set1_known;
    int set0_sequence [$];
    int sweep_cases [KINDS];
    int sweep_completed [KINDS];
    int sweep_parities [KINDS];

    // requests held across a reset, and the link at its start
    bit reset_plan_held;
    bit link_live_at_reset;

    // scan test
    real shift_period_ns;
    int shift_edges_left;
    bit capture_left;

    // after the last error nothing more is printed, so BENCH FAIL stays the last line
    function void fail(string message);
      if (stopping)
        return;
      errors++;
      $display("ERROR cycle %0d: %s%s", cycle, message, sweep_context);
      if (errors >= 12) begin
        $display("BENCH FAIL: %0d errors, stopped", errors);
        stopping = 1;
        $finish;
      end
    endfunction

    function void note(string message);
      if (!stopping)
        $display("cycle %0d: %s", cycle, message);
    endfunction

    // per-cycle work, at every falling edge of clk

    function void sample_reset();
      rst_sampled[3] = rst_sampled[2];
      rst_sampled[2] = rst_sampled[1];
      rst_sampled[1] = rst_sampled[0];
      rst_sampled[0] = rst_drive;
      if (rst_sampled[0] && !rst_sampled[1])
        release_edge = cycle;
      if (!rst_sampled[0] && rst_sampled[1])
        reset_start_edge = cycle;
      reset_seen_earlier = reset_seen_before;
      reset_seen_before = reset_seen;
      // two pipeline stages, then the logic sees reset one edge later
      reset_seen = !rst_sampled[3];
      // the axi_clk logic sees it at its own edges only
      if (port_edge == EDGE_RISE)
        axi_saw_reset = reset_seen;
      else if (port_edge == EDGE_UNKNOWN)
        axi_saw_reset = 0;
      if (reset_seen) begin
        reset_seen_edges++;
        if (reset_seen_edges >= 2 && !judging) begin
          judging = 1;
          note("reset has acted, outputs judged from here");
        end
      end else begin
        reset_seen_edges = 0;
      end
    endfunction

    // the axi_clk edges of the model against those at the port. Every edge E that samples rst_n high after a
    // low sets the divider's phase, so axi_clk rises at E + 2, E + 4 and so on. Before the first E the phase
    // is taken from the first known rise, and a four-state start leaves axi_clk_out unknown until E
    function void follow_axi_clock();
      string seen;
      string expected;
      string phase_source;

      // in shift and capture axi_clk_out carries every clk pulse, and the divider's phase is lost
      if (test_mode) begin
        axi_model_known = 0;
        return;
      end

      if (axi_model_known) begin
        if (port_edge == EDGE_UNKNOWN)
          fail("axi_clk_out unknown at a core edge after the divider's phase was set");
        else if (edge_is_axi != is_axi_edge(cycle)) begin
          seen = edge_is_axi ? "rose" : "did not rise";
          expected = is_axi_edge(cycle) ? "a rise" : "none";
          phase_source = release_edge < 0 ? "phase taken from the first known edge"
                                          : $sformatf("phase set at E = %0d", release_edge);
          fail($sformatf("axi_clk_out %s at this core edge, the model expects %s (%s)", seen, expected, phase_source));
        end
      end else if (port_edge == EDGE_RISE) begin
        axi_parity = cycle & 1;
        axi_model_known = 1;
        note("axi_clk_out phase taken from its first known edge");
      end

      // the phase set at E, after the check of edge E itself
      if (cycle == release_edge) begin
        axi_parity = cycle & 1;
        axi_model_known = 1;
        long_period_allowed = 1;
        last_release_period = -1;
        period_allowances++;
        releases++;
        if ((cycle & 1) != fabric_parity)
          releases_off_fabric++;
      end
    endfunction

    // the core period and high phase as simulated
    function void clk_change(logic level, real now_ns);
      if (level === 1'b1) begin
        if (clk_rise_ns >= 0.0)
          core_period_ns = now_ns - clk_rise_ns;
        clk_rise_ns = now_ns;
      end else if (clk_rise_ns >= 0.0) begin
        core_high_ns = now_ns - clk_rise_ns;
      end
    endfunction

    // every change of axi_clk_out, in ns; its rises must come on core edges exactly two core periods
    // apart, except for the period that ends at E + 2, the first rise after the phase is set, which may
    // last three
    function void axi_clk_change(logic level, logic core_level, real now_ns);
      logic previous_level;
      real gap;
      real periods;
      previous_level = axi_pin_level;
      axi_pin_level = level;
      if (stopping)
        return;

      if ($isunknown(level) || (level === 1'b1 && previous_level !== 1'b0)) begin
        pin_axi_edge = EDGE_UNKNOWN;
        axi_rise_known = 0;
        if (long_period_allowed) begin
          release_periods[0]++;
          last_release_period = 0;
        end
        long_period_allowed = 0;
        return;
      end
      if (level === 1'b0) begin
        if (previous_level === 1'b1) begin
          if (core_level !== 1'b0)
            fail($sformatf("axi_clk_out fell while clk was high, after edge %0d", cycle));
          else if (axi_rise_known && !test_mode && core_high_ns > 0.0
                   && (now_ns - axi_rise_ns - core_high_ns > EDGE_TOLERANCE
                       || now_ns - axi_rise_ns - core_high_ns < -EDGE_TOLERANCE))
            fail($sformatf("axi_clk_out high for %0.3f ns, expected the clk high phase of %0.3f ns",
                           now_ns - axi_rise_ns, core_high_ns));
          axi_pulses++;
        end
        return;
      end

      pin_axi_edge = EDGE_RISE;
      if (core_level !== 1'b1)
        fail($sformatf("axi_clk_out rose while clk was low, after edge %0d", cycle));
      if (test_mode) begin
        axi_rise_known = 0;
        return;
      end
      axi_rises++;
      if (axi_rise_known && core_period_ns > 0.0) begin
        gap = now_ns - axi_rise_ns;
        periods = gap / core_period_ns;
        if (gap > 2.0 * core_period_ns - EDGE_TOLERANCE && gap < 2.0 * core_period_ns + EDGE_TOLERANCE) begin
          axi_regular_periods++;
          if (long_period_allowed)
            release_periods[1]++;
        end else if (long_period_allowed && gap > 3.0 * core_period_ns - EDGE_TOLERANCE
                     && gap < 3.0 * core_period_ns + EDGE_TOLERANCE) begin
          release_periods[2]++;
        end else begin
          fail($sformatf("axi_clk_out rose at edge %0d, %0.3f ns or %0.2f core periods after its previous rise%s",
                         cycle + 1, gap, periods, long_period_allowed ? ", the first rise after a phase set" : ""));
        end
        if (long_period_allowed) begin
          last_release_period = periods > 2.5 ? 3 : 2;
          if (releases == 1)
            first_release_period = last_release_period;
        end
      end else if (long_period_allowed) begin
        release_periods[0]++;
        last_release_period = 0;
      end
      long_period_allowed = 0;
      axi_rise_ns = now_ns;
      axi_rise_known = 1;
    endfunction

    function void observe();
      obs_smp_ready = pin_smp_ready;
      obs_awready = pin_awready;
      obs_wready = pin_wready;
      obs_bvalid = pin_bvalid;
      obs_bresp = int'(pin_bresp);
      obs_arready = pin_arready;
      obs_rvalid = pin_rvalid;
      obs_rdata = int'(pin_rdata);
      obs_rresp = int'(pin_rresp);
      obs_irq = pin_irq;
    endfunction

    function void save_observation();
      prev_smp_ready = obs_smp_ready;
      prev_awready = obs_awready;
      prev_wready = obs_wready;
      prev_bvalid = obs_bvalid;
      prev_bresp = obs_bresp;
      prev_arready = obs_arready;
      prev_rvalid = obs_rvalid;
      prev_rdata = obs_rdata;
      prev_rresp = obs_rresp;
      prev_irq = obs_irq;
    endfunction

    // the logic has seen reset at this edge, or the bench has begun one it has not yet seen
    function bit reset_quiet();
      return reset_seen || reset_seen_before || reset_phase == 1;
    endfunction

    function void enter_reset_state();
      pm_state = PM_IDLE;
      drain_watch = 0;
      pm_stopped = 0;
      run_pending = 0;
      run_act_edge = -1;
      stop_act_edge = -1;
      swap_wait = 0;
      run_model_active = 0;
      irq_enable = 0;
      status_known_set = 0;
      status_maybe_set = 0;
      event_possible = 0;
      run_status_value = 0;
      run_status_known = 1;
      run_status_edge = cycle;
      window_count_edges.delete();
      window_count_values.delete();
      window_count_edges.push_back(cycle);
      window_count_values.push_back(0);
      for (int i = 0; i < 64; i++)
        reg_shadow[i] = 0;
    endfunction

    function void check_outputs();
      bit ready_low;
      bit axi_ready_low;
      bit axi_low;
      // smp_ready falls at edge A + 2, and the AXI readies at the axi_clk edge before the first one in reset
      ready_low = !rst_sampled[2] || reset_seen || reset_seen_before;
      axi_ready_low = edge_is_axi && (!rst_sampled[1] || reset_seen);
      // from the first axi_clk edge that sees reset; of two core edges in reset one is an axi_clk edge
      axi_low = axi_saw_reset || (reset_seen && reset_seen_before) || (reset_seen_before && reset_seen_earlier);

      if (ready_low && obs_smp_ready)
        fail(reset_seen || reset_seen_before ? "smp_ready high during reset"
                                             : $sformatf("smp_ready high after edge A + 2 = %0d", cycle));
      if (axi_ready_low && !axi_low && (obs_awready || obs_wready || obs_arready))
        fail($sformatf("an AXI ready output high after edge %0d, an axi_clk edge from A + 1 = %0d on",
                       cycle, reset_start_edge + 1));
      if (axi_low) begin
        if (obs_awready || obs_wready || obs_arready)
          fail("an AXI ready output is high during reset");
        if (obs_bvalid || obs_rvalid)
          fail("an AXI response is valid during reset");
        if (obs_irq)
          fail("irq high during reset");
      end

      // axi_clk outputs move only on rises of axi_clk_out, in reset too
      if (port_edge == EDGE_NONE) begin
        if (obs_awready != prev_awready || obs_wready != prev_wready || obs_arready != prev_arready
            || obs_bvalid != prev_bvalid || obs_bresp != prev_bresp || obs_rvalid != prev_rvalid
            || obs_rdata != prev_rdata || obs_rresp != prev_rresp || obs_irq != prev_irq)
          fail("an axi_clk output changed on a core edge that is not an axi_clk edge");
      end

      if (obs_awready != obs_wready)
        fail($sformatf("axi_awready %0d and axi_wready %0d differ", obs_awready, obs_wready));
      if (!obs_bvalid && obs_bresp != 0)
        fail($sformatf("axi_bresp %0d while axi_bvalid is 0", obs_bresp));
      if (obs_bresp == 1 || obs_bresp == 3)
        fail($sformatf("axi_bresp %0d is neither OKAY nor SLVERR", obs_bresp));
      if (!obs_rvalid && (obs_rdata != 0 || obs_rresp != 0))
        fail($sformatf("axi_rdata %08h axi_rresp %0d while axi_rvalid is 0", obs_rdata, obs_rresp));
      if (obs_rresp == 1 || obs_rresp == 3)
        fail($sformatf("axi_rresp %0d is neither OKAY nor SLVERR", obs_rresp));
      if (obs_rvalid && obs_rresp == RESP_SLVERR && obs_rdata != 0)
        fail($sformatf("SLVERR read returns data %08h", obs_rdata));

      if (reset_phase == 1 && !master_holding && !reset_plan_held)
        return;

      if (obs_awready && !(axi_awvalid && axi_wvalid))
        fail("axi_awready raised without both write valids at the edge");
      if (obs_awready && (obs_bvalid || write_state == CH_RESPONSE))
        fail("axi_awready raised while a write response is pending");
      if (obs_arready && obs_rvalid)
        fail("axi_arready raised while a read response is waiting");
      if (obs_bvalid && write_state != CH_RESPONSE)
        fail("axi_bvalid with no write outstanding");
      if (obs_rvalid && read_state != CH_RESPONSE)
        fail("axi_rvalid with no read outstanding");
      if (edge_is_axi && !axi_low) begin
        if (prev_bvalid && !axi_bready && (!obs_bvalid || obs_bresp != prev_bresp))
          fail("write response dropped or changed before axi_bready");
        if (prev_rvalid && !axi_rready && (!obs_rvalid || obs_rdata != prev_rdata || obs_rresp != prev_rresp))
          fail("read response dropped or changed before axi_rready");
      end
    endfunction

    // No transfer may complete at an edge at which the logic sees reset (A + 3 to E + 2), since the logic
    // would drop it while the sender counts it as taken. Both valids are those at the edge.
    function void check_reset_transfers();
      string reset_text;
      if (!rst_sampled[2] && rst_sampled[3])
        link_live_at_reset = prev_smp_ready && smp_valid;
      if (!reset_seen)
        return;
      reset_text = $sformatf("at which the logic sees reset (rst_n sampled low from edge %0d)", reset_start_edge);
      if (prev_smp_ready && smp_valid)
        fail($sformatf("a sample taken at edge %0d, %s", cycle, reset_text));
      if (!edge_is_axi)
        return;
      if (axi_awvalid && axi_wvalid && prev_awready && prev_wready)
        fail($sformatf("a write to %04h taken at edge %0d, %s", axi_awaddr, cycle, reset_text));
      if (axi_arvalid && prev_arready)
        fail($sformatf("a read of %04h taken at edge %0d, %s", axi_araddr, cycle, reset_text));
    endfunction

    // axi master

    function void abort_axi();
      if (write_state != CH_IDLE) begin
        ops[write_id].aborted = 1;
        ops[write_id].done = 1;
      end
      if (read_state != CH_IDLE) begin
        ops[read_id].aborted = 1;
        ops[read_id].done = 1;
      end
      foreach (write_queue[i]) begin
        ops[write_queue[i]].aborted = 1;
        ops[write_queue[i]].done = 1;
      end
      foreach (read_queue[i]) begin
        ops[read_queue[i]].aborted = 1;
        ops[read_queue[i]].done = 1;
      end
      write_queue.delete();
      read_queue.delete();
      write_state = CH_IDLE;
      read_state = CH_IDLE;
      axi_awvalid = 0;
      axi_wvalid = 0;
      axi_arvalid = 0;
    endfunction

    function void axi_handshakes();
      if (!edge_is_axi || bench_resetting)
        return;

      if (write_state == CH_ADDRESS) begin
        if (axi_awvalid && axi_wvalid && prev_awready && prev_wready) begin
          ops[write_id].accept_edge = cycle;
          write_state = CH_RESPONSE;
          write_wait = 0;
          note_write_accept(write_id);
        end else begin
          write_wait++;
          if (write_wait > AXI_TIMEOUT)
            fail($sformatf("write to %04h not accepted in %0d axi_clk cycles", ops[write_id].addr, AXI_TIMEOUT));
        end
      end else if (write_state == CH_RESPONSE) begin
        if (prev_bvalid && axi_bready) begin
          ops[write_id].resp = prev_bresp;
          ops[write_id].response_edge = cycle;
          ops[write_id].done = 1;
          write_state = CH_IDLE;
        end else begin
          write_wait++;
          if (write_wait > AXI_TIMEOUT)
            fail($sformatf("no write response for %04h in %0d axi_clk cycles", ops[write_id].addr, AXI_TIMEOUT));
        end
      end

      if (read_state == CH_ADDRESS) begin
        if (axi_arvalid && prev_arready) begin
          ops[read_id].accept_edge = cycle;
          read_state = CH_RESPONSE;
          read_wait = 0;
        end else begin
          read_wait++;
          if (read_wait > AXI_TIMEOUT)
            fail($sformatf("read of %04h not accepted in %0d axi_clk cycles", ops[read_id].addr, AXI_TIMEOUT));
        end
      end else if (read_state == CH_RESPONSE) begin
        if (prev_rvalid && axi_rready) begin
          ops[read_id].resp = prev_rresp;
          ops[read_id].read_data = prev_rdata;
          ops[read_id].response_edge = cycle;
          ops[read_id].done = 1;
          read_state = CH_IDLE;
        end else begin
          read_wait++;
          if (read_wait > AXI_TIMEOUT)
            fail($sformatf("no read response for %04h in %0d axi_clk cycles", ops[read_id].addr, AXI_TIMEOUT));
        end
      end

      // a response not taken by the first axi_clk edge in reset never comes, so the bridge abandons its request
      if (reset_seen) begin
        if (write_state == CH_RESPONSE) begin
          ops[write_id].aborted = 1;
          ops[write_id].done = 1;
          write_state = CH_IDLE;
        end
        if (read_state == CH_RESPONSE) begin
          ops[read_id].aborted = 1;
          ops[read_id].done = 1;
          read_state = CH_IDLE;
        end
      end
    endfunction

    function void drive_axi();
      if (!edge_is_axi)
        return;
      if (bench_resetting) begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_arvalid = 0;
        axi_bready = axi_random.chance(500);
        axi_rready = axi_random.chance(500);
        return;
      end

      if (write_state == CH_IDLE && write_queue.size() > 0) begin
        write_id = write_queue.pop_front();
        ops[write_id].issue_edge = cycle;
        axi_awaddr = 14'(ops[write_id].addr);
        axi_wdata = ops[write_id].data;
        axi_wstrb = 4'(ops[write_id].strobe);
        axi_awvalid = 1;
        wvalid_delay = axi_random.chance(wvalid_lag_permille) ? axi_random.range(1, 3) : 0;
        axi_wvalid = wvalid_delay == 0;
        write_state = CH_ADDRESS;
        write_wait = 0;
      end else if (write_state == CH_ADDRESS) begin
        if (wvalid_delay > 0)
          wvalid_delay--;
        if (wvalid_delay == 0)
          axi_wvalid = 1;
      end else begin
        axi_awvalid = 0;
        axi_wvalid = 0;
        axi_awaddr = 14'(axi_random.next());
        axi_wdata = axi_random.next();
        axi_wstrb = 4'(axi_random.next());
      end

      if (read_state == CH_IDLE && read_queue.size() > 0) begin
        read_id = read_queue.pop_front();
        ops[read_id].issue_edge = cycle;
        axi_araddr = 14'(ops[read_id].addr);
        axi_arvalid = 1;
        read_state = CH_ADDRESS;
        read_wait = 0;
      end else if (read_state != CH_ADDRESS) begin
        axi_arvalid = 0;
        axi_araddr = 14'(axi_random.next());
      end

      axi_bready = axi_random.chance(bready_permille);
      axi_rready = axi_random.chance(rready_permille);
    endfunction

    // bookkeeping that must happen at the edge a write is taken
    function void note_write_accept(int id);
      int addr;
      int data;
      int mask;
      addr = ops[id].addr;
      data = ops[id].data;
      mask = strobe_mask(ops[id].strobe);
      if (addr[1:0] != 0)
        return;

      if (addr == ADDR_CTRL && ops[id].strobe[0]) begin
        case (data & 15)
          CMD_RUN: begin
            if (pm_state == PM_IDLE && !run_pending) begin
              run_pending = 1;
              run_accept_edge = cycle;
              run_status_known = 0;
              if (command_latency >= 0)
                run_act_edge = cycle + command_latency;
            end
          end
          CMD_STOP: begin
            if (pm_state == PM_RUN && !pm_stopped && stop_act_edge < 0 && command_latency >= 0)
              stop_act_edge = cycle + command_latency;
          end
          CMD_SWAP: begin
            if ((pm_state == PM_RUN || pm_state == PM_DRAIN) && !swap_wait && command_latency >= 0) begin
              swap_wait = 1;
              swap_act_edge = cycle + command_latency;
              swap_k_pred = -1;
            end
          end
          CMD_CLEAR: clear_accept_edges.push_back(cycle);
          default: ;
        endcase
      end

      if (addr == ADDR_INT_ENABLE) begin
        irq_enable = ((irq_enable & ~mask) | (data & mask)) & 3;
        irq_settle = 3;
      end
      if (addr == ADDR_INT_STATUS) begin
        status_known_set &= ~(data & mask);
        status_maybe_set = (status_maybe_set & ~(data & mask)) | event_possible;
        irq_settle = 3;
      end
    endfunction

    function void check_irq();
      if (!edge_is_axi || !judging || reset_quiet())
        return;
      status_maybe_set |= event_possible;
      if (irq_settle > 0) begin
        irq_settle--;
        return;
      end
      if ((status_known_set & irq_enable) != 0 && !obs_irq)
        fail($sformatf("irq low with INT_STATUS bits %0h set and enabled %0h", status_known_set, irq_enable));
      if ((status_maybe_set & irq_enable) == 0 && obs_irq)
        fail($sformatf("irq high with no enabled event possible (enable %0h)", irq_enable));
    endfunction

    // sample link and the period model

    function int make_word();
      int x;
      int y;
      int i0;
      int i1;
      int raw0;
      int raw1;
      case (link_bits_mode)
        BITS_ONES: begin
          x = 1;
          y = 1;
        end
        BITS_ZEROS: begin
          x = 0;
          y = 0;
        end
        BITS_ALTERNATE: begin
          x = !link_x1;
          y = link_random.below(2);
        end
        BITS_STICKY: begin
          x = link_random.chance(900) ? link_x1 : !link_x1;
          y = link_random.chance(900) ? link_y1 : !link_y1;
        end
        default: begin
          x = link_random.below(2);
          y = link_random.below(2);
        end
      endcase
      if (link_data_mode == DATA_TARGETS) begin
        i0 = (x << 3) | (link_x1 << 2) | (link_x2 << 1) | y;
        i1 = (y << 3) | (link_y1 << 2) | (link_y2 << 1) | x;
        raw0 = sign_extend(run_target0[i0], 7) - sign_extend(run_offset0, 6);
        raw1 = sign_extend(run_target1[i1], 7) - sign_extend(run_offset1, 6);
        if (link_noise > 0) begin
          raw0 += link_random.range(-link_noise, link_noise) + link_random.range(-link_noise, link_noise);
          raw1 += link_random.range(-link_noise, link_noise) + link_random.range(-link_noise, link_noise);
        end
        if (raw0 < -32)
          raw0 = -32;
        if (raw0 > 31)
          raw0 = 31;
        if (raw1 < -32)
          raw1 = -32;
        if (raw1 > 31)
          raw1 = 31;
      end else begin
        raw0 = link_random.below(64);
        raw1 = link_random.below(64);
      end
      return (raw0 & 63) | ((raw1 & 63) << 6) | (x << 12) | (y << 13) | (link_random.below(4) << 14);
    endfunction

    function void link_transfer();
      int word;
      if (!(prev_smp_ready && smp_valid) || !judging)
        return;
      if (reset_quiet())
        return;
      word = int'(smp_data);
      if (!(pm_state == PM_RUN && !pm_stopped)) begin
        fail("a sample was taken with no run taking samples");
        return;
      end
      link_x2 = link_x1;
      link_x1 = word[12];
      link_y2 = link_y1;
      link_y1 = word[13];
      pm_taken++;
      run_samples++;
      if (run_model_active)
        model.push_word(word, run_offset0, run_offset1);
    endfunction

    function void record_window_count(int value);
      window_count_edges.push_back(cycle);
      window_count_values.push_back(value);
    endfunction

    function void start_period();
      int window;
      previous_start_edge = pm_start;
      previous_start_tags = pm_tags - last_start_tagged;
      last_start_tagged = 0;
      pm_period++;
      pm_start = cycle;
      pm_taken = 0;
      pm_needed = 48;
      if (pm_state == PM_RUN && pm_stopped) begin
        pm_state = PM_DRAIN;
        pm_drain = 1;
      end else if (pm_state == PM_DRAIN) begin
        pm_drain++;
        if (pm_drain == 2)
          drain_two_start = cycle;
        if (pm_drain == 3) begin
          pm_state = PM_ENDING;
          run_status_known = 0;
          return;
        end
      end
      period_starts.push_back(cycle);
      period_samples.push_back(run_samples);

      if (swap_wait && swap_act_edge <= cycle) begin
        swap_wait = 0;
        swap_k_pred = pm_tags;
        swap_k_exact = cycle - swap_act_edge >= 2;
        // a swap acting in cycle 0 of a period may still be taken at that period's start
        swap_k_early = swap_act_edge == previous_start_edge + 1 ? previous_start_tags : -1;
        foreach (clear_accept_edges[i])
          if (cycle >= clear_accept_edges[i] && cycle <= clear_accept_edges[i] + 160)
            swap_k_pred = -1;
      end

      window = pm_period - 2;
      if (window >= 0 && run_samples >= 48 * window + 64) begin
        pm_tags++;
        last_start_tagged = 1;
        record_window_count(pm_tags > 65535 ? 65535 : pm_tags);
      end
    endfunction

    function void period_update();
      bit predicted;
      if (!judging)
        return;
      if (reset_quiet()) begin
        if (reset_seen)
          enter_reset_state();
        return;
      end

      if (pm_state == PM_IDLE && run_pending && run_act_edge == cycle)
        begin_run();

      if (stop_act_edge == cycle) begin
        stop_act_edge = -1;
        if (pm_state == PM_RUN && !pm_stopped) begin
          pm_stopped = 1;
          stop_known_edge = cycle;
          stop_period = pm_period;
          run_status_value = ST_RUNNING | ST_DRAINING;
          run_status_known = 1;
          run_status_edge = cycle;
        end
      end

      if (pm_state == PM_RUN || pm_state == PM_DRAIN)
        if (cycle - 1 - pm_start >= 63 && (pm_taken >= pm_needed || pm_stopped || pm_state == PM_DRAIN))
          start_period();

      predicted = pm_state == PM_RUN && !pm_stopped && pm_taken < pm_needed;

      // the first run calibrates the command latency
      if (pm_state == PM_IDLE && run_pending && command_latency < 0 && obs_smp_ready) begin
        if (!edge_is_axi)
          fail("the run started after a core edge that is not an axi_clk edge");
        command_latency = cycle - run_accept_edge;
        note($sformatf("commands act %0d core cycles after the write is taken", command_latency));
        begin_run();
        predicted = 1;
      end

      if (predicted != obs_smp_ready && !(pm_state == PM_IDLE && run_pending && command_latency < 0))
        fail($sformatf("smp_ready is %0d, expected %0d (period %0d, cycle %0d of it, %0d of %0d samples)",
                       obs_smp_ready, predicted, pm_period, cycle - pm_start, pm_taken, pm_needed));
    endfunction

    function void begin_run();
      swap_wait = 0;
      swap_k_pred = -1;
      run_pending = 0;
      run_act_edge = -1;
      pm_state = PM_RUN;
      pm_start = cycle;
      pm_period = 0;
      pm_taken = 0;
      pm_needed = 64;
      pm_stopped = 0;
      pm_drain = 0;
      pm_tags = 0;
      run_samples = 0;
      drain_two_start = -1;
      stop_known_edge = -1;
      period_starts.delete();
      period_samples.delete();
      period_starts.push_back(cycle);
      period_samples.push_back(0);
      record_window_count(0);
      run_status_value = ST_RUNNING;
      run_status_known = 1;
      run_status_edge = cycle;
    endfunction

    function void drive_reset();
      if (reset_low_left > 0) begin
        rst_drive = 0;
        reset_low_left--;
      end else if (reset_request > 0) begin
        // start so that the first edge with rst_n high is a fabric clock edge, or on request is not
        if (((!fabric_level) == (reset_request % 2 == 0)) != release_off_fabric) begin
          release_off_fabric = 0;
          rst_drive = 0;
          reset_low_left = reset_request - 1;
          reset_request = 0;
          bench_resetting = 1;
          reset_phase = 1;
          abort_axi();
        end
      end else if (reset_plan_edge == cycle + 1) begin
        // the master keeps its transfer until the logic sees reset, or through it where the plan holds it
        rst_drive = 0;
        reset_low_left = reset_plan_length - 1;
        reset_plan_edge = -1;
        reset_phase = 1;
        master_holding = !reset_plan_held;
      end else begin
        rst_drive = 1;
      end
      if (rst_drive)
        bench_resetting = 0;
      if (reset_phase == 1 && reset_seen)
        reset_phase = 2;
      if (reset_phase == 2 && !reset_seen && !reset_seen_before)
        reset_phase = 0;
    endfunction

    // shift edges, one capture edge, then functional mode; the clock period and both test inputs change
    // together in the low phase, and the new period acts from the next rising edge
    function void drive_test();
      if (shift_edges_left > 0) begin
        test_mode = 1;
        scan_en = 1;
        drive_period_ns = shift_period_ns;
        shift_edges_left--;
      end else if (capture_left) begin
        test_mode = 1;
        scan_en = 0;
        capture_left = 0;
      end else begin
        test_mode = 0;
        scan_en = 0;
        drive_period_ns = period_ns;
      end
    endfunction

    function void drive_link();
      if (link_gap_left > 0) begin
        link_gap_left--;
        smp_valid = 0;
      end else if (link_enable && link_random.chance(link_gap_permille)) begin
        link_gap_left = link_random.range(1, link_gap_max) - 1;
        smp_valid = 0;
      end else begin
        smp_valid = link_enable && link_random.chance(link_valid_permille);
      end
      smp_data = 16'(make_word());
    endfunction


    function void tick();
      cycle++;
      port_edge = pin_axi_edge;
      pin_axi_edge = EDGE_NONE;
      edge_is_axi = port_edge == EDGE_RISE;
      if (fabric_level)
        fabric_parity = cycle & 1;
      sample_reset();
      follow_axi_clock();
      observe();
      if (drain_watch && drain_irq_edge < 0 && obs_irq)
        drain_irq_edge = cycle;
      check_reset_transfers();
      if (master_holding && reset_seen) begin
        master_holding = 0;
        bench_resetting = 1;
        abort_axi();
      end
      axi_handshakes();
      if (judging)
        check_outputs();
      check_irq();
      link_transfer();
      period_update();
      drive_reset();
      drive_link();
      drive_axi();
      drive_test();
      scan_in = 8'(link_random.next());
      save_observation();
      if (cycle > cycle_limit) begin
        fail($sformatf("watchdog: %0d cycles", cycle_limit));
        if (!stopping)
          $display("BENCH FAIL");
        stopping = 1;
        $finish;
      end
      ->tick_done;
    endfunction

    // main-thread helpers

    task automatic wait_cycles(int count);
      repeat (count) @(tick_done);
    endtask

    function int issue_write(int addr, int data, int strobe);
      axi_op_t op;
      op.write = 1;
      op.addr = addr;
      op.data = data;
      op.strobe = strobe;
      op.resp = -1;
      op.read_data = 0;
      op.issue_edge = -1;
      op.accept_edge = -1;
      op.response_edge = -1;
      op.done = 0;
      op.aborted = 0;
      ops.push_back(op);
      write_queue.push_back(ops.size() - 1);
      return ops.size() - 1;
    endfunction

    function int issue_read(int addr);
      axi_op_t op;
      op.write = 0;
      op.addr = addr;
      op.data = 0;
      op.strobe = 0;
      op.resp = -1;
      op.read_data = 0;
      op.issue_edge = -1;
      op.accept_edge = -1;
      op.response_edge = -1;
      op.done = 0;
      op.aborted = 0;
      ops.push_back(op);
      read_queue.push_back(ops.size() - 1);
      return ops.size() - 1;
    endfunction

    task automatic wait_op(int id);
      while (!ops[id].done)
        @(tick_done);
    endtask

    task automatic axi_write(int addr, int data, int strobe, output int resp);
      int id;
      id = issue_write(addr, data, strobe);
      wait_op(id);
      if (ops[id].aborted)
        fail($sformatf("bench: write to %04h cut short by a reset", addr));
      resp = ops[id].resp;
    endtask

    task automatic axi_read(int addr, output int data, output int resp);
      int id;
      id = issue_read(addr);
      wait_op(id);
      if (ops[id].aborted)
        fail($sformatf("bench: read of %04h cut short by a reset", addr));
      data = ops[id].read_data;
      resp = ops[id].resp;
    endtask

    function string resp_name(int resp);
      return resp == RESP_OKAY ? "OKAY" : resp == RESP_SLVERR ? "SLVERR" : $sformatf("%0d", resp);
    endfunction

    task automatic write_expect(int addr, int data, int strobe, int expected, string what);
      int resp;
      axi_write(addr, data, strobe, resp);
      if (resp != expected)
        fail($sformatf("%s: write %08h to %04h strobe %0h returned %s, expected %s", what, data, addr, strobe,
                       resp_name(resp), resp_name(expected)));
      if (resp == RESP_OKAY)
        shadow_write(addr, data, strobe);
    endtask

    function void shadow_write(int addr, int data, int strobe);
      int mask;
      if (addr >= 'h100 || addr[1:0] != 0 || addr == ADDR_INT_STATUS)
        return;
      mask = register_mask(addr) & strobe_mask(strobe);
      reg_shadow[addr >> 2] = (reg_shadow[addr >> 2] & ~mask) | (data & mask);
    endfunction

    task automatic reg_write(int addr, int data);
      write_expect(addr, data, 15, RESP_OKAY, "register write");
    endtask

    task automatic read_expect(int addr, int expected, int expected_resp, string what);
      int data;
      int resp;
      axi_read(addr, data, resp);
      if (resp != expected_resp || data != expected)
        fail($sformatf("%s: read of %04h returned %08h %s, expected %08h %s", what, addr, data, resp_name(resp),
                       expected, resp_name(expected_resp)));
    endtask

    task automatic check_register(int addr);
      read_expect(addr, reg_shadow[addr >> 2], RESP_OKAY, "register");
    endtask

    // status and interrupt reads

    function int window_count_at(int edge_number);
      int value;
      value = 0;
      foreach (window_count_edges[i])
        if (window_count_edges[i] <= edge_number)
          value = window_count_values[i];
      return value;
    endfunction

    task automatic read_status(output int value);
      int id;
      int low;
      int high;
      id = issue_read(ADDR_STATUS);
      wait_op(id);
      value = ops[id].read_data;
      if (ops[id].resp != RESP_OKAY) begin
        fail($sformatf("STATUS read returned %s", resp_name(ops[id].resp)));
        return;
      end
      if ((value & 'h0000ffe0) != 0)
        fail($sformatf("STATUS reserved bits set: %08h", value));
      if ((value & ST_DRAINING) && !(value & ST_RUNNING))
        fail($sformatf("STATUS shows DRAINING without RUNNING: %08h", value));
      if (run_status_known && run_status_edge < ops[id].issue_edge - 4
          && (value & (ST_RUNNING | ST_DRAINING)) != run_status_value)
        fail($sformatf("STATUS RUNNING/DRAINING %0d, expected %0d", value & 3, run_status_value));
      if (fill_set_known && !swap_outstanding && ((value >> 2) & 1) != fill_set)
        fail($sformatf("STATUS.ACTIVE_SET %0d, expected %0d", (value >> 2) & 1, fill_set));
      if (!swap_outstanding && auto_interval == 0 && (value & ST_SWAP_PENDING))
        fail("STATUS.SWAP_PENDING set with no swap requested");
      if (!clear_outstanding && (value & ST_CLEAR_BUSY))
        fail("STATUS.CLEAR_BUSY set with no clear running");
      if (clear_outstanding && clear_act_edge >= 0 && ops[id].response_edge < clear_act_edge + 120
          && ops[id].issue_edge > clear_act_edge + 8 && !(value & ST_CLEAR_BUSY))
        fail($sformatf("STATUS.CLEAR_BUSY low %0d cycles into a clear", ops[id].issue_edge - clear_act_edge));
      if (clear_outstanding && clear_act_edge >= 0 && ops[id].issue_edge > clear_act_edge + 150
          && (value & ST_CLEAR_BUSY))
        fail($sformatf("STATUS.CLEAR_BUSY still high %0d cycles after the clear", ops[id].issue_edge - clear_act_edge));
      low = window_count_at(ops[id].issue_edge - 8);
      high = window_count_at(ops[id].response_edge);
      if (low > high) begin
        // a run started inside the read
        low = 0;
      end
      if (((value >> 16) & 'hffff) < low || ((value >> 16) & 'hffff) > high)
        fail($sformatf("STATUS.WINDOW_COUNT %0d, expected %0d to %0d", (value >> 16) & 'hffff, low, high));
    endtask

    task automatic read_int_status(output int value);
      int resp;
      axi_read(ADDR_INT_STATUS, value, resp);
      if (resp != RESP_OKAY)
        fail($sformatf("INT_STATUS read returned %s", resp_name(resp)));
      if ((value & ~3) != 0)
        fail($sformatf("INT_STATUS reserved bits set: %08h", value));
      if ((value & ~status_maybe_set & 3) != 0)
        fail($sformatf("INT_STATUS %0h has an event bit set that no event explains", value));
      if ((status_known_set & ~value) != 0)
        fail($sformatf("INT_STATUS %0h lost a sticky bit (known %0h)", value, status_known_set));
      status_known_set |= value & 3;
      if (irq_settle < 2)
        irq_settle = 2;
    endtask

    task automatic clear_int_status(int bits);
      write_expect(ADDR_INT_STATUS, bits, 15, RESP_OKAY, "INT_STATUS clear");
    endtask

    // poll INT_STATUS until all bits of mask are set; returns the value seen
    task automatic wait_event(int mask, int limit, string what, output int value);
      int start;
      start = cycle;
      value = 0;
      while ((value & mask) != mask) begin
        read_int_status(value);
        if (cycle - start > limit) begin
          fail($sformatf("%s: no event %0h within %0d cycles", what, mask, limit));
          return;
        end
      end
    endtask

    // histogram access

    function int hist_address(int set, int index);
      return (set ? ADDR_HIST1 : ADDR_HIST0) + 4 * index;
    endfunction

    task automatic hist_read(int set, int index, output int unsigned value, output int resp);
      int data;
      axi_read(hist_address(set, index), data, resp);
      value = data;
    endtask

    // a preload of the set firmware may access; the shadow follows an OKAY
    task automatic preload(int set, int index, int unsigned value, int strobe, int expected, output int resp);
      int mask;
      axi_write(hist_address(set, index), value, strobe, resp);
      if (expected >= 0 && resp != expected)
        fail($sformatf("preload of set %0d %s returned %s, expected %s", set, counter_name(index), resp_name(resp),
                       resp_name(expected)));
      if (resp == RESP_OKAY) begin
        mask = strobe_mask(strobe);
        hist_shadow[set][index] = (hist_shadow[set][index] & ~mask) | (value & mask);
        touched[set][index] = 1;
      end
    endtask

    // read back a set released by a swap; the windows next_window .. k - 1 must be in it
    task automatic reconcile(int set, bit full, bit expect_all, int extra);
      bit chosen [1024];
      int unsigned values [1024];
      int unsigned expected [1024];
      int unsigned total;
      int last;
      int found;
      int resp;
      int mismatches;

      for (int i = 0; i < 1024; i++) begin
        chosen[i] = full || touched[set][i];
        expected[i] = hist_shadow[set][i];
      end
      last = model.windows;
      for (int w = next_window; w < last; w++)
        for (int i = 0; i < INCREMENTS; i++)
          chosen[model.increments[INCREMENTS * w + i]] = 1;
      for (int i = 0; i < extra; i++)
        chosen[stimulus.below(1024)] = 1;

      total = 0;
      for (int i = 0; i < 1024; i++) begin
        values[i] = hist_shadow[set][i];
        if (chosen[i]) begin
          hist_read(set, i, values[i], resp);
          if (resp != RESP_OKAY) begin
            fail($sformatf("read of set %0d %s returned %s while the set is free", set, counter_name(i),
                           resp_name(resp)));
            return;
          end
          total += values[i] - hist_shadow[set][i];
        end
      end

      if (total % INCREMENTS != 0) begin
        fail($sformatf("set %0d gained %0d counts, not a whole number of windows", set, total));
        found = next_window + total / INCREMENTS;
      end else begin
        found = next_window + total / INCREMENTS;
      end
      if (found > last) begin
        fail($sformatf("set %0d gained %0d counts, more than windows %0d to %0d hold", set, total, next_window,
                       last - 1));
        found = last;
      end
      if (expect_all && found != last)
        fail($sformatf("set %0d holds windows %0d to %0d, expected up to %0d", set, next_window, found - 1,
                       last - 1));

      for (int w = next_window; w < found; w++)
        for (int i = 0; i < INCREMENTS; i++)
          expected[model.increments[INCREMENTS * w + i]] += 1;
      mismatches = 0;
      for (int i = 0; i < 1024; i++)
        if (chosen[i] && values[i] != expected[i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("set %0d %s holds %0d, expected %0d (windows %0d to %0d)", set, counter_name(i),
                           values[i], expected[i], next_window, found - 1));
        end
      note($sformatf("set %0d holds windows %0d to %0d of this run, %0d counters read", set,
               next_window, found - 1, count_chosen(chosen)));

      last_reconciled_found = found;
      for (int i = 0; i < 1024; i++) begin
        hist_shadow[set][i] = expected[i];
        touched[set][i] = 0;
      end
      next_window = found;
      set_pending[set] = 0;
    endtask

    int last_reconciled_found;

    function int count_chosen(bit chosen [1024]);
      int count;
      count = 0;
      for (int i = 0; i < 1024; i++)
        count += chosen[i];
      return count;
    endfunction

    // with a swap interval, window i lies in set first ^ (i / N) % 2
    task automatic reconcile_interval(int set, bit full, int extra);
      bit chosen [1024];
      int unsigned expected [1024];
      int unsigned value;
      int resp;
      int mismatches;
      int windows_in_set;

      windows_in_set = 0;
      for (int i = 0; i < 1024; i++) begin
        chosen[i] = full || touched[set][i];
        expected[i] = hist_shadow[set][i];
      end
      for (int w = 0; w < model.windows; w++)
        if ((auto_first_set ^ ((w / auto_interval) & 1)) == set) begin
          windows_in_set++;
          for (int i = 0; i < INCREMENTS; i++) begin
            chosen[model.increments[INCREMENTS * w + i]] = 1;
            expected[model.increments[INCREMENTS * w + i]] += 1;
          end
        end
      for (int i = 0; i < extra; i++)
        chosen[stimulus.below(1024)] = 1;
      mismatches = 0;
      for (int i = 0; i < 1024; i++)
        if (chosen[i]) begin
          hist_read(set, i, value, resp);
          if (resp != RESP_OKAY) begin
            fail($sformatf("read of set %0d %s returned %s", set, counter_name(i), resp_name(resp)));
            return;
          end
          if (value != expected[i]) begin
            mismatches++;
            if (mismatches <= 4)
              fail($sformatf("set %0d %s holds %0d, expected %0d (swap interval %0d)", set, counter_name(i), value,
                             expected[i], auto_interval));
          end
        end
      note($sformatf("set %0d holds its %0d windows of swap interval %0d, %0d counters read", set,
               windows_in_set, auto_interval, count_chosen(chosen)));
      for (int i = 0; i < 1024; i++) begin
        hist_shadow[set][i] = expected[i];
        touched[set][i] = 0;
      end
      set_pending[set] = 0;
    endtask

    // commands

    task automatic apply_reset(int length);
      reset_request = length;
      @(tick_done);
      while (reset_request > 0 || reset_phase != 0)
        @(tick_done);
      wait_cycles(2);
      forget_state();
    endtask

    // released between two fabric edges, against the integration rule, so the divider's phase moves
    task automatic apply_reset_off_fabric(int length);
      release_off_fabric = 1;
      apply_reset(length);
    endtask

    // what a reset leaves: set 0 fills, and the counters are unknown until cleared
    function void forget_state();
      swap_outstanding = 0;
      clear_outstanding = 0;
      fill_set = 0;
      fill_set_known = 1;
      auto_interval = 0;
      for (int s = 0; s < 2; s++)
        for (int i = 0; i < 1024; i++) begin
          touched[s][i] = 0;
          hist_shadow[s][i] = 0;
        end
    endfunction

    task automatic clear_access_set();
      int id;
      int value;
      int start;
      id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY) begin
        fail($sformatf("CLEAR returned %s", resp_name(ops[id].resp)));
        return;
      end
      clear_outstanding = 1;
      clear_act_edge = ops[id].accept_edge + (command_latency >= 0 ? command_latency : 0);
      start = cycle;
      value = ST_CLEAR_BUSY;
      while (value & ST_CLEAR_BUSY) begin
        read_status(value);
        if (cycle - start > 400) begin
          fail("CLEAR_BUSY did not fall");
          break;
        end
      end
      clear_outstanding = 0;
      for (int i = 0; i < 1024; i++) begin
        hist_shadow[!fill_set][i] = 0;
        touched[!fill_set][i] = 0;
      end
    endtask

    // swap with no run active: at once
    task automatic swap_idle();
      int value;
      int id;
      clear_int_status(INT_SWAP_DONE);
      event_possible |= INT_SWAP_DONE;
      swap_outstanding = 1;
      id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail($sformatf("SWAP returned %s", resp_name(ops[id].resp)));
      wait_acted(id);
      read_int_status(value);
      if (!(value & INT_SWAP_DONE))
        fail("a swap with no run active did not complete at once");
      wait_event(INT_SWAP_DONE, 200, "idle swap", value);
      event_possible &= ~INT_SWAP_DONE;
      swap_outstanding = 0;
      fill_set = !fill_set;
      clear_int_status(INT_SWAP_DONE);
      read_status(value);
    endtask

    // until two cycles after the command of a write has acted
    task automatic wait_acted(int id);
      while (cycle < ops[id].accept_edge + command_latency_or_zero() + 2)
        @(tick_done);
    endtask

// both sets zero, firmware owns set 0 and set 1 fills
    task automatic bring_up(bit all_registers);
      int value;
      if (all_registers)
        for (int addr = 0; addr < 'h100; addr += 4)
          read_expect(addr, 0, RESP_OKAY, "reset value");
      read_status(value);
      if (value != 0)
        fail($sformatf("STATUS after reset %08h, expected 0", value));
      read_int_status(value);
      clear_access_set();
      swap_idle();
      clear_access_set();
      next_window = 0;
    endtask

    // configuration and runs

    function void pr_targets(int scale0, int scale1);
      for (int i = 0; i < 16; i++) begin
        int a;
        int s3;
        int s2;
        int b;
        a = (i >> 3) & 1;
        s3 = (i >> 2) & 1;
        s2 = (i >> 1) & 1;
        b = i & 1;
        reg_target_plan0[i] = (scale0 * (12 * (2 * a - 1) + 6 * (2 * s3 - 1) + 3 * (2 * s2 - 1) + 2 * (2 * b - 1))) / 4;
        // reader 1 index is {b, s1, s0, a}
        reg_target_plan1[i] = (scale1 * (11 * (2 * a - 1) + 5 * (2 * s3 - 1) + 2 * (2 * s2 - 1) - (2 * b - 1))) / 4;
      end
    endfunction

    int reg_target_plan0 [16];
    int reg_target_plan1 [16];

    task automatic configure(int offset0, int offset1, int scale, int bin_shift, int interval);
      reg_write(ADDR_OFFSET0, offset0 & 63);
      reg_write(ADDR_OFFSET1, offset1 & 63);
      reg_write(ADDR_SCALE, scale);
      reg_write(ADDR_BIN_SHIFT, bin_shift);
      reg_write(ADDR_SWAP_INTERVAL, interval);
      for (int i = 0; i < 16; i++) begin
        reg_write(ADDR_TARGET0 + 4 * i, (reg_target_plan0[i] + sign_extend(offset0, 6)) & 127);
        reg_write(ADDR_TARGET1 + 4 * i, (reg_target_plan1[i] + sign_extend(offset1, 6)) & 127);
      end
    endtask

    function void flat_targets();
      for (int i = 0; i < 16; i++) begin
        reg_target_plan0[i] = 0;
        reg_target_plan1[i] = 0;
      end
    endfunction

    task automatic start_run();
      int id;
      for (int i = 0; i < 16; i++) begin
        run_target0[i] = reg_shadow[(ADDR_TARGET0 >> 2) + i];
        run_target1[i] = reg_shadow[(ADDR_TARGET1 >> 2) + i];
      end
      run_offset0 = reg_shadow[ADDR_OFFSET0 >> 2];
      run_offset1 = reg_shadow[ADDR_OFFSET1 >> 2];
      auto_interval = reg_shadow[ADDR_SWAP_INTERVAL >> 2];
      auto_first_set = fill_set;
      model.configure(run_target0, run_target1, reg_shadow[ADDR_SCALE >> 2], reg_shadow[ADDR_BIN_SHIFT >> 2]);
      model.start_run();
      run_model_active = 1;
      next_window = 0;
      set_pending[fill_set] = 1;
      if (auto_interval != 0) begin
        set_pending[!fill_set] = 1;
        event_possible |= INT_SWAP_DONE;
        fill_set_known = 0;
      end
      id = issue_write(ADDR_CTRL, CMD_RUN, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail($sformatf("RUN returned %s", resp_name(ops[id].resp)));
      while (pm_state != PM_RUN) begin
        @(tick_done);
        if (cycle - ops[id].accept_edge > 60) begin
          fail("smp_ready did not rise after RUN");
          break;
        end
      end
    endtask

    task automatic wait_windows(int count);
      int start;
      start = cycle;
      while (run_samples < 48 * count + 16) begin
        @(tick_done);
        if (cycle - start > 200 * count + 2000) begin
          fail($sformatf("link took only %0d samples", run_samples));
          break;
        end
      end
    endtask

    task automatic stop_run();
      event_possible |= INT_DRAIN_DONE;
      arm_drain_watch(-1);
      write_expect(ADDR_CTRL, CMD_STOP, 15, RESP_OKAY, "STOP");
    endtask

    // with DRAIN_DONE the only enabled event, the next irq edge times the drain
    function void arm_drain_watch(int stop_cycle);
      drain_watch = irq_enable == INT_DRAIN_DONE && !obs_irq && irq_settle == 0;
      drain_irq_edge = -1;
      drain_stop_cycle = stop_cycle;
    endfunction

    function bit is_axi_edge(int edge_number);
      return (edge_number & 1) == axi_parity;
    endfunction

    // the drain-done event follows the start of the second drain period at a fixed latency, and irq
    // rises at the first axi_clk edge that sees it
    function void check_drain_timing();
      int fits;
      int latency;
      drain_watch = 0;
      if (drain_irq_edge < 0) begin
        fail("DRAIN_DONE is the only enabled event, yet irq did not rise during the drain");
        return;
      end
      if (drain_two_start < 0) begin
        fail("bench: DRAIN_DONE with no second drain period in the period model");
        return;
      end
      latency = drain_irq_edge - drain_two_start;
      fits = 0;
      for (int k = 0; k < 256; k++) begin
        if (drain_latency_fits[k] && (is_axi_edge(drain_two_start + k) ? drain_two_start + k
                                                                       : drain_two_start + k + 1) != drain_irq_edge)
          drain_latency_fits[k] = 0;
        fits += drain_latency_fits[k];
      end
      drain_timings++;
      note($sformatf("irq rose %0d cycles after the second drain period started (STOP in cycle %0d)", latency,
               drain_stop_cycle));
      if (fits == 0)
        fail($sformatf("DRAIN_DONE %0d cycles into the second drain period (STOP in cycle %0d), unlike the %0d before",
                       latency, drain_stop_cycle, drain_timings - 1));
    endfunction

    // wait for the drain, then check the run's end state
    task automatic finish_run();
      int value;
      int seen;
      wait_event(INT_DRAIN_DONE, 2000, "drain", value);
      seen = ops[ops.size() - 1].response_edge;
      if (drain_watch)
        check_drain_timing();
      if (drain_two_start >= 0 && seen < drain_two_start + 56)
        fail($sformatf("DRAIN_DONE seen at %0d, before the second drain period's decoding ends (%0d)", seen,
                       drain_two_start + 56));
      event_possible &= ~INT_DRAIN_DONE;
      clear_int_status(INT_DRAIN_DONE);
      pm_state = PM_IDLE;
      run_status_value = 0;
      run_status_known = 1;
      run_status_edge = cycle;
      run_model_active = 0;
      link_enable = 0;
      read_status(value);
      if (((value >> 16) & 'hffff) != model.windows)
        fail($sformatf("WINDOW_COUNT %0d after the drain, the run kept %0d windows", (value >> 16) & 'hffff,
                       model.windows));
      if (auto_interval != 0) begin
        event_possible &= ~INT_SWAP_DONE;
        fill_set = (value >> 2) & 1;
        fill_set_known = 1;
        if (fill_set != expected_interval_set())
          fail($sformatf("ACTIVE_SET %0d after %0d windows of interval %0d, expected %0d", fill_set, model.windows,
                         auto_interval, expected_interval_set()));
        clear_int_status(INT_SWAP_DONE);
      end
      note($sformatf("run ended, %0d samples, %0d windows kept", run_samples, model.windows));
    endtask

    // automatic swaps: one at each period start with N windows tagged, also one with no window to follow
    function int expected_interval_set();
      int swaps;
      int windows;
      windows = model.windows;
      if (windows == 0)
        return auto_first_set;
      swaps = (windows - 1) / auto_interval;
      if (run_samples < 48 * windows + 64 && windows % auto_interval == 0 && dropped_window_tag_slot())
        swaps++;
      return auto_first_set ^ (swaps & 1);
    endfunction

    // the second drain period starts for a dropped window, so an automatic swap can fall there
    function bit dropped_window_tag_slot();
      return stop_known_edge >= 0 && model.windows == stop_period;
    endfunction

    // read back everything the run left, with a swap to free the filling set
    task automatic settle_sets(bit full, int extra);
      if (auto_interval != 0) begin
        reconcile_interval(!fill_set, full, extra);
        swap_idle();
        reconcile_interval(!fill_set, full, extra);
        auto_interval = 0;
        return;
      end
      if (set_pending[!fill_set])
        reconcile(!fill_set, full, 0, extra);
      swap_idle();
      reconcile(!fill_set, full, 1, extra);
    endtask

    // swap during a run, then the read-back of the released set

    task automatic swap_running(bit spin_preload, int extra);
      int id;
      int value;
      int released;
      id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail($sformatf("SWAP returned %s", resp_name(ops[id].resp)));
      complete_swap(spin_preload, extra);
    endtask

    task automatic complete_swap(bit spin_preload, int extra);
      int value;
      int released;
      int resp;
      int index;
      int unsigned data;
      int start;

      // preload the set being handed over until the slave refuses, then retry on the set released
      if (spin_preload) begin
        start = cycle;
        resp = RESP_OKAY;
        while (resp == RESP_OKAY && cycle - start < 600) begin
          index = counter_index(stimulus.below(4), 96 + stimulus.below(16), stimulus.below(2));
          data = stimulus.next();
          preload(!fill_set, index, data, 15, -1, resp);
        end
        if (resp == RESP_OKAY)
          fail("preloads were never refused while the swap completed");
        read_status(value);
        if (((value >> 2) & 1) == fill_set)
          fail("a preload was refused, yet ACTIVE_SET has not changed");
      end

      wait_event(INT_SWAP_DONE, 1200, "swap", value);
      released = fill_set;
      fill_set = !fill_set;
      swap_outstanding = 0;
      event_possible &= ~INT_SWAP_DONE;
      clear_int_status(INT_SWAP_DONE);
      read_status(value);
      reconcile(released, 0, 0, extra);
      set_pending[fill_set] = 1;
      // firmware retries the refused preload on the set it now owns
      if (spin_preload) begin
        preload(released, index, data, 15, RESP_OKAY, resp);
        preload_retries++;
      end
      if (swap_k_pred >= 0 && last_reconciled_found != swap_k_early) begin
        if (swap_k_exact && last_reconciled_found != swap_k_pred)
          fail($sformatf("the swap split the windows at %0d, the period model gives %0d", last_reconciled_found,
                         swap_k_pred));
        if (!swap_k_exact && (last_reconciled_found < swap_k_pred || last_reconciled_found > swap_k_pred + 1))
          fail($sformatf("the swap split the windows at %0d, the period model gives %0d or %0d",
                         last_reconciled_found, swap_k_pred, swap_k_pred + 1));
      end
      swap_k_pred = -1;
    endtask

    int preload_retries;

    // tests

    task automatic test_workload();
      int value;
      int first;
      int last;
      int windows;
      bring_up(0);
      pr_targets(4, 4);
      configure(3, -2, 2, 1, 40);
      reg_write(ADDR_INT_ENABLE, 3);
      link_data_mode = DATA_TARGETS;
      link_noise = 3;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      link_enable = 1;
      $display("FIGURE workload_start_ns %0d", int'(cycle * period_ns));
      start_run();
      windows = 160;
      while (run_samples < 48 * windows + 16) begin
        read_status(value);
        wait_cycles(40);
      end
      stop_run();
      $display("FIGURE workload_end_ns %0d", int'(cycle * period_ns));
      first = 4;
      last = period_starts.size() - 2;
      pairs_figure = 64.0 * (period_samples[last] - period_samples[first])
                     / (period_starts[last] - period_starts[first]);
      $display("FIGURE pairs_per_64_cycles %0.2f", pairs_figure);
      if (pairs_figure < 48.0)
        fail($sformatf("%0.2f pairs per 64 cycles with the link always valid, 48 required", pairs_figure));
      finish_run();
      settle_sets(0, 16);
    endtask

    task automatic test_stalls();
      int value;
      bring_up(0);
      for (int run = 0; run < 5; run++) begin
        pr_targets(3 + stimulus.below(3), 3 + stimulus.below(3));
        configure(stimulus.range(-6, 6), stimulus.range(-6, 6), stimulus.below(4), stimulus.below(4), 0);
        link_data_mode = run == 4 ? DATA_UNIFORM : DATA_TARGETS;
        link_noise = stimulus.range(1, 5);
        link_bits_mode = run == 3 ? BITS_STICKY : BITS_RANDOM;
        link_valid_permille = stimulus.range(400, 1000);
        link_gap_permille = stimulus.range(0, 40);
        link_gap_max = stimulus.range(1, 40);
        link_enable = 1;
        bready_permille = stimulus.range(500, 1000);
        rready_permille = stimulus.range(500, 1000);
        start_run();
        wait_windows(stimulus.range(3, 9));
        case (run % 3)
          0: begin
            // mid-window: ready still high
            while (!obs_smp_ready || pm_taken < 20)
              @(tick_done);
          end
          1: begin
            // window complete, period still running; a slow link never leaves such a gap
            link_valid_permille = 1000;
            link_gap_permille = 0;
            wait_period_start();
            while (obs_smp_ready)
              @(tick_done);
          end
          default: wait_cycles(stimulus.below(64));
        endcase
        stop_run();
        if (run == 2) begin
          // a second STOP while draining, and RUN refused while draining
          write_expect(ADDR_CTRL, CMD_STOP, 15, RESP_OKAY, "STOP while draining");
          write_expect(ADDR_CTRL, CMD_RUN, 15, RESP_SLVERR, "RUN while draining");
        end
        finish_run();
        // STOP with no run has no effect
        write_expect(ADDR_CTRL, CMD_STOP, 15, RESP_OKAY, "STOP with no run");
        wait_cycles(8);
        read_status(value);
        settle_sets(run == 4, 8);
      end
    endtask

    // full-range targets, extreme offsets and every shift, for the widest metric spreads
    task automatic test_extremes();
      int value;
      bring_up(0);
      model.check_modular = 1;
      for (int run = 0; run < 6; run++) begin
        for (int i = 0; i < 16; i++) begin
          reg_target_plan0[i] = stimulus.range(-64, 63);
          reg_target_plan1[i] = stimulus.range(-64, 63);
          if (run == 0) begin
            reg_target_plan0[i] = i[3] ? 63 : -64;
            reg_target_plan1[i] = i[0] ? -64 : 63;
          end
        end
        configure(run < 2 ? (run == 0 ? -32 : 31) : stimulus.range(-32, 31),
                  run < 2 ? (run == 0 ? 31 : -32) : stimulus.range(-32, 31),
                  run == 0 ? 0 : run == 5 ? 15 : stimulus.below(16), run == 1 ? 7 : stimulus.below(8), 0);
        for (int i = 0; i < 16; i++) begin
          // configure adds the offset; these targets stand as drawn
          reg_write(ADDR_TARGET0 + 4 * i, reg_target_plan0[i] & 127);
          reg_write(ADDR_TARGET1 + 4 * i, reg_target_plan1[i] & 127);
        end
        link_data_mode = run < 4 ? DATA_UNIFORM : DATA_TARGETS;
        link_noise = 6;
        link_bits_mode = run == 3 ? BITS_STICKY : BITS_RANDOM;
        link_valid_permille = stimulus.range(700, 1000);
        link_gap_permille = stimulus.below(10);
        link_gap_max = 8;
        link_enable = 1;
        start_run();
        wait_windows(stimulus.range(5, 10));
        stop_run();
        finish_run();
        settle_sets(run == 2, 16);
      end
      note($sformatf("largest candidate spread %0d, largest llr %0d", model.largest_spread, model.largest_llr));
    endtask

    task automatic test_noise_free();
      int unsigned earlier [2][1024];
      int scales [4] = '{0, 1, 2, 0};
      int shifts [4] = '{0, 3, 7, 1};
      bring_up(0);
      model.keep_llrs = 1;
      for (int run = 0; run < 4; run++) begin
        pr_targets(4, 4);
        configure(stimulus.range(-8, 8), stimulus.range(-8, 8), scales[run], shifts[run], 0);
        link_data_mode = DATA_TARGETS;
        link_noise = 0;
        link_bits_mode = run == 3 ? BITS_STICKY : BITS_RANDOM;
        link_valid_permille = run == 0 ? 1000 : 800;
        link_gap_permille = 5;
        link_gap_max = 20;
        link_enable = 1;
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 1024; i++)
            earlier[s][i] = hist_shadow[s][i];
        start_run();
        wait_windows(6);
        stop_run();
        finish_run();
        settle_sets(run == 0, 0);
        for (int i = 0; i < model.llr0.size(); i++) begin
          int sample;
          sample = 48 * (i / 48) + 8 + i % 48;
          if ((model.sample_x[sample] ? model.llr0[i] <= 0 : model.llr0[i] >= 0)
              || (model.sample_y[sample] ? model.llr1[i] <= 0 : model.llr1[i] >= 0))
            fail($sformatf("model: noise-free llr %0d, %0d at sample %0d has the wrong sign", model.llr0[i],
                           model.llr1[i], sample));
        end
        // every llr carries the sign of its written bit
        for (int s = 0; s < 2; s++)
          for (int i = 0; i < 1024; i++)
            if (hist_shadow[s][i] != earlier[s][i]) begin
              int group;
              int bin;
              group = i >> 8;
              bin = (i >> 1) & 127;
              if ((group[0] && bin < 64) || (!group[0] && bin > 63))
                fail($sformatf("noise-free run %0d counted %s: the llr sign disagrees with the written bit", run,
                               counter_name(i)));
            end
      end
    endtask

    task automatic test_config_lock();
      int value;
      int addr;
      int old;
      int plan [$];
      bring_up(0);
      pr_targets(4, 3);
      configure(5, -3, 1, 2, 0);
      link_data_mode = DATA_TARGETS;
      link_noise = 2;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 900;
      link_gap_permille = 0;
      link_enable = 1;
      for (int addr = 0; addr < 'h100; addr += 4)
        if (locked_register(addr))
          plan.push_back(addr);
      if (plan.size() != 37)
        fail($sformatf("bench: %0d locked registers listed, the map has 37", plan.size()));
      start_run();
      foreach (plan[i]) begin
        addr = plan[i];
        old = reg_shadow[addr >> 2];
        write_expect(addr, old ^ register_mask(addr), 15, RESP_SLVERR, "locked register during a run");
        if (i % 4 == 0)
          check_register(addr);
      end
      write_expect(ADDR_INT_ENABLE, 2, 15, RESP_OKAY, "INT_ENABLE during a run");
      write_expect(ADDR_INT_ENABLE, 0, 15, RESP_OKAY, "INT_ENABLE during a run");
      wait_windows(5);
      stop_run();
      // still refused while draining
      write_expect(ADDR_SCALE, 7, 15, RESP_SLVERR, "locked register while draining");
      write_expect(ADDR_TARGET1 + 20, 1, 1, RESP_SLVERR, "locked register while draining");
      write_expect(ADDR_SWAP_INTERVAL, 1, 3, RESP_SLVERR, "locked register while draining");
      finish_run();
      foreach (plan[i])
        check_register(plan[i]);
      settle_sets(1, 0);
      // writable again, and the new values act
      pr_targets(3, 4);
      configure(-4, 6, 0, 0, 0);
      foreach (plan[i])
        if (i % 3 == 0)
          check_register(plan[i]);
      link_enable = 1;
      start_run();
      wait_windows(4);
      stop_run();
      finish_run();
      settle_sets(0, 32);
    endtask

    task automatic test_registers();
      int value;
      int resp;
      int id;
      int other;
      int status_id;
      int unsigned data;
      int plan [$];

      bring_up(1);

      // every register, random values and byte strobes
      for (int addr = 0; addr < 'h100; addr += 4)
        if (register_mask(addr) != 0)
          plan.push_back(addr);
      foreach (plan[i]) begin
        write_expect(plan[i], stimulus.next(), 15, RESP_OKAY, "register");
        check_register(plan[i]);
        write_expect(plan[i], stimulus.next(), 1 << stimulus.below(4), RESP_OKAY, "register byte");
        check_register(plan[i]);
        write_expect(plan[i], stimulus.next(), 0, RESP_OKAY, "register no strobe");
        check_register(plan[i]);
      end
      write_expect(ADDR_SWAP_INTERVAL, 'h1234abcd, 2, RESP_OKAY, "SWAP_INTERVAL high byte");
      check_register(ADDR_SWAP_INTERVAL);
      write_expect(ADDR_SWAP_INTERVAL, 0, 15, RESP_OKAY, "SWAP_INTERVAL");

      // read-only and unmapped addresses
      read_expect(ADDR_CTRL, 0, RESP_OKAY, "CTRL reads 0");
      axi_write(ADDR_STATUS, -1, 15, resp);
      read_status(value);
      for (int addr = 'h24; addr < 'h40; addr += 4) begin
        write_expect(addr, -1, 15, RESP_OKAY, "unmapped");
        read_expect(addr, 0, RESP_OKAY, "unmapped");
      end
      for (int i = 0; i < 12; i++) begin
        int addr;
        addr = 'hc0 + 4 * stimulus.below(('h1000 - 'hc0) / 4);
        write_expect(addr, stimulus.next(), 15, RESP_OKAY, "unmapped");
        read_expect(addr, 0, RESP_OKAY, "unmapped");
      end
      for (int addr = 0; addr < 'h100; addr += 4)
        if (register_mask(addr) != 0)
          check_register(addr);

      // 0x3000 to 0x3fff and misaligned addresses
      for (int i = 0; i < 10; i++) begin
        int addr;
        addr = i == 0 ? 'h3000 : i == 1 ? 'h3ffc : 'h3000 + 4 * stimulus.below(1024);
        write_expect(addr, stimulus.next(), 15, RESP_SLVERR, "0x3000 range");
        read_expect(addr, 0, RESP_SLVERR, "0x3000 range");
      end
      for (int i = 0; i < 12; i++) begin
        int addr;
        case (i % 4)
          0: addr = ADDR_OFFSET0;
          1: addr = ADDR_TARGET1 + 8;
          2: addr = ADDR_HIST0 + 4 * stimulus.below(1024);
          default: addr = ADDR_HIST1 + 4 * stimulus.below(1024);
        endcase
        addr += 1 + stimulus.below(3);
        write_expect(addr, stimulus.next(), 15, RESP_SLVERR, "misaligned");
        read_expect(addr, 0, RESP_SLVERR, "misaligned");
      end
      check_register(ADDR_OFFSET0);
      check_register(ADDR_TARGET1 + 8);
      write_expect(ADDR_CTRL + 2, CMD_SWAP, 15, RESP_SLVERR, "misaligned CTRL");
      read_status(value);

      // CTRL: several command bits are refused and do nothing, none does nothing
      write_expect(ADDR_CTRL, CMD_RUN | CMD_STOP, 15, RESP_SLVERR, "RUN and STOP");
      write_expect(ADDR_CTRL, CMD_CLEAR | CMD_SWAP, 15, RESP_SLVERR, "CLEAR and SWAP");
      write_expect(ADDR_CTRL, CMD_RUN | CMD_SWAP, 15, RESP_SLVERR, "RUN and SWAP");
      write_expect(ADDR_CTRL, 15, 15, RESP_SLVERR, "all commands");
      write_expect(ADDR_CTRL, 0, 15, RESP_OKAY, "no command");
      write_expect(ADDR_CTRL, 'hfff0, 15, RESP_OKAY, "no command bit");
      wait_cycles(16);
      read_status(value);
      if (value != ((fill_set << 2)))
        fail($sformatf("STATUS %08h after refused commands", value));
      read_int_status(value);
      if (value != 0)
        fail("a refused command raised an event");

      // histogram access: preload with strobes, the active set refused
      for (int i = 0; i < 24; i++) begin
        int index;
        index = stimulus.below(1024);
        preload(!fill_set, index, stimulus.next(), 15, RESP_OKAY, resp);
        preload(!fill_set, index, stimulus.next(), stimulus.below(16), RESP_OKAY, resp);
        preload(!fill_set, index ^ 1, stimulus.next(), 1 << stimulus.below(4), RESP_OKAY, resp);
        hist_read(!fill_set, index, data, resp);
        if (resp != RESP_OKAY || data != hist_shadow[!fill_set][index])
          fail($sformatf("preload with strobes: %s holds %08h %s, expected %08h", counter_name(index), data,
                         resp_name(resp), hist_shadow[!fill_set][index]));
        hist_read(!fill_set, index ^ 1, data, resp);
        if (resp != RESP_OKAY || data != hist_shadow[!fill_set][index ^ 1])
          fail($sformatf("preload with strobes: %s holds %08h, expected %08h", counter_name(index ^ 1), data,
                         hist_shadow[!fill_set][index ^ 1]));
        preload(fill_set, index, stimulus.next(), 15, RESP_SLVERR, resp);
        hist_read(fill_set, index, data, resp);
        if (resp != RESP_SLVERR || data != 0)
          fail($sformatf("read of the active set returned %08h %s", data, resp_name(resp)));
      end

      // every strobe pattern on either half, over a word whose bytes all change
      for (int strobe = 0; strobe < 16; strobe++)
        for (int half = 0; half < 2; half++) begin
          int index;
          int unsigned background;
          index = counter_index(stimulus.below(4), stimulus.below(128), half);
          background = stimulus.next();
          preload(!fill_set, index, background, 15, RESP_OKAY, resp);
          preload(!fill_set, index ^ 1, ~background, 15, RESP_OKAY, resp);
          preload(!fill_set, index, background ^ 32'h5aa5c33c, strobe, RESP_OKAY, resp);
          for (int neighbour = 0; neighbour < 2; neighbour++) begin
            hist_read(!fill_set, index ^ neighbour, data, resp);
            if (resp != RESP_OKAY || data != hist_shadow[!fill_set][index ^ neighbour])
              fail($sformatf("preload with strobe %0h to %s: %s holds %08h %s, expected %08h", strobe,
                             counter_name(index), counter_name(index ^ neighbour), data, resp_name(resp),
                             hist_shadow[!fill_set][index ^ neighbour]));
          end
        end

      // a clear zeroes every counter of the free set; access during it is refused
      for (int i = 0; i < 1024; i += 1)
        if (i % 5 == 0 || i < 8 || i > 1015)
          preload(!fill_set, i, stimulus.next() | 1, 15, RESP_OKAY, resp);
      id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail("CLEAR refused");
      clear_outstanding = 1;
      clear_act_edge = ops[id].accept_edge + command_latency_or_zero();
      read_status(value);
      if (!(value & ST_CLEAR_BUSY))
        fail("CLEAR_BUSY low right after CLEAR");
      preload(!fill_set, 5, 1, 15, RESP_SLVERR, resp);
      hist_read(!fill_set, 5, data, resp);
      if (resp != RESP_SLVERR)
        fail("read of the free set during a clear was not refused");
      hist_read(fill_set, 5, data, resp);
      if (resp != RESP_SLVERR)
        fail("read of the active set during a clear was not refused");
      write_expect(ADDR_CTRL, CMD_CLEAR, 15, RESP_SLVERR, "CLEAR while a clear runs");
      // a swap during a clear waits for it, then acts at once with no run
      event_possible |= INT_SWAP_DONE;
      swap_outstanding = 1;
      write_expect(ADDR_CTRL, CMD_SWAP, 15, RESP_OKAY, "SWAP during a clear");
      read_status(value);
      if ((value & ST_CLEAR_BUSY) && !(value & ST_SWAP_PENDING))
        fail("SWAP during a clear is not pending");
      if ((value & ST_CLEAR_BUSY) && ((value >> 2) & 1) != fill_set)
        fail("SWAP during a clear acted before the clear ended");
      write_expect(ADDR_CTRL, CMD_CLEAR, 15, RESP_SLVERR, "CLEAR while a clear runs and a swap is pending");
      value = ST_CLEAR_BUSY;
      while (value & ST_CLEAR_BUSY)
        read_status(value);
      clear_outstanding = 0;
      wait_event(INT_SWAP_DONE, 400, "swap after clear", value);
      swap_outstanding = 0;
      event_possible &= ~INT_SWAP_DONE;
      clear_int_status(INT_SWAP_DONE);
      for (int i = 0; i < 1024; i++) begin
        hist_shadow[!fill_set][i] = 0;
        touched[!fill_set][i] = 0;
      end
      fill_set = !fill_set;
      read_status(value);
      swap_idle();
      for (int i = 0; i < 1024; i++) begin
        hist_read(!fill_set, i, data, resp);
        if (resp != RESP_OKAY || data != 0) begin
          fail($sformatf("after CLEAR %s holds %08h %s", counter_name(i), data, resp_name(resp)));
          break;
        end
      end

      // interrupts: enable, status and the irq level
      reg_write(ADDR_INT_ENABLE, 1);
      swap_idle_keep();
      wait_cycles(8);
      if (!obs_irq)
        fail("irq low with SWAP_DONE set and enabled");
      reg_write(ADDR_INT_ENABLE, 2);
      wait_cycles(8);
      if (obs_irq)
        fail("irq high with SWAP_DONE set and only DRAIN_DONE enabled");
      reg_write(ADDR_INT_ENABLE, 3);
      wait_cycles(8);
      if (!obs_irq)
        fail("irq low with SWAP_DONE set and enabled");
      clear_int_status(INT_DRAIN_DONE);
      wait_cycles(8);
      if (!obs_irq)
        fail("writing 1 to DRAIN_DONE cleared SWAP_DONE");
      clear_int_status(INT_SWAP_DONE);
      wait_cycles(8);
      if (obs_irq)
        fail("irq high after INT_STATUS was cleared");
      read_int_status(value);

      // a run: RUN refused while running, CLEAR refused while a swap is pending, window count
      pr_targets(4, 4);
      configure(0, 0, 1, 1, 0);
      link_data_mode = DATA_TARGETS;
      link_noise = 2;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 1000;
      link_enable = 1;
      start_run();
      write_expect(ADDR_CTRL, CMD_RUN, 15, RESP_SLVERR, "RUN while running");
      for (int i = 0; i < 6; i++) begin
        read_status(value);
        wait_cycles(30);
      end
      // right after a period start the swap waits most of a period
      other = pm_period;
      while (pm_period == other || cycle - pm_start < 2)
        @(tick_done);
      event_possible |= INT_SWAP_DONE;
      swap_outstanding = 1;
      id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
      wait_op(id);
      other = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
      status_id = issue_read(ADDR_STATUS);
      wait_op(other);
      wait_op(status_id);
      if (ops[id].resp != RESP_OKAY)
        fail("SWAP refused during a run");
      if (ops[other].resp != RESP_SLVERR)
        fail($sformatf("CLEAR with a swap pending returned %s, expected SLVERR", resp_name(ops[other].resp)));
      if (!(ops[status_id].read_data & ST_SWAP_PENDING))
        fail($sformatf("SWAP_PENDING not set right after SWAP (STATUS %08h)", ops[status_id].read_data));
      write_expect(ADDR_CTRL, CMD_SWAP, 15, RESP_OKAY, "SWAP while a swap is pending");
      complete_swap(0, 8);
      // firmware retries the clear after SWAP_DONE
      clear_access_set();
      wait_windows(8);
      stop_run();
      finish_run();
      settle_sets(0, 16);

      // a read and a write taken in one cycle: the read returns the value after the write
      for (int i = 0; i < 6; i++) begin
        int wid;
        int rid;
        int addr;
        int old_value;
        addr = i < 3 ? ADDR_INT_ENABLE : ADDR_TARGET0 + 4 * stimulus.below(16);
        old_value = reg_shadow[addr >> 2];
        wid = issue_write(addr, stimulus.next(), 15);
        rid = issue_read(addr);
        wait_op(wid);
        wait_op(rid);
        if (ops[wid].resp != RESP_OKAY)
          fail("register write refused");
        else
          shadow_write(addr, ops[wid].data, 15);
        if (ops[rid].accept_edge >= ops[wid].accept_edge && ops[rid].read_data != reg_shadow[addr >> 2])
          fail($sformatf("read taken with or after a write returned %08h, expected %08h", ops[rid].read_data,
                         reg_shadow[addr >> 2]));
        if (ops[rid].accept_edge < ops[wid].accept_edge && ops[rid].read_data != old_value)
          fail($sformatf("read taken before a write returned %08h, expected %08h", ops[rid].read_data,
                         old_value));
      end
      irq_settle = 4;
      reg_write(ADDR_INT_ENABLE, 0);
    endtask

    function int command_latency_or_zero();
      return command_latency >= 0 ? command_latency : 0;
    endfunction

    // idle swap that leaves SWAP_DONE set
    task automatic swap_idle_keep();
      int value;
      clear_int_status(INT_SWAP_DONE);
      event_possible |= INT_SWAP_DONE;
      swap_outstanding = 1;
      write_expect(ADDR_CTRL, CMD_SWAP, 15, RESP_OKAY, "SWAP");
      wait_event(INT_SWAP_DONE, 200, "idle swap", value);
      event_possible &= ~INT_SWAP_DONE;
      swap_outstanding = 0;
      fill_set = !fill_set;
    endtask

    // swaps acting at every cycle of a period, on both parities, with a constant bin
    task automatic test_swap();
      bit covered [64];
      int covered_count;
      int issue_to_act;
      int value;
      int id;
      int act;
      int offset;
      int planned;
      int attempts;

      bring_up(0);
      flat_targets();
      configure(stimulus.range(-5, 5), stimulus.range(-5, 5), 0, 0, 0);
      reg_write(ADDR_INT_ENABLE, 1);
      link_data_mode = DATA_UNIFORM;
      link_bits_mode = BITS_ALTERNATE;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      link_enable = 1;
      start_run();
      for (int i = 0; i < 64; i++)
        covered[i] = 0;
      covered_count = 0;
      issue_to_act = -1;
      attempts = 0;

      while (covered_count < 64 && attempts < 140) begin
        attempts++;
        // periods keep their parity unless a long gap stretches one
        if (attempts % 6 == 5 || (attempts > 8 && parity_needed(covered) != ((pm_start - release_edge) & 1))) begin
          wait_period_start();
          link_gap_left = 17 + 2 * stimulus.below(2);
          wait_period_start();
        end
        offset = pick_offset(covered, (pm_start - release_edge) & 1);
        if (attempts % 7 == 3)
          link_bits_mode = BITS_ONES;
        else if (attempts % 7 == 5)
          link_bits_mode = BITS_ZEROS;
        else
          link_bits_mode = BITS_ALTERNATE;
        wait_period_start();
        planned = pm_start + 64 + offset + 1;
        if (issue_to_act > 0)
          while (cycle < planned - issue_to_act - 1)
            @(tick_done);
        else
          wait_cycles(stimulus.below(64));
        event_possible |= INT_SWAP_DONE;
        swap_outstanding = 1;
        id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
        wait_op(id);
        if (ops[id].resp != RESP_OKAY)
          fail("SWAP refused");
        act = ops[id].accept_edge + command_latency;
        issue_to_act = act - ops[id].issue_edge + 1;
        while (cycle <= act + 1)
          @(tick_done);
        offset = act - 1 - last_period_start_before(act);
        if (offset >= 0 && offset < 64 && !covered[offset]) begin
          covered[offset] = 1;
          covered_count++;
        end
        complete_swap(attempts % 9 == 4, 6);
      end
      note($sformatf("swaps acted at %0d of 64 period cycles in %0d attempts, %0d retried preloads",
               covered_count, attempts, preload_retries));
      if (covered_count < 64)
        fail($sformatf("swaps reached only %0d of 64 period cycles", covered_count));
      if (preload_retries == 0)
        fail("no preload was retried");
      link_bits_mode = BITS_ALTERNATE;
      while (!obs_smp_ready || pm_taken < 10)
        @(tick_done);
      stop_run();
      finish_run();
      settle_sets(0, 32);
    endtask

    function int last_period_start_before(int edge_number);
      int found;
      found = period_starts[0];
      foreach (period_starts[i])
        if (period_starts[i] < edge_number)
          found = period_starts[i];
      return found;
    endfunction

    // command act cycles are axi_clk edges, so the offset parity follows the period's
    function int pick_offset(bit covered [64], int parity);
      int choices [$];
      for (int i = 0; i < 64; i++)
        if (!covered[i] && ((i + 1 + parity) % 2 == 0))
          choices.push_back(i);
      if (choices.size() == 0)
        return 1 - parity;
      return choices[stimulus.below(choices.size())];
    endfunction

    function int parity_needed(bit covered [64]);
      for (int i = 0; i < 64; i++)
        if (!covered[i])
          return (i + 1) % 2;
      return 0;
    endfunction

    task automatic wait_period_start();
      int period;
      period = pm_period;
      while (pm_period == period)
        @(tick_done);
    endtask

    task automatic test_auto_swap();
      int intervals [3] = '{1, 3, 2};
      bring_up(0);
      for (int run = 0; run < 3; run++) begin
        pr_targets(4, 4);
        configure(stimulus.range(-4, 4), stimulus.range(-4, 4), 1, run, intervals[run]);
        link_data_mode = DATA_TARGETS;
        link_noise = 3;
        link_bits_mode = BITS_RANDOM;
        link_valid_permille = run == 0 ? 1000 : 850;
        link_gap_permille = run == 2 ? 10 : 0;
        link_gap_max = 30;
        link_enable = 1;
        start_run();
        wait_windows(7 + 2 * run);
        if (run == 1) begin
          while (!obs_smp_ready || pm_taken < 20)
            @(tick_done);
        end
        stop_run();
        finish_run();
        settle_sets(0, 16);
        reg_write(ADDR_SWAP_INTERVAL, 0);
      end
    endtask

    // events and commands on both core-edge parities, each with exactly one effect
    task automatic test_events();
      int value;
      int id;
      int start;
      int busy_seen;
      bring_up(0);
      reg_write(ADDR_INT_ENABLE, 3);
      pr_targets(4, 4);
      configure(1, -1, 1, 2, 0);
      link_data_mode = DATA_TARGETS;
      link_noise = 2;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 1000;
      link_gap_permille = 0;

      // idle swaps toggle the set exactly once each
      for (int i = 0; i < 4; i++) begin
        swap_idle();
        wait_cycles(stimulus.below(5));
      end

      // a clear runs 128 cycles once
      for (int i = 0; i < 2; i++) begin
        id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
        wait_op(id);
        start = ops[id].accept_edge;
        clear_outstanding = 1;
        clear_act_edge = start + command_latency_or_zero();
        value = ST_CLEAR_BUSY;
        busy_seen = 0;
        while (value & ST_CLEAR_BUSY) begin
          read_status(value);
          if (value & ST_CLEAR_BUSY)
            busy_seen = ops[ops.size() - 1].issue_edge - start;
          if (cycle - start > 400)
            break;
        end
        clear_outstanding = 0;
        if (busy_seen < 100 || busy_seen > 150)
          fail($sformatf("CLEAR_BUSY last seen %0d cycles after CLEAR, a clear takes 128", busy_seen));
        for (int k = 0; k < 1024; k++)
          hist_shadow[!fill_set][k] = 0;
      end

      // runs whose periods and drains fall on either parity
      for (int run = 0; run < 6; run++) begin
        link_enable = 1;
        start_run();
        if (run % 2 == 1) begin
          wait_cycles(5);
          link_gap_left = 17;
        end
        wait_windows(2 + run % 3);
        if (run >= 2) begin
          clear_int_status(INT_SWAP_DONE);
          event_possible |= INT_SWAP_DONE;
          swap_outstanding = 1;
          if (run % 2 == 0)
            link_gap_left = 17;
          swap_running(0, 8);
        end
        wait_windows(4 + run % 3);
        stop_run();
        finish_run();
        // exactly one event each: nothing new after the clear
        wait_cycles(100);
        read_int_status(value);
        if (value != 0)
          fail($sformatf("INT_STATUS %0h after its events were cleared", value));
        settle_sets(0, 8);
      end
      reg_write(ADDR_INT_ENABLE, 0);
    endtask

    // preload and clear the free set while the filling set counts one counter every cycle
    task automatic test_preload();
      int resp;
      int value;
      int id;
      int hot0;
      int hot1;
      bring_up(0);
      pr_targets(4, 4);
      configure(2, -2, 0, 0, 0);
      link_data_mode = DATA_TARGETS;
      link_noise = 0;
      link_bits_mode = BITS_ONES;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      link_enable = 1;

      // the hot counters of the filling set start close to the wrap
      swap_idle();
      hot0 = counter_index(1, 127, 1);
      hot1 = counter_index(3, 127, 1);
      preload(!fill_set, hot0, 32'hffffff00, 15, RESP_OKAY, resp);
      preload(!fill_set, hot1, 32'hfffff0f0, 15, RESP_OKAY, resp);
      preload(!fill_set, counter_index(0, 0, 0), 32'hfffffff0, 15, RESP_OKAY, resp);
      preload(!fill_set, counter_index(2, 0, 0), 32'h7ffffff8, 15, RESP_OKAY, resp);
      swap_idle();

      start_run();
      for (int round = 0; round < 4; round++) begin
        for (int i = 0; i < 60; i++) begin
          int index;
          index = i < 8 ? (i & 1 ? hot1 : hot0) : stimulus.below(1024);
          preload(!fill_set, index, stimulus.next(), i % 3 == 0 ? stimulus.below(16) : 15, RESP_OKAY, resp);
        end
        if (round == 1)
          link_bits_mode = BITS_ZEROS;
        if (round == 2)
          link_bits_mode = BITS_STICKY;
        clear_access_set();
        for (int i = 0; i < 16; i++) begin
          int unsigned data;
          int index;
          index = i < 4 ? (i & 1 ? hot1 : hot0) : stimulus.below(1024);
          hist_read(!fill_set, index, data, resp);
          if (resp != RESP_OKAY || data != hist_shadow[!fill_set][index])
            fail($sformatf("free set %s holds %08h, expected %08h", counter_name(index), data,
                           hist_shadow[!fill_set][index]));
        end
        for (int i = 0; i < 24; i++)
          preload(!fill_set, stimulus.below(1024), stimulus.next(), 15, RESP_OKAY, resp);
        clear_int_status(INT_SWAP_DONE);
        event_possible |= INT_SWAP_DONE;
        swap_outstanding = 1;
        swap_running(round == 2, 24);
      end
      link_bits_mode = BITS_ONES;
      wait_windows(model.windows + 3);
      stop_run();
      finish_run();
      settle_sets(0, 32);
    endtask

    // swaps at and after a stop
    task automatic test_drain_swap();
      int value;
      int id;
      bring_up(0);
      pr_targets(4, 4);
      configure(0, 1, 1, 1, 0);
      link_data_mode = DATA_TARGETS;
      link_noise = 2;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 950;
      link_gap_permille = 0;

      for (int run = 0; run < 4; run++) begin
        link_enable = 1;
        start_run();
        wait_windows(3 + run);
        if (run == 1)
          while (!obs_smp_ready || pm_taken < 30)
            @(tick_done);
        // a swap pending at the stop completes before DRAIN_DONE
        clear_int_status(INT_SWAP_DONE);
        event_possible |= INT_SWAP_DONE | INT_DRAIN_DONE;
        swap_outstanding = 1;
        if (run == 3) begin
          // during the drain instead
          stop_run();
          wait_cycles(20);
          id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
        end else begin
          wait_period_start();
          id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
          stop_run();
        end
        wait_op(id);
        value = 0;
        while (!(value & INT_DRAIN_DONE)) begin
          read_int_status(value);
          if ((value & INT_DRAIN_DONE) && !(value & INT_SWAP_DONE))
            fail("DRAIN_DONE came before the swap pending at the stop completed");
          if (cycle > cycle_limit)
            break;
        end
        // the released set holds the windows before the swap
        swap_outstanding = 0;
        event_possible &= ~INT_SWAP_DONE;
        fill_set = !fill_set;
        clear_int_status(INT_SWAP_DONE);
        finish_run();
        reconcile(!fill_set, 0, 0, 8);
        set_pending[fill_set] = 1;

        // after the drain a swap completes at once
        clear_int_status(INT_SWAP_DONE);
        event_possible |= INT_SWAP_DONE;
        swap_outstanding = 1;
        id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
        wait_op(id);
        wait_acted(id);
        read_int_status(value);
        if (!(value & INT_SWAP_DONE))
          fail("SWAP after the drain did not complete at once");
        read_status(value);
        swap_outstanding = 0;
        event_possible &= ~INT_SWAP_DONE;
        fill_set = !fill_set;
        if (((value >> 2) & 1) != fill_set || (value & ST_SWAP_PENDING))
          fail($sformatf("STATUS %08h after the swap with no run", value));
        clear_int_status(INT_SWAP_DONE);
        reconcile(!fill_set, 0, 1, 8);
      end
      stop_timing_runs();
    endtask

    // stops before, at and after cycle 63 of a period, each with a swap acting on one side of the
    // start of the second drain period
    task automatic stop_timing_runs();
      int value;
      int id;
      int stop_cycle;
      int stop_edge;
      int drain_two;
      int swap_edge;
      bit swap_first;
      bit dry;
      bit start_aligned;
      int lag_permille;

      reg_write(ADDR_INT_ENABLE, INT_DRAIN_DONE);
      link_valid_permille = 1000;
      lag_permille = wvalid_lag_permille;
      wvalid_lag_permille = 0;
      measure_write_to_act();
      for (int run = 0; run < 5; run++) begin
        dry = run != 1;
        swap_first = run == 1 || run == 4;
        case (run)
          0: stop_cycle = stimulus.range(40, 62);
          1: stop_cycle = stimulus.range(20, 62);
          2: stop_cycle = 63;
          default: stop_cycle = stimulus.range(64, 120);
        endcase

        // a command acts on an axi_clk edge, so the stop cycle follows the parity of the period start.
        // the first two runs start their second drain periods on either parity, which fixes the latency
        link_enable = 1;
        start_run();
        wait_windows(2 + stimulus.below(3));
        clear_int_status(INT_SWAP_DONE);
        if (run < 3)
          start_aligned = run != 0;
        else
          start_aligned = stimulus.below(2);
        wait_period_parity(start_aligned);
        if (!is_axi_edge(pm_start + 1 + stop_cycle))
          stop_cycle += stop_cycle < 63 ? -1 : 1;
        stop_edge = pm_start + 1 + stop_cycle;
        drain_two = stop_cycle >= 63 ? stop_edge + 64 : pm_start + 128;
        if (dry) begin
          while (pm_taken < 4)
            @(tick_done);
          link_enable = 0;
        end

        event_possible |= INT_DRAIN_DONE;
        arm_drain_watch(stop_cycle);
        command_at(CMD_STOP, stop_edge, "STOP", id);

        // the last cycle of the first drain period, or the second of the second one
        swap_edge = swap_first ? drain_two : drain_two + 2;
        if (!is_axi_edge(swap_edge))
          swap_edge += swap_first ? -1 : 1;
        event_possible |= INT_SWAP_DONE;
        swap_outstanding = 1;
        command_at(CMD_SWAP, swap_edge, "SWAP", id);

        // a swap can be taken at the second drain period's start, and at none after it
        value = 0;
        while ((value & 3) != 3) begin
          read_int_status(value);
          if (swap_first && (value & INT_DRAIN_DONE) && !(value & INT_SWAP_DONE)) begin
            fail($sformatf("DRAIN_DONE before SWAP_DONE, SWAP in cycle %0d of drain period 1, STOP in cycle %0d",
                           swap_edge - drain_two + 63, stop_cycle));
            break;
          end
          if (!swap_first && (value & INT_SWAP_DONE) && !(value & INT_DRAIN_DONE)) begin
            fail($sformatf("SWAP_DONE before DRAIN_DONE, SWAP in cycle %0d of drain period 2, STOP in cycle %0d",
                           swap_edge - drain_two - 1, stop_cycle));
            break;
          end
          if (cycle - stop_edge > 1000) begin
            fail($sformatf("no SWAP_DONE and DRAIN_DONE within 1000 cycles of a STOP (INT_STATUS %0h)", value));
            break;
          end
        end
        if (drain_two_start != drain_two)
          fail($sformatf("bench: the period model starts the second drain period at %0d, the stop rule at %0d",
                         drain_two_start, drain_two));
        swap_outstanding = 0;
        event_possible &= ~INT_SWAP_DONE;
        fill_set = !fill_set;
        clear_int_status(INT_SWAP_DONE);
        finish_run();

        // the swap splits the windows at the one whose backward pass starts the second drain period
        reconcile(!fill_set, 0, !swap_first, 8);
        if (swap_first && last_reconciled_found != stop_period)
          fail($sformatf("a swap taken at the second drain period's start split the windows at %0d, expected %0d",
                         last_reconciled_found, stop_period));
        set_pending[fill_set] = 1;
        swap_idle();
        reconcile(!fill_set, 0, 1, 8);
      end
      if (drain_timings != 5)
        fail($sformatf("bench: %0d of 5 drains were timed", drain_timings));
      wvalid_lag_permille = lag_permille;
      reg_write(ADDR_INT_ENABLE, 0);
    endtask

    // core cycles from handing a write to the master until its command acts, with the slave idle
    task automatic measure_write_to_act();
      int id;
      id = issue_write(ADDR_INT_ENABLE, reg_shadow[ADDR_INT_ENABLE >> 2], 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail($sformatf("INT_ENABLE write returned %s", resp_name(ops[id].resp)));
      write_to_act = ops[id].accept_edge + command_latency_or_zero() - ops[id].issue_edge;
    endtask

    // a command that acts in the core cycle ending on edge act_edge
    task automatic command_at(int command, int act_edge, string what, output int id);
      if (!is_axi_edge(act_edge) || cycle >= act_edge - write_to_act - 1) begin
        fail($sformatf("bench: %s cannot be planned to act at edge %0d from edge %0d", what, act_edge, cycle));
        id = issue_write(ADDR_CTRL, command, 15);
        wait_op(id);
        return;
      end
      while (cycle < act_edge - write_to_act - 1)
        @(tick_done);
      id = issue_write(ADDR_CTRL, command, 15);
      wait_op(id);
      if (ops[id].resp != RESP_OKAY)
        fail($sformatf("%s returned %s", what, resp_name(ops[id].resp)));
      if (ops[id].accept_edge + command_latency != act_edge)
        fail($sformatf("bench: %s planned for edge %0d acted at edge %0d", what, act_edge,
                       ops[id].accept_edge + command_latency));
    endtask

    // periods keep their parity with the link always valid, and a gap of 17 cycles stretches one by a cycle
    task automatic wait_period_parity(bit aligned);
      for (int attempt = 0; attempt < 6; attempt++) begin
        wait_period_start();
        if (is_axi_edge(pm_start) == aligned)
          return;
        link_gap_left = 17;
      end
      fail("bench: the period start kept the wrong parity");
    endtask

    // resets: minimum length, mid-traffic, during a clear and a drain, then in every cycle of each
    // transfer between the clocks
    task automatic test_reset();
      int value;
      int resp;
      int wid;
      int rid;
      int kept_set;
      int unsigned kept [1024];
      int unsigned data;

      scan_test(8);
      after_reset_checks();

      bring_up(1);
      pr_targets(4, 4);
      configure(3, 3, 1, 1, 0);
      reg_write(ADDR_INT_ENABLE, 3);
      for (int i = 0; i < 64; i++)
        preload(!fill_set, stimulus.below(1024), stimulus.next(), 15, RESP_OKAY, resp);
      link_data_mode = DATA_TARGETS;
      link_noise = 3;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 900;
      link_enable = 1;
      start_run();
      wait_windows(3);
      // accesses in flight when reset comes
      for (int i = 0; i < 3; i++) begin
        void'(issue_read(ADDR_STATUS));
        void'(issue_write(ADDR_INT_ENABLE, 1, 15));
      end
      wait_cycles(3);
      kept_set = !fill_set;
      for (int i = 0; i < 1024; i++)
        kept[i] = hist_shadow[kept_set][i];
      apply_reset(8);
      after_reset_checks();

      // the set firmware owned was not decoding, so the reset leaves it as it was
      if (kept_set == fill_set)
        swap_idle();
      for (int i = 0; i < 1024; i++) begin
        hist_read(kept_set, i, data, resp);
        if (resp != RESP_OKAY || data != kept[i]) begin
          fail($sformatf("after a reset in mid-run the free set %0d %s holds %08h %s, expected %08h", kept_set,
                         counter_name(i), data, resp_name(resp), kept[i]));
          break;
        end
      end
      if (fill_set != 0)
        swap_idle();

      // accesses and a link transfer presented in the first cycle after reset ends
      link_enable = 1;
      bring_up(0);
      configure(3, 3, 1, 1, 0);
      start_run();
      wait_windows(2);
      clear_int_status(3);
      reset_request = 9;
      while (reset_request > 0 || !bench_resetting)
        @(tick_done);
      while (!rst_drive)
        @(tick_done);
      forget_state();
      wait_cycles(2);
      // queued after edge E + 1, so the valids are first seen at E + 4
      wid = issue_write(ADDR_INT_ENABLE, 3, 15);
      rid = issue_read(ADDR_INT_ENABLE);
      wait_op(wid);
      wait_op(rid);
      if (ops[wid].resp != RESP_OKAY || ops[rid].resp != RESP_OKAY)
        fail("access in the first cycle after reset refused");
      if (ops[wid].issue_edge != release_edge + 2)
        fail($sformatf("bench: write presented after edge %0d, release edge %0d", ops[wid].issue_edge,
                       release_edge));
      reg_shadow[ADDR_INT_ENABLE >> 2] = 3;
      if (ops[rid].accept_edge >= ops[wid].accept_edge ? ops[rid].read_data != 3 : ops[rid].read_data != 0)
        fail($sformatf("INT_ENABLE read in the first cycle after reset returned %0d", ops[rid].read_data));
      reg_write(ADDR_INT_ENABLE, 0);
      after_reset_checks();

      // A release between two fabric edges finds the divider's toggle at 0, so the axi_clk period that ends
      // at E + 2 lasts three core periods and the block runs a core period off the fabric clock. The next
      // release, on a fabric edge, moves it back the same way.
      apply_reset_off_fabric(8);
      check_phase_move(0);
      after_reset_checks();
      bring_up(0);
      configure(2, -2, 1, 2, 0);
      link_enable = 1;
      start_run();
      wait_windows(3);
      stop_run();
      finish_run();
      settle_sets(1, 0);
      apply_reset(8);
      check_phase_move(1);
      after_reset_checks();

      // a clean run after the resets
      bring_up(0);
      configure(-3, 2, 2, 0, 0);
      link_enable = 1;
      start_run();
      wait_windows(6);
      stop_run();
      finish_run();
      settle_sets(1, 0);

      // reset during a clear, then during a drain
      issue_clear();
      wait_cycles(40);
      apply_reset(12);
      after_reset_checks();
      bring_up(0);
      configure(1, 1, 1, 1, 0);
      link_enable = 1;
      start_run();
      wait_windows(3);
      stop_run();
      wait_cycles(90);
      apply_reset(8);
      after_reset_checks();
      bring_up(0);
      configure(0, 0, 1, 3, 0);
      link_enable = 1;
      start_run();
      wait_windows(4);
      stop_run();
      finish_run();
      settle_sets(0, 16);

      held_reset_sweep();
      reset_sweep();
    endtask

    // Shift edges at the scan clock after a reset, one capture edge, then functional mode and a minimum reset.
    // Outputs are not judged until that reset has acted, since shift and capture leave any state.
    task automatic scan_test(int shifts);
      link_enable = 0;
      while (write_state != CH_IDLE || read_state != CH_IDLE || write_queue.size() > 0 || read_queue.size() > 0)
        @(tick_done);
      judging = 0;
      shift_edges_left = shifts;
      capture_left = 1;
      @(tick_done);
      while (test_mode)
        @(tick_done);
      note($sformatf("%0d shift edges and a capture edge at %0.3f ns, then functional mode", shifts, shift_period_ns));
      apply_reset(8);
    endtask

    // a write and a read of INT_ENABLE held valid across a reset that starts in every core cycle around their
    // handshake, during a run with the link valid in every cycle
    task automatic held_reset_sweep();
      int lag_permille;
      int last;
      int cases;

      lag_permille = wvalid_lag_permille;
      wvalid_lag_permille = 0;
      bready_permille = 1000;
      rready_permille = 1000;
      link_data_mode = DATA_UNIFORM;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      clear_int_status(INT_SWAP_DONE | INT_DRAIN_DONE);
      if (fill_set != 0)
        swap_idle();
      measure_spans();

      cases = 0;
      held_before = 0;
      held_abandoned = 0;
      held_after = 0;
      held_live_resets = 0;
      last = span_response[SHAPE_WRITE] > span_response[SHAPE_READ] ? span_response[SHAPE_WRITE]
                                                                      : span_response[SHAPE_READ];
      for (int offset = -5; offset <= last + 2; offset++) begin
        held_case(offset);
        cases++;
      end
      note({$sformatf("requests held across reset: %0d resets, %0d requests answered before the reset, ", cases,
                      held_before),
            $sformatf("%0d abandoned, %0d taken after it; the link took a sample at edge A + 2 of %0d", held_abandoned,
                      held_after, held_live_resets)});
      if (held_before == 0 || held_abandoned == 0 || held_after == 0)
        fail("bench: the held requests' resets missed a part of the handshake");
      if (held_live_resets != cases)
        fail($sformatf("bench: the link was idle at the start of %0d of %0d resets", cases - held_live_resets, cases));

      wvalid_lag_permille = lag_permille;
      apply_reset(8);
      after_reset_checks();
    endtask

    int held_before;
    int held_abandoned;
    int held_after;
    int held_live_resets;

    // rst_n falls offset edges after the write and the read are issued together
    task automatic held_case(int offset);
      int issue;
      int start_edge;
      int limit;
      int wid;
      int rid;
      int old_value;
      int data;
      int expected;
      int write_edge;
      int read_edge;
      int value;
      int kept;

      old_value = reg_shadow[ADDR_INT_ENABLE >> 2];
      // bits 1:0 change, and bit 2 stays 0 so that a wider INT_ENABLE keeps
      // its reset value there
      data = (stimulus.next() & ~7) | (old_value % 3 + 1);
      link_enable = 1;
      start_run();
      issue = next_axi_edge(cycle + 8);
      start_edge = issue + offset;
      plan_reset(start_edge);
      reset_plan_held = 1;
      sweep_context = $sformatf(" (held across reset: write and read issued at edge %0d, rst_n low from %0d for %0d)",
                                issue, start_edge, reset_plan_length);
      wait_until(issue - 1);
      wid = issue_write(ADDR_INT_ENABLE, data, 15);
      rid = issue_read(ADDR_INT_ENABLE);

      limit = issue + 200;
      while (!(ops[wid].done && ops[rid].done && reset_phase == 0 && release_edge > start_edge) && cycle < limit)
        @(tick_done);
      if (cycle >= limit) begin
        fail("held requests not answered or abandoned within 200 cycles");
        abort_axi();
      end
      reset_plan_held = 0;
      forget_state();
      if (reset_start_edge != start_edge)
        fail($sformatf("bench: rst_n first sampled low at edge %0d, planned %0d", reset_start_edge, start_edge));
      held_live_resets += link_live_at_reset;

      write_edge = ops[wid].accept_edge;
      read_edge = ops[rid].accept_edge;
      held_outcome(wid);
      held_outcome(rid);

      // a read taken with or after the write sees it, unless the reset came between them
      kept = data & register_mask(ADDR_INT_ENABLE);
      if (!ops[rid].aborted && ops[rid].resp == RESP_OKAY) begin
        if (read_edge >= release_edge + 4)
          expected = write_edge >= release_edge + 4 && write_edge <= read_edge ? kept : 0;
        else
          expected = write_edge >= 0 && write_edge <= read_edge ? kept : old_value;
        if (ops[rid].read_data != expected)
          fail($sformatf("INT_ENABLE read taken at edge %0d returned %08h, expected %08h (write taken at %0d, E = %0d)",
                         read_edge, ops[rid].read_data, expected, write_edge, release_edge));
      end
      reg_shadow[ADDR_INT_ENABLE >> 2] = write_edge >= release_edge + 4 ? kept : 0;

      read_status(value);
      if (value != 0)
        fail($sformatf("STATUS %08h after a reset with requests held across it", value));
      sweep_context = "";
    endtask

    // answered before the reset, abandoned there, or taken at E + 4 or later and answered
    function void held_outcome(int id);
      string what;
      what = ops[id].write ? $sformatf("write to %04h", ops[id].addr) : $sformatf("read of %04h", ops[id].addr);
      if (ops[id].accept_edge < 0) begin
        fail($sformatf("%s held across the reset was never taken", what));
      end else if (ops[id].accept_edge <= reset_start_edge + 2) begin
        if (ops[id].aborted)
          held_abandoned++;
        else
          held_before++;
        if (!ops[id].aborted && ops[id].resp != RESP_OKAY)
          fail($sformatf("%s answered before the reset returned %s", what, resp_name(ops[id].resp)));
      end else if (ops[id].accept_edge >= release_edge + 4) begin
        held_after++;
        if (ops[id].aborted)
          fail($sformatf("%s held across the reset, taken at edge %0d, got no response", what, ops[id].accept_edge));
        else if (ops[id].resp != RESP_OKAY)
          fail($sformatf("%s held across the reset returned %s", what, resp_name(ops[id].resp)));
      end
    endfunction

    // the release just made set the divider's phase, lengthening the period that ends at E + 2
    function void check_phase_move(bit on_fabric);
      if (last_release_period != 3)
        fail($sformatf("the axi_clk period that ends at E + 2 = %0d lasted %s, expected 3 core cycles",
                       release_edge + 2, last_release_period > 0 ? $sformatf("%0d core cycles", last_release_period)
                                                                 : "an unknown time"));
      if ((axi_parity == fabric_parity) != on_fabric)
        fail($sformatf("bench: after the release at edge %0d the axi_clk edges are %s the fabric edges, expected %s",
                       release_edge, parity_name(axi_parity == fabric_parity), parity_name(on_fabric)));
    endfunction

    task automatic issue_clear();
      int id;
      id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
      wait_op(id);
    endtask

    task automatic after_reset_checks();
      int value;
      link_enable = 0;
      for (int addr = 0; addr < 'h100; addr += 4)
        read_expect(addr, 0, RESP_OKAY, "value after reset");
      read_status(value);
      if (value != 0)
        fail($sformatf("STATUS %08h after reset", value));
      read_expect(ADDR_HIST0, 0, RESP_SLVERR, "set 0 is active after reset");
    endtask

    // reset sweep over the transfers between the clocks

    function string parity_name(int parity);
      if (parity)
        return "on";
      return "between";
    endfunction

    function int next_axi_edge(int after);
      return is_axi_edge(after + 1) ? after + 1 : after + 2;
    endfunction

    // rst_n low from start_edge for 8 edges, or for 9 where 8 would release it between two fabric edges
    function void plan_reset(int start_edge);
      if (start_edge < cycle + 2)
        fail($sformatf("bench: a reset from edge %0d cannot be planned after edge %0d", start_edge, cycle));
      reset_plan_edge = start_edge;
      reset_plan_length = (start_edge & 1) == fabric_parity ? 8 : 9;
    endfunction

    task automatic wait_until(int edge_number);
      while (cycle < edge_number)
        @(tick_done);
    endtask

    // edges from issue to accept and to response of each transfer shape, with the slave idle
    task automatic measure_spans();
      int id;
      int issue;
      for (int shape = 0; shape < SHAPES; shape++) begin
        issue = next_axi_edge(cycle + 2);
        wait_until(issue - 1);
        case (shape)
          SHAPE_WRITE: id = issue_write(ADDR_INT_ENABLE, reg_shadow[ADDR_INT_ENABLE >> 2], 15);
          SHAPE_READ: id = issue_read(ADDR_INT_ENABLE);
          SHAPE_HIST_READ: id = issue_read(hist_address(1, 0));
          default: id = issue_write(hist_address(1, 0), hist_shadow[1][0], 15);
        endcase
        wait_op(id);
        if (ops[id].issue_edge != issue || ops[id].resp != RESP_OKAY)
          fail($sformatf("bench: timing transfer %0d issued at edge %0d, planned %0d, returned %s", shape,
                         ops[id].issue_edge, issue, resp_name(ops[id].resp)));
        span_accept[shape] = ops[id].accept_edge - ops[id].issue_edge;
        span_response[shape] = ops[id].response_edge - ops[id].issue_edge;
      end
      note({$sformatf("idle slave, edges from issue to accept and response: write %0d %0d, read %0d %0d, ",
                      span_accept[SHAPE_WRITE], span_response[SHAPE_WRITE], span_accept[SHAPE_READ],
                      span_response[SHAPE_READ]),
            $sformatf("histogram read %0d %0d, preload %0d %0d", span_accept[SHAPE_HIST_READ],
                      span_response[SHAPE_HIST_READ], span_accept[SHAPE_PRELOAD], span_response[SHAPE_PRELOAD])});
    endtask

    // one transfer with a reset from offset edges after its anchor, which is the edge that issues an AXI
    // transfer, or for an event the irq edge that the probe measured. the logic first sees the reset
    // together with the valids at offset -1
    task automatic sweep_case(int kind, int parity, int offset, bit probe);
      int issue;
      int reference_edge;
      int start_edge;
      int id;
      int addr;
      int data;
      int strobe;
      int expected;
      int x;
      int unsigned x_old;
      int unsigned x_new;
      bit x_known;
      bit y_known;
      int event_index;
      int rise_edge;

      link_enable = 1;
      id = -1;
      issue = -1;
      expected = 0;
      x = stimulus.below(1024);
      x_known = set1_known;
      y_known = set1_known;
      x_old = hist_shadow[1][x];
      x_new = x_old;
      event_index = kind == KIND_DRAIN_DONE;

      if (kind == KIND_SWAP_DONE || kind == KIND_DRAIN_DONE) begin
        clear_int_status(INT_SWAP_DONE | INT_DRAIN_DONE);
        reg_write(ADDR_INT_ENABLE, kind == KIND_SWAP_DONE ? INT_SWAP_DONE : INT_DRAIN_DONE);
        start_run();
        wait_windows(2);
        wait_period_parity(parity);
        if (kind == KIND_SWAP_DONE) begin
          // the windows from the next period start on count in set 1
          reference_edge = pm_start + 64;
          x_known = 0;
          y_known = 0;
          event_possible |= INT_SWAP_DONE;
          swap_outstanding = 1;
          write_expect(ADDR_CTRL, CMD_SWAP, 15, RESP_OKAY, "SWAP");
        end else begin
          reference_edge = pm_start + 128;
          stop_run();
        end
        if (probe) begin
          while (!obs_irq && cycle < reference_edge + 400)
            @(tick_done);
          if (!obs_irq)
            fail($sformatf("%s: irq did not rise within 400 cycles of the period start at edge %0d", kind_name(kind),
                           reference_edge));
          event_latency[event_index][parity] = cycle - reference_edge;
          if (kind == KIND_SWAP_DONE ? pm_start != reference_edge : drain_two_start != reference_edge)
            fail($sformatf("bench: %s expected after the period start at edge %0d", kind_name(kind), reference_edge));
          note($sformatf("%s: irq rises %0d cycles after a period start %s an axi_clk edge", kind_name(kind),
                   event_latency[event_index][parity], parity_name(parity)));
          start_edge = cycle + 4;
        end else begin
          start_edge = reference_edge + event_latency[event_index][parity] + offset;
        end
        plan_reset(start_edge);
        sweep_context = {$sformatf(" (reset sweep: %s after a period start %s an axi_clk edge,", kind_name(kind),
                                   parity_name(parity)),
                         $sformatf(" rst_n low from edge %0d for %0d edges, offset %0d from the irq edge)", start_edge,
                                   reset_plan_length, probe ? 4 : offset)};
      end else begin
        // while a window is counted, and the swap is not taken before the reset
        if (kind == KIND_STOP || kind == KIND_SWAP_RUNNING) begin
          start_run();
          wait_windows(3);
          if (kind == KIND_SWAP_RUNNING) begin
            wait_period_start();
            wait_cycles(stimulus.range(16, 36));
          end else begin
            wait_cycles(stimulus.below(64));
          end
        end
        issue = next_axi_edge(cycle + 3);
        start_edge = issue + offset;
        plan_reset(start_edge);
        sweep_context = {$sformatf(" (reset sweep: %s issued at edge %0d,", kind_name(kind), issue),
                         $sformatf(" rst_n low from edge %0d for %0d edges, offset %0d)", start_edge, reset_plan_length,
                                   offset)};
        wait_until(issue - 1);
        case (kind)
          KIND_REGISTER_WRITE: begin
            addr = mapped_register(stimulus.range(3, MAPPED_REGISTERS - 1));
            if (addr == ADDR_INT_STATUS)
              addr = ADDR_INT_ENABLE;
            id = issue_write(addr, stimulus.next() | 1, 15);
          end
          KIND_REGISTER_READ: begin
            addr = mapped_register(stimulus.range(3, MAPPED_REGISTERS - 1));
            if (addr == ADDR_INT_STATUS)
              addr = ADDR_CTRL;
            expected = reg_shadow[addr >> 2];
            id = issue_read(addr);
          end
          KIND_HIST_READ: id = issue_read(hist_address(1, x));
          KIND_PRELOAD: begin
            data = stimulus.next();
            strobe = stimulus.range(1, 15);
            x_new = (x_old & ~strobe_mask(strobe)) | (data & strobe_mask(strobe));
            id = issue_write(hist_address(1, x), data, strobe);
          end
          KIND_RUN: id = issue_write(ADDR_CTRL, CMD_RUN, 15);
          KIND_STOP: begin
            event_possible |= INT_DRAIN_DONE;
            id = issue_write(ADDR_CTRL, CMD_STOP, 15);
          end
          KIND_CLEAR: id = issue_write(ADDR_CTRL, CMD_CLEAR, 15);
          default: begin
            event_possible |= INT_SWAP_DONE;
            swap_outstanding = 1;
            id = issue_write(ADDR_CTRL, CMD_SWAP, 15);
          end
        endcase
      end

      rise_edge = -1;
      while (reset_phase == 0 || !rst_drive) begin
        @(tick_done);
        if (rise_edge < 0 && obs_irq && !reset_seen)
          rise_edge = cycle;
      end

      // the event acts unless the logic sees reset by its irq edge
      if ((kind == KIND_SWAP_DONE || kind == KIND_DRAIN_DONE) && !probe) begin
        if (offset >= -2 && rise_edge != start_edge - offset)
          fail($sformatf("%s: irq rose at edge %0d, expected %0d", kind_name(kind), rise_edge, start_edge - offset));
        if (offset < -2 && rise_edge >= 0)
          fail($sformatf("%s: irq rose at edge %0d, after the logic saw reset at edge %0d", kind_name(kind), rise_edge,
                         start_edge + 3));
      end

      // counts of set 0 in the order of the backward passes that had started
      set0_sequence.delete();
      if (kind == KIND_STOP || kind == KIND_SWAP_RUNNING || kind == KIND_SWAP_DONE || kind == KIND_DRAIN_DONE)
        for (int w = 0; w < model.windows && w + 2 < period_starts.size(); w++)
          if (kind != KIND_SWAP_DONE || period_starts[w + 2] < reference_edge)
            for (int t = 55; t >= 8; t--) begin
              set0_sequence.push_back(model.increments[INCREMENTS * w + 2 * (t - 8)]);
              set0_sequence.push_back(model.increments[INCREMENTS * w + 2 * (t - 8) + 1]);
            end

      // a transfer answered before the logic saw reset is judged as usual
      if (id >= 0) begin
        if (ops[id].issue_edge != issue)
          fail($sformatf("bench: the transfer was issued at edge %0d, planned %0d", ops[id].issue_edge, issue));
        if (kind == KIND_CLEAR && ops[id].accept_edge >= 0) begin
          x_new = 0;
          y_known = 0;
        end
        if (kind == KIND_PRELOAD && ops[id].accept_edge < 0)
          x_new = x_old;
        if (!ops[id].aborted) begin
          sweep_completed[kind]++;
          if (ops[id].resp != RESP_OKAY)
            fail($sformatf("%s answered before the logic saw reset returned %s, expected OKAY", kind_name(kind),
                           resp_name(ops[id].resp)));
          if (kind == KIND_REGISTER_READ && ops[id].read_data != expected)
            fail($sformatf("read of %04h answered before the logic saw reset returned %08h, expected %08h",
                           ops[id].addr, ops[id].read_data, expected));
          if (kind == KIND_HIST_READ && x_known && ops[id].read_data != x_old)
            fail($sformatf("read of set 1 %s answered before the logic saw reset returned %08h, expected %08h",
                           counter_name(x), ops[id].read_data, x_old));
          if (kind == KIND_PRELOAD)
            x_old = x_new;
        end
      end

      sweep_recover(x, x_known, x_old, x_new, y_known);
      sweep_cases[kind]++;
      sweep_parities[kind] |= is_axi_edge(start_edge) ? 2 : 1;
      sweep_context = "";
    endtask

    // after a sweep reset, counter x of set 1 must hold x_old or x_new, and the others are as before
    // where y_known
    task automatic sweep_recover(int x, bit x_known, int unsigned x_old, int unsigned x_new, bit y_known);
      int unsigned kept [1024];
      int unsigned decoding [1024];
      int y;
      int y_data;
      int y_strobe;
      int mask;
      int wid;
      int rid;
      int unsigned value;
      int resp;

      for (int i = 0; i < 1024; i++) begin
        kept[i] = hist_shadow[1][i];
        decoding[i] = hist_shadow[0][i];
      end
      forget_state();
      for (int i = 0; i < 1024; i++)
        hist_shadow[0][i] = decoding[i];
      set1_known = 0;

      // presented after edge E + 1, so the slave first sees them at E + 4
      wait_cycles(2);
      y = stimulus.below(1023);
      if (y >= x)
        y++;
      y_data = stimulus.next();
      y_strobe = stimulus.range(1, 15);
      wid = issue_write(hist_address(1, y), y_data, y_strobe);
      rid = issue_read(hist_address(1, x));
      wait_op(wid);
      wait_op(rid);
      if (ops[wid].issue_edge != release_edge + 2 || ops[rid].issue_edge != release_edge + 2)
        fail($sformatf("bench: first accesses issued at edges %0d and %0d, release edge %0d", ops[wid].issue_edge,
                       ops[rid].issue_edge, release_edge));
      if (ops[wid].accept_edge - ops[wid].issue_edge != span_accept[SHAPE_PRELOAD]
          || ops[wid].response_edge - ops[wid].issue_edge != span_response[SHAPE_PRELOAD])
        fail({$sformatf("preload presented in the first cycle after reset accepted %0d and answered %0d edges ",
                        ops[wid].accept_edge - ops[wid].issue_edge, ops[wid].response_edge - ops[wid].issue_edge),
              $sformatf("after issue, expected %0d and %0d", span_accept[SHAPE_PRELOAD],
                        span_response[SHAPE_PRELOAD])});
      if (ops[rid].accept_edge - ops[rid].issue_edge != span_accept[SHAPE_HIST_READ])
        fail($sformatf("read presented in the first cycle after reset accepted %0d edges after issue, expected %0d",
                       ops[rid].accept_edge - ops[rid].issue_edge, span_accept[SHAPE_HIST_READ]));
      if (ops[wid].resp != RESP_OKAY)
        fail($sformatf("preload of set 1 %s in the first cycle after reset returned %s", counter_name(y),
                       resp_name(ops[wid].resp)));
      if (ops[rid].resp != RESP_OKAY)
        fail($sformatf("read of set 1 %s in the first cycle after reset returned %s", counter_name(x),
                       resp_name(ops[rid].resp)));
      else if (x_known && ops[rid].read_data != x_old && ops[rid].read_data != x_new)
        fail($sformatf("set 1 %s reads %08h after reset, expected %08h%s", counter_name(x), ops[rid].read_data, x_old,
                       x_new != x_old ? $sformatf(" or %08h", x_new) : ""));

      for (int i = 0; i < MAPPED_REGISTERS; i++)
        read_expect(mapped_register(i), 0, RESP_OKAY, "register after reset");

      mask = strobe_mask(y_strobe);
      hist_read(1, y, value, resp);
      if (resp != RESP_OKAY || ((value ^ y_data) & mask) != 0
          || (y_known && value != ((kept[y] & ~mask) | (y_data & mask))))
        fail($sformatf("set 1 %s reads %08h %s after the preload %08h strobe %0h of the first cycle, over %08h",
                       counter_name(y), value, resp_name(resp), y_data, y_strobe, kept[y]));

      // short run into set 1, cleared
      clear_access_set();
      swap_idle();
      check_decoding_set();
      pr_targets(stimulus.range(2, 5), stimulus.range(2, 5));
      configure(stimulus.range(-8, 8), stimulus.range(-8, 8), stimulus.below(3), stimulus.range(2, 5), 0);
      link_enable = 1;
      start_run();
      wait_windows(2);
      stop_run();
      finish_run();
      swap_idle_keep();
      reconcile(1, 0, 1, 0);
      set1_known = 1;

      // the next reset comes with irq high
      reg_write(ADDR_INT_ENABLE, INT_SWAP_DONE | INT_DRAIN_DONE);
    endtask

    // set 0 holds a prefix of set0_sequence over its counts before the reset, so a count is neither lost
    // nor added by the reset
    task automatic check_decoding_set();
      bit chosen [1024];
      int unsigned gained [1024];
      int expected [1024];
      int unsigned value;
      int resp;
      int total;
      int mismatches;

      if (set0_sequence.size() == 0)
        return;
      for (int i = 0; i < 1024; i++) begin
        chosen[i] = 0;
        gained[i] = 0;
        expected[i] = 0;
      end
      foreach (set0_sequence[i])
        chosen[set0_sequence[i]] = 1;

      total = 0;
      for (int i = 0; i < 1024; i++)
        if (chosen[i]) begin
          hist_read(0, i, value, resp);
          if (resp != RESP_OKAY)
            fail($sformatf("read of set 0 %s returned %s after the swap", counter_name(i), resp_name(resp)));
          gained[i] = value - hist_shadow[0][i];
          hist_shadow[0][i] = value;
          if (gained[i] > set0_sequence.size())
            total = set0_sequence.size() + 1;
          else
            total += gained[i];
        end

      if (total > set0_sequence.size() || total % 2 != 0) begin
        fail($sformatf("set 0 gained %0d counts across the reset, expected an even number up to %0d", total,
                       set0_sequence.size()));
        set0_sequence.delete();
        return;
      end
      for (int i = 0; i < total; i++)
        expected[set0_sequence[i]]++;
      mismatches = 0;
      for (int i = 0; i < 1024; i++)
        if (chosen[i] && gained[i] != expected[i]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("set 0 %s gained %0d across the reset, expected %0d for the first %0d of %0d counted steps",
                           counter_name(i), gained[i], expected[i], total / 2, set0_sequence.size() / 2));
        end
      set0_sequence.delete();
    endtask

    task automatic reset_sweep();
      int lag_permille;
      int cases;
      lag_permille = wvalid_lag_permille;
      wvalid_lag_permille = 0;
      bready_permille = 1000;
      rready_permille = 1000;
      link_data_mode = DATA_TARGETS;
      link_noise = 3;
      link_bits_mode = BITS_RANDOM;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      reg_write(ADDR_INT_ENABLE, 0);
      if (fill_set == 0)
        swap_idle();
      clear_access_set();
      swap_idle();
      clear_access_set();
      set1_known = 1;
      measure_spans();

      for (int kind = 0; kind < KINDS; kind++) begin
        if (kind == KIND_SWAP_DONE || kind == KIND_DRAIN_DONE) begin
          for (int parity = 0; parity < 2; parity++) begin
            sweep_case(kind, parity, 0, 1);
            for (int offset = -7; offset <= 3; offset++)
              sweep_case(kind, parity, offset, 0);
          end
        end else begin
          for (int offset = -1; offset <= span_response[kind_shape(kind)] + 1; offset++)
            sweep_case(kind, 0, offset, 0);
        end
        note($sformatf("reset sweep, %s: %0d resets, %0d transfers answered before the logic saw reset",
                 kind_name(kind), sweep_cases[kind], sweep_completed[kind]));
        if (sweep_parities[kind] != 3)
          fail($sformatf("bench: the resets of the %s sweep started on one core-edge parity only", kind_name(kind)));
      end
      cases = 0;
      for (int kind = 0; kind < KINDS; kind++)
        cases += sweep_cases[kind];
      note($sformatf("reset sweep done, %0d resets", cases));
      wvalid_lag_permille = lag_permille;
    endtask


    function new(string name, int number, real clock_period, bit fabric_start);
      errors = 0;
      cycle = 0;
      edge_is_axi = 0;
      test_name = name;
      seed = number;
      period_ns = clock_period;
      drive_period_ns = clock_period;
      // the scan clock's 10 ns, rounded to whole core periods
      shift_period_ns = clock_period * $rtoi(10.0 / clock_period + 0.5);
      shift_edges_left = 0;
      capture_left = 0;
      cycle_limit = name == "reset" ? 800000 : 200000;
      stimulus = new(seed);
      link_random = new(seed + 1000);
      axi_random = new(seed + 2000);
      model = new();

      // the power-up reset lasts 8 or 9 edges, so that it ends on a fabric edge
      fabric_parity = fabric_start ? 0 : 1;
      rst_drive = 0;
      reset_low_left = 7 + fabric_start;
      reset_request = 0;
      bench_resetting = 1;
      reset_phase = 1;
      for (int i = 0; i < 4; i++)
        rst_sampled[i] = 1;
      reset_seen = 0;
      reset_seen_before = 0;
      reset_seen_earlier = 0;
      reset_seen_edges = 0;
      release_edge = -1;
      reset_start_edge = -1;
      release_off_fabric = 0;
      judging = 0;

      axi_pin_level = 0;
      pin_axi_edge = EDGE_NONE;
      port_edge = EDGE_NONE;
      axi_model_known = 0;
      axi_saw_reset = 0;
      clk_rise_ns = -1.0;
      core_period_ns = 0.0;
      core_high_ns = 0.0;
      axi_rise_ns = 0.0;
      axi_rise_known = 0;
      long_period_allowed = 0;
      axi_rises = 0;
      axi_regular_periods = 0;
      axi_pulses = 0;
      releases = 0;
      releases_off_fabric = 0;
      period_allowances = 0;
      for (int i = 0; i < 3; i++)
        release_periods[i] = 0;
      first_release_period = 0;
      last_release_period = 0;

      smp_valid = 0;
      smp_data = 0;
      axi_awvalid = 0;
      axi_awaddr = 0;
      axi_wvalid = 0;
      axi_wdata = 0;
      axi_wstrb = 0;
      axi_bready = 0;
      axi_arvalid = 0;
      axi_araddr = 0;
      axi_rready = 0;
      test_mode = 0;
      scan_en = 0;
      scan_in = 0;
      obs_smp_ready = 0;
      obs_awready = 0;
      obs_wready = 0;
      obs_bvalid = 0;
      obs_bresp = 0;
      obs_arready = 0;
      obs_rvalid = 0;
      obs_rdata = 0;
      obs_rresp = 0;
      obs_irq = 0;
      save_observation();
      fabric_level = 0;
      pin_smp_ready = 0;
      pin_awready = 0;
      pin_wready = 0;
      pin_bvalid = 0;
      pin_bresp = 0;
      pin_arready = 0;
      pin_rvalid = 0;
      pin_rdata = 0;
      pin_rresp = 0;
      pin_irq = 0;
      stopping = 0;

      write_state = CH_IDLE;
      write_id = -1;
      write_wait = 0;
      wvalid_delay = 0;
      read_state = CH_IDLE;
      read_id = -1;
      read_wait = 0;
      bready_permille = 1000;
      rready_permille = 1000;
      wvalid_lag_permille = 150;

      link_enable = 0;
      link_valid_permille = 1000;
      link_gap_permille = 0;
      link_gap_max = 1;
      link_gap_left = 0;
      link_data_mode = DATA_UNIFORM;
      link_bits_mode = BITS_RANDOM;
      link_noise = 0;
      link_x1 = 0;
      link_x2 = 0;
      link_y1 = 0;
      link_y2 = 0;
      for (int i = 0; i < 16; i++) begin
        run_target0[i] = 0;
        run_target1[i] = 0;
        reg_target_plan0[i] = 0;
        reg_target_plan1[i] = 0;
      end
      run_offset0 = 0;
      run_offset1 = 0;
      run_samples = 0;
      run_model_active = 0;

      pm_state = PM_IDLE;
      pm_start = 0;
      pm_period = 0;
      pm_taken = 0;
      pm_needed = 64;
      pm_stopped = 0;
      pm_drain = 0;
      pm_tags = 0;
      command_latency = -1;
      run_pending = 0;
      run_accept_edge = -1;
      run_act_edge = -1;
      stop_act_edge = -1;
      stop_known_edge = -1;
      stop_period = -1;
      drain_two_start = -1;
      axi_parity = 0;
      drain_watch = 0;
      drain_irq_edge = -1;
      drain_stop_cycle = -1;
      for (int i = 0; i < 256; i++)
        drain_latency_fits[i] = 1;
      drain_timings = 0;
      write_to_act = -1;
      run_status_value = 0;
      run_status_known = 1;
      run_status_edge = 0;
      swap_wait = 0;
      swap_act_edge = -1;
      swap_k_pred = -1;
      swap_k_exact = 0;
      swap_k_early = -1;
      previous_start_edge = -1;
      previous_start_tags = 0;
      last_start_tagged = 0;

      irq_enable = 0;
      status_known_set = 0;
      status_maybe_set = 0;
      event_possible = 0;
      irq_settle = 0;

      for (int i = 0; i < 64; i++)
        reg_shadow[i] = 0;
      for (int s = 0; s < 2; s++) begin
        set_pending[s] = 0;
        for (int i = 0; i < 1024; i++) begin
          hist_shadow[s][i] = 0;
          touched[s][i] = 0;
        end
      end
      fill_set = 0;
      fill_set_known = 1;
      next_window = 0;
      swap_outstanding = 0;
      clear_outstanding = 0;
      clear_act_edge = -1;
      auto_interval = 0;
      auto_first_set = 0;
      last_reconciled_found = 0;
      preload_retries = 0;
      pairs_figure = 0.0;

      reset_plan_edge = -1;
      reset_plan_length = 8;
      reset_plan_held = 0;
      link_live_at_reset = 0;
      master_holding = 0;
      sweep_context = "";
      for (int i = 0; i < SHAPES; i++) begin
        span_accept[i] = -1;
        span_response[i] = -1;
      end
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          event_latency[i][j] = -1;
      set1_known = 0;
      for (int i = 0; i < KINDS; i++) begin
        sweep_cases[i] = 0;
        sweep_completed[i] = 0;
        sweep_parities[i] = 0;
      end
    endfunction

    function void report_axi_clock();
      $display("axi_clk_out: %0d rises, %0d periods of 2 core cycles, %0d pulses, clk %0.3f ns high for %0.3f ns",
               axi_rises, axi_regular_periods, axi_pulses, core_period_ns, core_high_ns);
      $display({$sformatf("axi_clk_out: %0d releases, %0d off the fabric clock; ", releases, releases_off_fabric),
                $sformatf("periods ending at E + 2 of 2 core cycles %0d, of 3 %0d, unknown %0d", release_periods[1],
                          release_periods[2], release_periods[0])});
      if (first_release_period == 0)
        $display("axi_clk_out: divider phase unknown before the first release");
      else
        $display("axi_clk_out: divider toggle %0d at the first release, period ending at E + 2 of %0d core cycles",
                 first_release_period == 2, first_release_period);
      if (axi_regular_periods == 0 || axi_pulses == 0)
        fail("axi_clk_out showed no period to check");
      if (releases == 0 || release_periods[0] + release_periods[1] + release_periods[2] != period_allowances)
        fail($sformatf("bench: %0d phase sets, %0d periods ending at E + 2 judged", period_allowances,
                       release_periods[0] + release_periods[1] + release_periods[2]));
    endfunction

    task run_test();
      $display("test %s, seed %0d, clock %0.3f ns", test_name, seed, period_ns);

      // the reset test presents accesses and samples from the release on
      if (test_name == "reset") begin
        link_enable = 1;
        link_valid_permille = 1000;
        void'(issue_write(ADDR_INT_ENABLE, 2, 15));
        void'(issue_read(ADDR_STATUS));
      end

      @(tick_done);
      while (reset_phase != 0)
        @(tick_done);
      wait_cycles(2);

      if (test_name == "reset") begin
        while (!(ops[0].done && ops[1].done))
          @(tick_done);
        if (ops[0].resp != RESP_OKAY || ops[1].resp != RESP_OKAY
            || ops[1].read_data != 0)
          fail("accesses presented during reset release did not complete as OKAY");
        if (ops[0].accept_edge < release_edge + 4 || ops[1].accept_edge < release_edge + 4)
          fail($sformatf("an access was taken at edge %0d, before E + 4 = %0d",
                         ops[0].accept_edge < ops[1].accept_edge ? ops[0].accept_edge : ops[1].accept_edge,
                         release_edge + 4));
        irq_enable = 2;
        reg_shadow[ADDR_INT_ENABLE >> 2] = 2;
        reg_write(ADDR_INT_ENABLE, 0);
        link_enable = 0;
      end

      case (test_name)
        "workload": test_workload();
        "reset": test_reset();
        "swap": test_swap();
        "auto_swap": test_auto_swap();
        "events": test_events();
        "stalls": test_stalls();
        "noise_free": test_noise_free();
        "extremes": test_extremes();
        "config_lock": test_config_lock();
        "registers": test_registers();
        "preload": test_preload();
        "drain_swap": test_drain_swap();
        default: fail($sformatf("unknown test %s", test_name));
      endcase

      wait_cycles(20);
      report_axi_clock();
      $display("test %s done at cycle %0d, %0d errors", test_name, cycle, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endtask

  endclass

endpackage
