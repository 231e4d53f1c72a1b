// Bound into the top, so that two versions of the RTL can be compared under
// the same bench run. +trace=PATH names the file.
module amap_port_trace #(
  parameter int SM_WIDTH = 10
) (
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
    $fdisplay(trace, "# width %0d", SM_WIDTH);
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

  for (genvar b = 0; b < 4; b++) begin : g_bank
    always @(posedge u_window_writer.g_bank[b].u_bank.u_ram.clk)
      if (u_window_writer.g_bank[b].u_bank.u_ram.ce_in !== 1'b0)
        $fdisplay(trace, "%0d bank %0d %b %h %h %b", cycle, b, u_window_writer.g_bank[b].u_bank.u_ram.we_in,
                  u_window_writer.g_bank[b].u_bank.u_ram.addr_in, u_window_writer.g_bank[b].u_bank.u_ram.wd_in,
                  u_window_writer.g_bank[b].u_bank.u_ram.ce_in);
  end

endmodule

// Bound into every register file, so that the store's columns are traced
// as the design elaborates them, however many there are. The column is read
// from the instance's path, and the lines go into the port trace's file at
// its cycle count.
module amap_store_trace;

  string prefix = "u_store.g_column[";
  int    column = -1;

  initial begin
    string path;
    int    spare;
    path = $sformatf("%m");
    for (int i = 0; i + prefix.len() < path.len(); i++)
      if (path.substr(i, i + prefix.len() - 1) == prefix)
        void'($sscanf(path.substr(i + prefix.len(), path.len() - 1), "%d", column));
    if (column >= 0) begin
      wait (u_port_trace.trace != 0);
      $fdisplay(u_port_trace.trace, "# store column %0d", column);

      // A spare column's read data is held at all ones for the whole run,
      // so that any use of it shows in the outputs or in another macro's
      // access.
      if ($value$plusargs("spare_column=%d", spare) && spare == column)
        force u_regfile.rdata_out = '1;
    end
  end

  always @(posedge u_regfile.rclk)
    if (column >= 0 && u_regfile.ren_in !== 1'b0)
      $fdisplay(u_port_trace.trace, "%0d store %0d read %h %b", u_port_trace.cycle, column, u_regfile.raddr_in,
                u_regfile.ren_in);

  always @(posedge u_regfile.wclk)
    if (column >= 0 && u_regfile.wen_in !== 1'b0)
      $fdisplay(u_port_trace.trace, "%0d store %0d write %h %h %b", u_port_trace.cycle, column, u_regfile.waddr_in,
                u_regfile.wdata_in, u_regfile.wen_in);

endmodule

bind altair_map amap_port_trace #(.SM_WIDTH(SM_WIDTH)) u_port_trace (.*);
bind amap_regfile amap_store_trace u_store_trace ();
