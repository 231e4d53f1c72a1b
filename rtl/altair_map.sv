module altair_map #(
  parameter int SM_WIDTH = 10
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        smp_valid,
  input  logic [15:0] smp_data,
  output logic        smp_ready,

  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [13:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [13:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_clk_out,
  output logic        irq,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  logic [1:0]          reset_stage;
  logic                reset;
  logic                reset_next;
  logic                reset_soon;
  logic                release_edge;
  logic                axi_clk;
  logic                axi_tick;

  logic [5:0]          cfg_offset0;
  logic [5:0]          cfg_offset1;
  logic [3:0]          cfg_scale;
  logic [2:0]          cfg_bin_shift;
  logic [15:0]         cfg_swap_interval;
  logic [223:0]        cfg_targets;
  logic                cmd_run;
  logic                cmd_stop;
  logic                cmd_clear;
  logic                cmd_swap;

  logic                run_active;
  logic                draining;
  logic                swap_pending;
  logic [15:0]         window_count;
  logic                swap_now;
  logic                access_set;
  logic                clear_busy;
  logic                evt_swap_done;
  logic                evt_drain_done;

  logic                hist_req;
  logic                hist_write;
  logic                hist_set;
  logic [9:0]          hist_index;
  logic [31:0]         hist_wdata;
  logic [3:0]          hist_wstrb;
  logic                hist_done;
  logic                hist_error;
  logic [31:0]         hist_rdata;

  logic                fill_done;
  logic                window_start;
  logic                window_first;
  logic                fill_open;
  logic [1:0]          access_bank;
  logic                read_valid;
  logic [5:0]          read_step;
  logic [1:0]          return_bank;

  logic                fwd_valid;
  logic                fwd_first;
  logic                fwd_half;
  logic [5:0]          fwd_t;
  logic [6:0]          fwd_r0;
  logic [6:0]          fwd_r1;
  logic                bwd_valid;
  logic                bwd_first;
  logic                bwd_half;
  logic [5:0]          bwd_t;
  logic [6:0]          bwd_r0;
  logic [6:0]          bwd_r1;
  logic                bwd_x;
  logic                bwd_y;
  logic [3:0]          bwd_tag;

  logic                llr_valid;
  logic [SM_WIDTH:0]   llr0;
  logic [SM_WIDTH:0]   llr1;
  logic                llr_x;
  logic                llr_y;
  logic [3:0]          llr_tag;

  // reset pipeline
  // two stages on rst_n and the reset register, so that the logic sees its
  // last reset at edge E + 2, which is always an axi_clk edge
  always_ff @(posedge clk) begin
    reset_stage <= {reset_stage[0], rst_n};
    reset <= ~reset_stage[1];
  end

  // The ready outputs fall before the logic sees reset, so that no transfer
  // completes at an edge in reset: smp_ready one core edge ahead, and the
  // axi readies at the axi_clk edge before the first one in reset.
  assign reset_next = ~reset_stage[1];
  assign reset_soon = ~&reset_stage;

  // The divider's phase is set at edge E, the first that samples rst_n high.
  // This term is 0 while rst_n is low, so it is known from power-up on, and
  // the axi_clk logic still sees reset at E + 2 after the phase is known.
  assign release_edge = rst_n & ~reset_stage[0];

  // the forwarded axi clock, on its own branch of the divider's tree
  assign axi_clk_out = axi_clk;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  amap_clock_gen u_clock_gen (
    .clk          (clk),
    .release_edge (release_edge),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .axi_clk      (axi_clk),
    .axi_tick     (axi_tick)
  );

  amap_axi_regs u_axi_regs (
    .clk               (clk),
    .axi_clk           (axi_clk),
    .reset             (reset),
    .reset_soon        (reset_soon),
    .axi_tick          (axi_tick),
    .scan_en           (scan_en),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp),
    .irq               (irq),
    .cfg_offset0       (cfg_offset0),
    .cfg_offset1       (cfg_offset1),
    .cfg_scale         (cfg_scale),
    .cfg_bin_shift     (cfg_bin_shift),
    .cfg_swap_interval (cfg_swap_interval),
    .cfg_targets       (cfg_targets),
    .cmd_run           (cmd_run),
    .cmd_stop          (cmd_stop),
    .cmd_clear         (cmd_clear),
    .cmd_swap          (cmd_swap),
    .run_active        (run_active),
    .draining          (draining),
    .swap_pending      (swap_pending),
    .clear_busy        (clear_busy),
    .access_set        (access_set),
    .window_count      (window_count),
    .evt_swap_done     (evt_swap_done),
    .evt_drain_done    (evt_drain_done),
    .hist_req          (hist_req),
    .hist_write        (hist_write),
    .hist_set          (hist_set),
    .hist_index        (hist_index),
    .hist_wdata        (hist_wdata),
    .hist_wstrb        (hist_wstrb),
    .hist_done         (hist_done),
    .hist_error        (hist_error),
    .hist_rdata        (hist_rdata)
  );

  amap_sequencer u_sequencer (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .cmd_run           (cmd_run),
    .cmd_stop          (cmd_stop),
    .cmd_clear         (cmd_clear),
    .cmd_swap          (cmd_swap),
    .cfg_swap_interval (cfg_swap_interval),
    .clear_busy        (clear_busy),
    .evt_swap_done     (evt_swap_done),
    .evt_drain_done    (evt_drain_done),
    .fill_done         (fill_done),
    .window_start      (window_start),
    .window_first      (window_first),
    .fill_open         (fill_open),
    .access_bank       (access_bank),
    .read_valid        (read_valid),
    .read_step         (read_step),
    .return_bank       (return_bank),
    .run_active        (run_active),
    .draining          (draining),
    .swap_pending      (swap_pending),
    .window_count      (window_count),
    .swap_now          (swap_now),
    .fwd_valid         (fwd_valid),
    .fwd_first         (fwd_first),
    .fwd_half          (fwd_half),
    .fwd_t             (fwd_t),
    .bwd_valid         (bwd_valid),
    .bwd_first         (bwd_first),
    .bwd_half          (bwd_half),
    .bwd_t             (bwd_t),
    .bwd_tag           (bwd_tag)
  );

  // sample bits 15:14 are reserved
  amap_window_writer u_window_writer (
    .clk          (clk),
    .reset        (reset),
    .reset_next   (reset_next),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data[13:0]),
    .smp_ready    (smp_ready),
    .cfg_offset0  (cfg_offset0),
    .cfg_offset1  (cfg_offset1),
    .window_start (window_start),
    .window_first (window_first),
    .fill_open    (fill_open),
    .fill_done    (fill_done),
    .access_bank  (access_bank),
    .read_valid   (read_valid),
    .read_step    (read_step),
    .return_bank  (return_bank),
    .fwd_r0       (fwd_r0),
    .fwd_r1       (fwd_r1),
    .bwd_r0       (bwd_r0),
    .bwd_r1       (bwd_r1),
    .bwd_x        (bwd_x),
    .bwd_y        (bwd_y)
  );

  amap_detector #(
    .SM_WIDTH (SM_WIDTH)
  ) u_detector (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .run_active  (run_active),
    .cfg_scale   (cfg_scale),
    .cfg_targets (cfg_targets),
    .fwd_valid   (fwd_valid),
    .fwd_first   (fwd_first),
    .fwd_half    (fwd_half),
    .fwd_t       (fwd_t),
    .fwd_r0      (fwd_r0),
    .fwd_r1      (fwd_r1),
    .bwd_valid   (bwd_valid),
    .bwd_first   (bwd_first),
    .bwd_half    (bwd_half),
    .bwd_t       (bwd_t),
    .bwd_r0      (bwd_r0),
    .bwd_r1      (bwd_r1),
    .bwd_x       (bwd_x),
    .bwd_y       (bwd_y),
    .bwd_tag     (bwd_tag),
    .llr_valid   (llr_valid),
    .llr0        (llr0),
    .llr1        (llr1),
    .llr_x       (llr_x),
    .llr_y       (llr_y),
    .llr_tag     (llr_tag)
  );

  amap_histogram #(
    .SM_WIDTH (SM_WIDTH)
  ) u_histogram (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .cfg_bin_shift  (cfg_bin_shift),
    .llr_valid      (llr_valid),
    .llr0           (llr0),
    .llr1           (llr1),
    .llr_x          (llr_x),
    .llr_y          (llr_y),
    .llr_tag        (llr_tag),
    .cmd_clear      (cmd_clear),
    .swap_now       (swap_now),
    .hist_req       (hist_req),
    .hist_write     (hist_write),
    .hist_set       (hist_set),
    .hist_index     (hist_index),
    .hist_wdata     (hist_wdata),
    .hist_wstrb     (hist_wstrb),
    .hist_done      (hist_done),
    .hist_error     (hist_error),
    .hist_rdata     (hist_rdata),
    .access_set     (access_set),
    .clear_busy     (clear_busy),
    .evt_swap_done  (evt_swap_done),
    .evt_drain_done (evt_drain_done)
  );

endmodule
