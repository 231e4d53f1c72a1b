# The top reads this file after its own clocks, with altair_map_instance set to
# the block's instance name and the top's clocks propagated.
if {![info exists altair_map_instance]} {
  error "set altair_map_instance to the instance of altair_map before reading this file"
}

# forwarded axi clock
# The block's divider passes every second pulse of clk, so axi_clk_out rises
# with edge 1 of clk, falls with edge 2 and rises again with edge 5. With
# propagated clocks its latency at the pin is the top's clk insertion to the
# block plus the model's arc from clk to axi_clk_out.
create_generated_clock -name altair_map_axi_clk_out -source [get_pins $altair_map_instance/clk] -edges {1 2 5} \
    [get_pins $altair_map_instance/axi_clk_out]
set_clock_uncertainty -setup 70 [get_clocks altair_map_axi_clk_out]
set_clock_uncertainty -hold 8 [get_clocks altair_map_axi_clk_out]

# axi4-lite and interrupt
# The models relate these pins to every edge of clk, but the block's outputs
# change, and its inputs are sampled, only on the clk edges that are also
# rises of axi_clk_out. Both directions therefore get two clk cycles of setup
# and none of hold, counted in clk cycles: on the launching clk for outputs
# and on the capturing clk for inputs. Counted on axi_clk_out instead, an
# output would get three clk cycles and an input's hold would be checked a
# cycle early.
set altair_map_axi_inputs [get_pins $altair_map_instance/axi_* -filter "direction == input"]
set altair_map_axi_outputs [get_pins [list $altair_map_instance/axi_* $altair_map_instance/irq] -filter "direction == output"]
set altair_map_axi_outputs [delete_from_list $altair_map_axi_outputs [get_pins $altair_map_instance/axi_clk_out]]
set_multicycle_path -setup 2 -start -through $altair_map_axi_outputs -to [get_clocks altair_map_axi_clk_out]
set_multicycle_path -hold 1 -start -through $altair_map_axi_outputs -to [get_clocks altair_map_axi_clk_out]
set_multicycle_path -setup 2 -end -from [get_clocks altair_map_axi_clk_out] -through $altair_map_axi_inputs
set_multicycle_path -hold 1 -end -from [get_clocks altair_map_axi_clk_out] -through $altair_map_axi_inputs
