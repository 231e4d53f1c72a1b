`timescale 1ns/1ps

module scan_shift_sim_tb;

  localparam int MaxChains = 8;
  localparam int MaxBits = 16384;
  localparam realtime Period = 10.0;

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

  int          chains;
  int          compare;
  int          length [MaxChains];
  int          invert [MaxChains];
  int          wrong [MaxChains];
  int          checked [MaxChains];
  int unsigned state [MaxChains];
  bit          sent [MaxChains][MaxBits];

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 17;
    state[chain] ^= state[chain] << 5;
    return state[chain][0];
  endfunction

  initial begin
    int cycles;
    int failed;

    // chain lengths and polarities from the netlist
    if (!$value$plusargs("chains=%d", chains) || !$value$plusargs("compare=%d", compare))
      $fatal(1, "chains and compare must be given");
    cycles = 0;
    for (int i = 0; i < chains; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]) ||
          !$value$plusargs($sformatf("invert%0d=%%d", i), invert[i]))
        $fatal(1, "length and polarity of chain %0d must be given", i);
      if (length[i] + compare > cycles)
        cycles = length[i] + compare;
      state[i] = 32'h9e37_79b9 ^ (32'h0101_0101 * (i + 1));
    end
    if (cycles > MaxBits)
      $fatal(1, "chains longer than the bench holds");

    // shift mode, every other input idle
    clk = 1'b0;
    rst_n = 1'b1;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    smp_valid = 1'b0;
    smp_data = '0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    // Each chain's output is read and its input set in the low phase, so
    // bit n leaves a chain of length L in the low phase of cycle n + L.
    #(Period / 2);
    for (int n = 0; n < cycles; n++) begin
      for (int i = 0; i < chains; i++) begin
        if (n >= length[i] && n < length[i] + compare) begin
          checked[i]++;
          if (scan_out[i] !== (sent[i][n - length[i]] ^ invert[i][0])) begin
            wrong[i]++;
            if (wrong[i] <= 3)
              $display("chain %0d cycle %0d: scan_out %b, expected %b", i, n, scan_out[i],
                       sent[i][n - length[i]] ^ invert[i][0]);
          end
        end
        sent[i][n] = next_bit(i);
        scan_in[i] = sent[i][n];
      end
      #(Period / 2) clk = 1'b1;
      #(Period / 2) clk = 1'b0;
    end

    failed = 0;
    for (int i = 0; i < chains; i++) begin
      $display("chain %0d: %0d bits checked, %0d wrong", i, checked[i], wrong[i]);
      if (wrong[i] > 0 || checked[i] != compare)
        failed++;
    end
    if (failed > 0)
      $error("scan shift failed on %0d chains", failed);
    else
      $display("scan shift passed");
    $finish;
  end

endmodule
