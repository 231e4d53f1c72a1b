source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# reset, south edge
set_input_delay {*}$core -max 500 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]

# sample link, west edge
set link_inputs [get_ports {smp_valid smp_data[*]}]
set_input_delay {*}$core -max 500 $link_inputs
set_input_delay {*}$core -min 0 $link_inputs
set_output_delay {*}$core -max 500 [get_ports smp_ready]
set_output_delay {*}$core -min 0 [get_ports smp_ready]

# axi4-lite and interrupt, north edge
# The bridge clocks these ports from axi_clk_out, so their budgets count from
# that clock at its pin. The clock's own port carries no data.
set bus_inputs [get_ports axi_* -filter "direction == input"]
set bus_outputs [delete_from_list [get_ports {axi_* irq} -filter "direction == output"] [get_ports axi_clk_out]]
set_input_delay -clock axi_clk_out -max 1250 $bus_inputs
set_input_delay -clock axi_clk_out -min 0 $bus_inputs
set_output_delay -clock axi_clk_out -max 1250 $bus_outputs
set_output_delay -clock axi_clk_out -min 0 $bus_outputs

# scan chains, south edge
# In functional mode the chain ends are ordinary flops, timed like the link.
set_input_delay {*}$core -max 500 [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max 500 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
