`timescale 1ns/1ps

module reset_xcheck_tb;

  localparam realtime Period = 1.25;

  logic        clk;
  logic        rst_n;
  logic        smp_valid;
  logic [15:0] smp_data;
  wire         smp_ready;
  logic        axi_awvalid;
  wire         axi_awready;
  logic [13:0] axi_awaddr;
  logic        axi_wvalid;
  wire         axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  wire         axi_bvalid;
  logic        axi_bready;
  wire  [1:0]  axi_bresp;
  logic        axi_arvalid;
  wire         axi_arready;
  logic [13:0] axi_araddr;
  wire         axi_rvalid;
  logic        axi_rready;
  wire  [31:0] axi_rdata;
  wire  [1:0]  axi_rresp;
  wire         axi_clk_out;
  wire         irq;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

`ifdef SM_WIDTH
  altair_map #(.SM_WIDTH(`SM_WIDTH)) dut (
`else
  altair_map dut (
`endif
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

  localparam int Outputs = 11;
  localparam string Names [Outputs] = '{"smp_ready", "axi_awready", "axi_wready", "axi_bvalid", "axi_bresp",
                                        "axi_arready", "axi_rvalid", "axi_rresp", "axi_rdata", "axi_clk_out", "irq"};
  localparam int ClockOut = 9;

  // the divider's toggle is unknown until its phase is set at E
  localparam int ClockKnown = 1;

  // the axi_clk logic sees its last reset at E + 2, an axi_clk edge
  localparam int AxiOutputs = 6;
  localparam string AxiNames [AxiOutputs] = '{"axi_awready", "axi_wready", "axi_arready", "axi_bvalid", "axi_rvalid",
                                              "irq"};
  localparam int AxiLow = 3;

  function automatic bit unknown(int index);
    case (index)
      0: return $isunknown(smp_ready);
      1: return $isunknown(axi_awready);
      2: return $isunknown(axi_wready);
      3: return $isunknown(axi_bvalid);
      4: return $isunknown(axi_bresp);
      5: return $isunknown(axi_arready);
      6: return $isunknown(axi_rvalid);
      7: return $isunknown(axi_rresp);
      8: return $isunknown(axi_rdata);
      ClockOut: return $isunknown(axi_clk_out);
      default: return $isunknown(irq);
    endcase
  endfunction

  function automatic logic axi_level(int index);
    case (index)
      0: return axi_awready;
      1: return axi_wready;
      2: return axi_arready;
      3: return axi_bvalid;
      4: return axi_rvalid;
      default: return irq;
    endcase
  endfunction

  int reset_cycles;
  int idle_cycles;
  int unknown_cycles [Outputs];
  int first_unknown [Outputs];
  int phase_errors;
  int first_phase_error;
  int high_cycles [AxiOutputs];
  int first_high [AxiOutputs];

  initial begin
    int failed;

    if (!$value$plusargs("reset_cycles=%d", reset_cycles) || !$value$plusargs("idle_cycles=%d", idle_cycles))
      $fatal(1, "reset_cycles and idle_cycles must be given");

    // functional mode, link and bus idle, reset low from the start
    clk = 1'b0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b1;

    // rst_n is sampled low at exactly reset_cycles edges
    repeat (reset_cycles) begin
      #(Period / 2) clk = 1'b1;
      #(Period / 2) clk = 1'b0;
    end
    rst_n = 1'b1;

    // outputs read a quarter period after every edge from the first that
    // samples rst_n high
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      #(Period / 2) clk = 1'b1;
      #(Period / 4);
      for (int i = 0; i < Outputs; i++) begin
        if (unknown(i) && (i != ClockOut || cycle >= ClockKnown)) begin
          if (unknown_cycles[i] == 0)
            first_unknown[i] = cycle;
          unknown_cycles[i]++;
        end
      end
      // axi_clk_out high from E + 2 on every second edge
      if (cycle >= ClockKnown && !$isunknown(axi_clk_out) && axi_clk_out != (cycle % 2 == 0)) begin
        if (phase_errors == 0)
          first_phase_error = cycle;
        phase_errors++;
      end
      for (int i = 0; i < AxiOutputs; i++) begin
        if (cycle >= AxiLow && axi_level(i) !== 1'b0) begin
          if (high_cycles[i] == 0)
            first_high[i] = cycle;
          high_cycles[i]++;
        end
      end
      #(Period / 4) clk = 1'b0;
    end

    failed = 0;
    for (int i = 0; i < Outputs; i++) begin
      if (unknown_cycles[i] > 0) begin
        failed++;
        $display("%s unknown in %0d of %0d cycles, first in cycle %0d after reset", Names[i],
                 unknown_cycles[i], idle_cycles, first_unknown[i]);
      end
    end
    if (phase_errors > 0) begin
      failed++;
      $display("axi_clk_out off its phase in %0d of %0d cycles, first in cycle %0d after reset", phase_errors,
               idle_cycles - ClockKnown, first_phase_error);
    end
    for (int i = 0; i < AxiOutputs; i++) begin
      if (high_cycles[i] > 0) begin
        failed++;
        $display("%s not low in %0d of %0d cycles, first in cycle %0d after reset", AxiNames[i], high_cycles[i],
                 idle_cycles - AxiLow, first_high[i]);
      end
    end
    $display({$sformatf("%0d control outputs read in %0d cycles after a reset of %0d cycles, ", Outputs, idle_cycles,
                        reset_cycles),
              $sformatf("axi_clk_out from cycle %0d, %0d AXI outputs low from cycle %0d", ClockKnown, AxiOutputs,
                        AxiLow)});
    if (failed > 0)
      $error("reset check failed on %0d outputs", failed);
    else
      $display("reset check passed");
    $finish;
  end

endmodule
