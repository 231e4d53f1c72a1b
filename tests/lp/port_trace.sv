// Bound into the top, so that two versions of the RTL can be compared under
// the same bench run. +trace=PATH names the file.
module amap_port_trace (
  input logic        clk,
  input logic        smp_ready,
  input logic        axi_awready,
  input logic        axi_wready,
  input logic        axi_bvalid,
  input logic [1:0]  axi_bresp,
  input logic        axi_arready,
  input logic        axi_rvalid,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp,
  input logic        axi_clk_out,
  input logic        irq,
  input logic [7:0]  scan_out
);

  int    trace;
  int    cycle;
  string path;

  initial begin
    if (!$value$plusargs("trace=%s", path))
      path = "port_trace.txt";
    trace = $fopen(path, "w");
    if (trace == 0)
      $fatal(1, "cannot write %s", path);
  end

  // Cycles are counted at the falling edge, so that a macro clocked by clk
  // itself reads the count of its own cycle.
  always @(posedge clk)
    $fstrobe(trace, "%0d H %b %b %b %b %b %b %b %h %b %b %b %h", cycle, smp_ready, axi_awready, axi_wready,
             axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, axi_clk_out, irq, scan_out);

  always @(negedge clk) begin
    cycle++;
    $fstrobe(trace, "%0d L %b %b %b %b %b %b %b %h %b %b %b %h", cycle, smp_ready, axi_awready, axi_wready,
             axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp, axi_clk_out, irq, scan_out);
  end

  // Macro accesses, with the pins as the macro samples them. An unknown
  // enable is written too, since the macro may act on it.
  for (genvar m = 0; m < 8; m++) begin : g_histogram
    always @(posedge u_histogram.g_macro[m].u_counters.u_regfile.rclk)
      if (u_histogram.g_macro[m].u_counters.u_regfile.ren_in !== 1'b0)
        $fdisplay(trace, "%0d histogram %0d read %h %b", cycle, m, u_histogram.g_macro[m].u_counters.u_regfile.raddr_in,
                  u_histogram.g_macro[m].u_counters.u_regfile.ren_in);

    always @(posedge u_histogram.g_macro[m].u_counters.u_regfile.wclk)
      if (u_histogram.g_macro[m].u_counters.u_regfile.wen_in !== 1'b0)
        $fdisplay(trace, "%0d histogram %0d write %h %h %b", cycle, m,
                  u_histogram.g_macro[m].u_counters.u_regfile.waddr_in,
                  u_histogram.g_macro[m].u_counters.u_regfile.wdata_in,
                  u_histogram.g_macro[m].u_counters.u_regfile.wen_in);
  end

  for (genvar c = 0; c < 3; c++) begin : g_store
    always @(posedge u_detector.u_store.g_column[c].u_regfile.u_regfile.rclk)
      if (u_detector.u_store.g_column[c].u_regfile.u_regfile.ren_in !== 1'b0)
        $fdisplay(trace, "%0d store %0d read %h %b", cycle, c, u_detector.u_store.g_column[c].u_regfile.u_regfile.raddr_in,
                  u_detector.u_store.g_column[c].u_regfile.u_regfile.ren_in);

    always @(posedge u_detector.u_store.g_column[c].u_regfile.u_regfile.wclk)
      if (u_detector.u_store.g_column[c].u_regfile.u_regfile.wen_in !== 1'b0)
        $fdisplay(trace, "%0d store %0d write %h %h %b", cycle, c,
                  u_detector.u_store.g_column[c].u_regfile.u_regfile.waddr_in,
                  u_detector.u_store.g_column[c].u_regfile.u_regfile.wdata_in,
                  u_detector.u_store.g_column[c].u_regfile.u_regfile.wen_in);
  end

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always @(posedge u_window_writer.g_bank[b].u_bank.u_ram.clk)
      if (u_window_writer.g_bank[b].u_bank.u_ram.ce_in !== 1'b0)
        $fdisplay(trace, "%0d bank %0d %b %h %h %b", cycle, b, u_window_writer.g_bank[b].u_bank.u_ram.we_in,
                  u_window_writer.g_bank[b].u_bank.u_ram.addr_in, u_window_writer.g_bank[b].u_bank.u_ram.wd_in,
                  u_window_writer.g_bank[b].u_bank.u_ram.ce_in);
  end

endmodule

bind altair_map amap_port_trace u_port_trace (.*);
