`timescale 1ns/1ps
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // read before write when both ports name one word on the same edge
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // Gated clock pins, for the low-power revision's benches. They are judged
  // only while the design's scan_en is 0, because in shift every gate passes
  // every edge. A bench defines AMAP_TOP_SCAN_EN and scan_en is then read
  // upward through the top module's name; a model elaborated alone, where
  // no top stands above it, judges every edge. A part that clocks the macro
  // every cycle fails the checks.
`ifdef AMAP_TOP_SCAN_EN
  wire functional = altair_map.scan_en === 1'b0;
`else
  wire functional = 1'b1;
`endif
  real period_ns;
  real read_rise_ns;
  real write_rise_ns;
  reg  read_armed = 1'b0;
  reg  write_armed = 1'b0;
  reg  read_seen = 1'b0;
  reg  write_seen = 1'b0;

  // the testbench's own default where a run names no period
  initial
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.25;

  // The simulator may round the half period (0.625 ns to 0.63 ns at 10 ps),
  // so only edges within 16 periods are compared, to a quarter period.
  function whole_periods(input real gap_ns);
    real cycles;
    real offset;
    begin
      cycles = gap_ns / period_ns;
      offset = cycles - $rtoi(cycles + 0.5);
      whole_periods = cycles > 16.0 || (offset > -0.25 && offset < 0.25);
    end
  endfunction

  // a start value of the core clock or the gate's latch could raise a pin at time 0, so judge it only after a fall
  always @(negedge rclk)
    read_armed <= 1'b1;

  always @(negedge wclk)
    write_armed <= 1'b1;

  // an unknown clock or enable is not judged, and a shift edge starts the
  // period comparison afresh
  always @(posedge rclk)
    if (!functional) begin
      read_seen = 1'b0;
      write_seen = 1'b0;
    end else if (read_armed && rclk === 1'b1) begin
      if (ren_in === 1'b0)
        $fatal(1, "%m: rclk rose at %0.3f ns with ren_in low, a gated read clock without a read", $realtime);
      if (write_seen && !whole_periods($realtime - write_rise_ns))
        $fatal(1, "%m: rclk rose at %0.3f ns, %0.3f ns after wclk, not a whole core period of %0.3f ns",
               $realtime, $realtime - write_rise_ns, period_ns);
      read_rise_ns = $realtime;
      read_seen = 1'b1;
    end

  always @(posedge wclk)
    if (!functional) begin
      read_seen = 1'b0;
      write_seen = 1'b0;
    end else if (write_armed && wclk === 1'b1) begin
      if (wen_in === 1'b0)
        $fatal(1, "%m: wclk rose at %0.3f ns with wen_in low, a gated write clock without a write", $realtime);
      if (read_seen && !whole_periods($realtime - read_rise_ns))
        $fatal(1, "%m: wclk rose at %0.3f ns, %0.3f ns after rclk, not a whole core period of %0.3f ns",
               $realtime, $realtime - read_rise_ns, period_ns);
      write_rise_ns = $realtime;
      write_seen = 1'b1;
    end

endmodule
