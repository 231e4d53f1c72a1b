module amap_sequencer (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  input  logic        cmd_run,
  input  logic        cmd_stop,
  input  logic        cmd_clear,
  input  logic        cmd_swap,
  input  logic [15:0] cfg_swap_interval,

  input  logic        clear_busy,
  input  logic        evt_swap_done,
  input  logic        evt_drain_done,

  input  logic        fill_done,
  output logic        window_start,
  output logic        window_first,
  output logic        fill_open,

  output logic [1:0]  access_bank,
  output logic        read_valid,
  output logic [5:0]  read_step,
  output logic [1:0]  return_bank,

  output logic        run_active,
  output logic        draining,
  output logic        swap_pending,
  output logic [15:0] window_count,
  output logic        swap_now,

  output logic        fwd_valid,
  output logic        fwd_first,
  output logic        fwd_half,
  output logic [5:0]  fwd_t,
  output logic        bwd_valid,
  output logic        bwd_first,
  output logic        bwd_half,
  output logic [5:0]  bwd_t,
  output logic [3:0]  bwd_tag
);

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    STOP,
    DRAIN,
    DRAIN_LAST,
    FLUSH
  } phase_t;

  phase_t      phase;
  logic [6:0]  cycle;
  logic        kept_window;
  logic        turn;

  logic [6:0]  step;
  logic        cycle_past;
  logic        in_period;
  logic        run_now;
  logic        period_end;
  logic        period_next;

  logic        kept_forward;
  logic        kept_backward;
  logic        swap_marker;
  logic        last_drain;
  logic        fill_set;
  logic        swap_request;
  logic        swap_busy;
  logic [15:0] tag_count;

  logic        auto_phase;
  logic        auto_request;
  logic        clear_free;
  logic        take_period;
  logic        take_idle;
  logic        swap_take;
  logic        decode_step;
  logic        window_kept;
  logic        tag_count_change;
  logic        window_count_change;
  logic        tag_count_clk;
  logic        window_count_clk;

  logic        return_valid;
  logic        return_first;
  logic [5:0]  return_step;
  logic [3:0]  return_tag;

  logic        stream_valid;
  logic        stream_first;
  logic        stream_half;
  logic [5:0]  stream_step;
  logic [3:0]  stream_tag;

  // periods are counted on the transfer side of the link, because the next
  // period must open smp_ready in the cycle right after the window's last
  // transfer. everything behind the banks runs one cycle later, from turn.
  // the cycle counter restarts from turn, not from the period end, to keep
  // it off the short path from smp_valid

  // take side
  assign step = turn ? 7'd0 : cycle;
  assign cycle_past = step[6] | (&step[5:0]);
  assign in_period = (phase == RUN) | (phase == STOP) | (phase == DRAIN) | (phase == DRAIN_LAST);
  assign run_now = cmd_run & (phase == IDLE);
  assign fill_open = (phase == RUN) & ~cmd_stop;
  assign period_end = cycle_past & ((phase == RUN) ? (fill_done | cmd_stop) : in_period);
  assign period_next = run_now | (period_end & (phase != DRAIN_LAST));
  assign window_start = run_now | (fill_open & cycle_past & fill_done);
  assign window_first = run_now;

  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= IDLE;
    end else begin
      case (phase)
        IDLE: begin
          if (cmd_run)
            phase <= RUN;
        end
        RUN: begin
          if (cmd_stop)
            phase <= cycle_past ? DRAIN : STOP;
        end
        STOP: begin
          if (cycle_past)
            phase <= DRAIN;
        end
        DRAIN: begin
          if (cycle_past)
            phase <= DRAIN_LAST;
        end
        DRAIN_LAST: begin
          if (cycle_past)
            phase <= FLUSH;
        end
        FLUSH: begin
          if (evt_drain_done)
            phase <= IDLE;
        end
        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cycle <= '0;
      kept_window <= 1'b0;
      turn <= 1'b0;
    end else begin
      if (!step[6])
        cycle <= step + 7'd1;
      kept_window <= period_end & fill_done & ((phase == RUN) | (phase == STOP));
      turn <= period_next;
    end
  end

  assign run_active = phase != IDLE;
  assign draining = (phase == STOP) | (phase == DRAIN) | (phase == DRAIN_LAST) | (phase == FLUSH);

  // bank side
  // the run start sets the rotation to 3, so that period 0's turn brings it to bank 0
  always_ff @(posedge clk) begin
    if (reset) begin
      access_bank <= '0;
      read_valid <= 1'b0;
    end else begin
      if (run_now)
        access_bank <= 2'd3;
      else if (turn)
        access_bank <= access_bank + 2'd1;
      read_valid <= in_period & ~step[6];
    end
  end

  always_ff @(posedge clk) begin
    read_step <= step[5:0];
  end

  // swap requests
  // an automatic request is raised as soon as the set holds its windows and
  // is taken at a later period start, so the register slave sees it pending
  // before the take. the last drain period raises none, because no period
  // follows it. a clear accepted just before the request was seen still
  // blocks the take through cmd_clear
  assign auto_phase = (phase == RUN) | (phase == STOP) | (phase == DRAIN);
  assign auto_request = auto_phase & (cfg_swap_interval != 16'd0) & (tag_count >= cfg_swap_interval);
  assign clear_free = ~clear_busy & ~cmd_clear & ~swap_busy;
  assign take_period = turn & clear_free & (swap_request | cmd_swap);
  assign take_idle = (phase == IDLE) & ~cmd_run & clear_free & (swap_request | cmd_swap);
  assign swap_take = take_period | take_idle;

  // a swap stays pending until the histogram reports it done, so that no
  // clear can start on the set that the marker is about to hand over
  always_ff @(posedge clk) begin
    if (reset) begin
      fill_set <= 1'b0;
      swap_request <= 1'b0;
      swap_busy <= 1'b0;
      swap_now <= 1'b0;
    end else begin
      fill_set <= fill_set ^ swap_take;
      swap_request <= ~swap_take & (swap_request | (~swap_busy & (cmd_swap | auto_request)));
      swap_busy <= swap_take | (swap_busy & ~evt_swap_done);
      swap_now <= take_idle;
    end
  end

  assign swap_pending = swap_request | swap_busy;

  // window state at each period start
  always_ff @(posedge clk) begin
    if (reset) begin
      kept_forward <= 1'b0;
      kept_backward <= 1'b0;
      swap_marker <= 1'b0;
      last_drain <= 1'b0;
    end else if (turn) begin
      kept_forward <= kept_window;
      kept_backward <= kept_forward;
      swap_marker <= take_period;
      last_drain <= phase == DRAIN_LAST;
    end
  end

  // window counts, each behind its own gate
  assign window_kept = turn & kept_forward;
  assign tag_count_change = swap_take | (window_kept & ~&tag_count);
  assign window_count_change = run_now | (window_kept & ~&window_count);

  amap_clock_gate u_tag_count_gate (
    .clk         (clk),
    .enable      (tag_count_change),
    .force_open  (reset),
    .test_enable (scan_en),
    .gated_clk   (tag_count_clk)
  );

  amap_clock_gate u_window_count_gate (
    .clk         (clk),
    .enable      (window_count_change),
    .force_open  (reset),
    .test_enable (scan_en),
    .gated_clk   (window_count_clk)
  );

  always_ff @(posedge tag_count_clk) begin
    if (reset)
      tag_count <= '0;
    else if (swap_take)
      tag_count <= {15'd0, take_period & kept_forward};
    else
      tag_count <= tag_count + 16'd1;
  end

  always_ff @(posedge window_count_clk) begin
    if (reset | run_now)
      window_count <= '0;
    else
      window_count <= window_count + 16'd1;
  end

  // streams, aligned with the words the banks return
  assign decode_step = (read_step[5:3] != 3'd0) & (read_step[5:3] != 3'd7);

  always_ff @(posedge clk) begin
    if (reset) begin
      return_valid <= 1'b0;
      return_first <= 1'b0;
      return_tag <= '0;
      stream_valid <= 1'b0;
      stream_first <= 1'b0;
      stream_tag <= '0;
    end else begin
      return_valid <= read_valid;
      return_first <= read_valid & (read_step == 6'd0);
      return_tag[0] <= kept_backward & decode_step;
      return_tag[1] <= fill_set;
      return_tag[2] <= swap_marker & (read_step == 6'd0);
      return_tag[3] <= last_drain & (read_step == 6'd63);
      stream_valid <= return_valid;
      stream_first <= return_first;
      stream_tag <= return_tag;
    end
  end

  always_ff @(posedge clk) begin
    return_step <= read_step;
    return_bank <= access_bank;
    stream_step <= return_step;
    stream_half <= return_bank[0];
  end

  assign fwd_valid = stream_valid;
  assign fwd_first = stream_first;
  assign fwd_half = ~stream_half;
  assign fwd_t = stream_step;
  assign bwd_valid = stream_valid;
  assign bwd_first = stream_first;
  assign bwd_half = stream_half;
  assign bwd_t = ~stream_step;
  assign bwd_tag = stream_tag;

endmodule
