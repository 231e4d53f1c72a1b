set here [file dirname [info script]]

# scan clock
create_clock -name scan_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Shift mode holds both test inputs at 1, so every clock gate and the
# divider pass each pulse of scan_clk.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# forwarded clock
# The divider passes every pulse in shift, so axi_clk_out carries scan_clk.
create_generated_clock -name axi_clk_out -source [get_pins u_clock_gen*/GCLK] \
    -master_clock scan_clk -divide_by 1 [get_ports axi_clk_out]
set_clock_uncertainty -setup 35 [get_clocks axi_clk_out]
set_clock_uncertainty -hold 8 [get_clocks axi_clk_out]

source [file join $here derates.sdc]
source [file join $here boundary.sdc]

source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# every port but the forwarded clock, tester timing
set inputs [delete_from_list [all_inputs] [get_ports {clk test_mode scan_en}]]
set outputs [delete_from_list [all_outputs] [get_ports axi_clk_out]]
set_input_delay {*}$scan -max 2000 $inputs
set_input_delay {*}$scan -min 0 $inputs
set_output_delay {*}$scan -max 2000 $outputs
set_output_delay {*}$scan -min 0 $outputs
