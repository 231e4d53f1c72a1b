set here [file dirname [info script]]

# The layout reads this set again behind the clock tree, where the core
# clock's definition would take clk from the shift clocks, so they go first.
if {[llength [get_clocks -quiet scan_clk]]} {
    delete_generated_clock [get_clocks axi_scan_clk]
    delete_clock [get_clocks scan_clk]
}

source [file join $here clocks.sdc]

# The layout times this set alone, with test_mode and scan_en free and no
# case analysis, so that the shift paths behind the clock gates are timed
# and get hold repair. The sign-off modes fix both inputs.

source [file join $here .. derates.sdc]
source [file join $here .. boundary.sdc]
source [file join $here .. ports.sdc]

# shift clock
# The block has no at-speed capture mode and both test inputs are constant in
# functional mode, so every path from them is timed at the shift clock alone,
# where repair spends no cells on them. The shift clock never runs beside the
# functional clocks, so no path between the two groups is timed.
create_clock -name scan_clk -period 10000 -add [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# The generated axi_clk on the divider's output stops scan_clk there, so the
# registers behind the divider take it from a copy on the same pin, as the
# gate, forced open in shift, passes every pulse.
create_generated_clock -name axi_scan_clk -source [get_ports clk] -master_clock scan_clk \
    -divide_by 1 -add [get_pins u_clock_gen*/GCLK]
set_clock_uncertainty -setup 35 [get_clocks axi_scan_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_scan_clk]

set_clock_groups -physically_exclusive -group {scan_clk axi_scan_clk} -group {core_clk axi_clk axi_clk_out}

# test inputs, south edge
set scan [at_mean_arrival scan_clk]
set test_inputs [get_ports {test_mode scan_en}]
set_input_delay {*}$scan -max 500 $test_inputs
set_input_delay {*}$scan -min 0 $test_inputs
