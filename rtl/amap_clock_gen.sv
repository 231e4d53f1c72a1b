module amap_clock_gen (
  input  logic clk,
  input  logic release_edge,
  input  logic test_mode,
  input  logic scan_en,
  output logic axi_clk,
  output logic axi_tick
);

  logic toggle;
  logic open_gate;

  // The divider runs through reset, so axi_clk never pulses less than two
  // core periods apart. Its phase is set once, at the core edge that first
  // samples rst_n high: the toggle is cleared there, so the next core edge is
  // skipped and the one after it passes. Where the toggle was already about
  // to clear, nothing changes; where it was about to set, one axi_clk period
  // lasts three core periods. No period is ever shortened.
  always_ff @(posedge clk) begin
    if (release_edge)
      toggle <= 1'b0;
    else
      toggle <= ~toggle;
  end

  // shift and capture modes clock the slave on every core edge
  assign open_gate = toggle | test_mode;

  // the gate's own enable: the next core edge is an axi_clk edge
  assign axi_tick = open_gate;

  amap_clock_gate u_divider (
    .clk         (clk),
    .enable      (toggle),
    .force_open  (test_mode),
    .test_enable (scan_en),
    .gated_clk   (axi_clk)
  );

endmodule
