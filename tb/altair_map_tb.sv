module altair_map_tb;
  import amap_tb_pkg::*;

  logic clk;
  logic fabric_clk;
  logic rst_n;
  logic smp_valid;
  logic [15:0] smp_data;
  wire smp_ready;
  logic axi_awvalid;
  wire axi_awready;
  logic [13:0] axi_awaddr;
  logic axi_wvalid;
  wire axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0] axi_wstrb;
  wire axi_bvalid;
  logic axi_bready;
  wire [1:0] axi_bresp;
  logic axi_arvalid;
  wire axi_arready;
  logic [13:0] axi_araddr;
  wire axi_rvalid;
  logic axi_rready;
  wire [31:0] axi_rdata;
  wire [1:0] axi_rresp;
  wire axi_clk_out;
  wire irq;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  wire [7:0] scan_out;

  altair_map dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .smp_ready   (smp_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_clk_out (axi_clk_out),
    .irq         (irq),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  string test_name;
  int seed;
  real period_ns;
  real cycle_ns;
  bit clock_running;
  bit fabric_offset;
  amap_bench bench;

  // the fabric's 400 MHz clock rises with every second core edge, from edge 1 or 2 by the seed
  // a random start value of clk would give a falling edge at time 0, which is not a cycle
  // Each cycle takes the period that the bench drives at its rising edge, so that a change made in the
  // low phase acts from the next rising edge and every edge stays on the core period's grid.
  initial begin
    clock_running = 0;
    clk = 0;
    fabric_clk = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    cycle_ns = period_ns;
    forever begin
      #(cycle_ns * 0.5ns);
      clk = 1;
      fabric_clk = clock_running ? ~fabric_clk : ~fabric_offset;
      clock_running = 1;
      cycle_ns = bench.drive_period_ns;
      #(cycle_ns * 0.5ns);
      clk = 0;
    end
  end

  // both clocks in simulation time, whose precision can round period_ns
  always @(posedge clk)
    if (clock_running)
      bench.clk_change(1'b1, $realtime / 1.0ns);

  always @(negedge clk)
    if (clock_running)
      bench.clk_change(1'b0, $realtime / 1.0ns);

  always @(axi_clk_out)
    if (clock_running)
      bench.axi_clk_change(axi_clk_out, clk, $realtime / 1.0ns);

  // inputs change and outputs are sampled half a core cycle after each edge
  always @(negedge clk) if (clock_running) begin
    bench.fabric_level = fabric_clk;
    bench.pin_smp_ready = smp_ready;
    bench.pin_awready = axi_awready;
    bench.pin_wready = axi_wready;
    bench.pin_bvalid = axi_bvalid;
    bench.pin_bresp = axi_bresp;
    bench.pin_arready = axi_arready;
    bench.pin_rvalid = axi_rvalid;
    bench.pin_rdata = axi_rdata;
    bench.pin_rresp = axi_rresp;
    bench.pin_irq = irq;
    bench.tick();
    drive_pins();
  end

  function void drive_pins();
    rst_n = bench.rst_drive;
    smp_valid = bench.smp_valid;
    smp_data = bench.smp_data;
    axi_awvalid = bench.axi_awvalid;
    axi_awaddr = bench.axi_awaddr;
    axi_wvalid = bench.axi_wvalid;
    axi_wdata = bench.axi_wdata;
    axi_wstrb = bench.axi_wstrb;
    axi_bready = bench.axi_bready;
    axi_arvalid = bench.axi_arvalid;
    axi_araddr = bench.axi_araddr;
    axi_rready = bench.axi_rready;
    test_mode = bench.test_mode;
    scan_en = bench.scan_en;
    scan_in = bench.scan_in;
  endfunction

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;
    fabric_offset = seed % 2 == 1;
    bench = new(test_name, seed, period_ns, fabric_offset);
    drive_pins();
    bench.run_test();
  end

endmodule
