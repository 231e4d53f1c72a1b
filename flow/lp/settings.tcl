# Low-power revision of the 800 MHz part: the production part's settings,
# read after flow/settings.tcl, with what the revision adds.

# placement
# Spare cells as in the production part, and two more flops on axi_clk
# beside the register slave, as in the 1 GHz grade (Floorplan, Spare cells).
set spare_read_axi_flops 2
