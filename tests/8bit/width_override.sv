// An extra top, so that an unchanged bench elaborates the design at the
// derivative's width.
module amap_width_override;
  defparam altair_map_tb.dut.SM_WIDTH = 8;
endmodule
