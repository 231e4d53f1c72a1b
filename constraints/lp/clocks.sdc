# core clock
create_clock -name core_clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# axi clock
# The divider's gate passes every second pulse of clk, so axi_clk rises with
# edge 1 of clk, falls with edge 2 and rises again with edge 5. Its master is
# named because the layout's set also puts scan_clk on clk.
create_generated_clock -name axi_clk -source [get_ports clk] -master_clock core_clk -edges {1 2 5} \
    [get_pins u_clock_gen*/GCLK]
set_clock_uncertainty -setup 70 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# forwarded axi clock
# The bridge clocks its side of the bus from axi_clk_out, so the AXI port
# budgets count from this clock's arrival at the pin.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_gen*/GCLK] \
    -master_clock axi_clk -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup 70 [get_clocks axi_clk_out]
set_clock_uncertainty -hold 8 [get_clocks axi_clk_out]
