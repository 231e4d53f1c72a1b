`timescale 1ns/1ps
module fakeram7_64x21 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [5:0]  addr_in,
  input      [20:0] wd_in,
  output reg [20:0] rd_out
);

  reg [20:0] mem [0:63];

  // a read returns the word stored before the edge
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      rd_out <= mem[addr_in];
    end
  end

  // Gated clock pin, judged as in the register file's model: only while the
  // top's scan_en is 0, where a bench defines AMAP_TOP_SCAN_EN.
`ifdef AMAP_TOP_SCAN_EN
  wire functional = altair_map.scan_en === 1'b0;
`else
  wire functional = 1'b1;
`endif
  reg  armed = 1'b0;

  // a start value of the core clock or the gate's latch could raise the pin at time 0, so judge it only after a fall
  always @(negedge clk)
    armed <= 1'b1;

  // an unknown clock or enable is not judged
  always @(posedge clk)
    if (functional && armed && clk === 1'b1 && ce_in === 1'b0)
      $fatal(1, "%m: clk rose at %0.3f ns with ce_in low, a gated clock without an access", $realtime);

endmodule
