set out $env(SYNTH_OUT)
set top $env(SYNTH_TOP)
file mkdir $out
set_thread_count $env(THREADS)

# libraries, macros last
foreach lib $env(SYNTH_CELL_LIBS) {
    read_liberty $lib
}
foreach lib $env(SYNTH_MACRO_LIBS) {
    read_liberty $lib
}

# cells kept out
# DFFHQx4 has no scan twin, so every flop must map to a DFFHQN that the
# floorplan swaps for an SDFH.
set_dont_use [concat {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*} $env(SYNTH_DONT_USE)]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# design
read_slang -top $top -G SM_WIDTH=$env(SYNTH_WIDTH) {*}$env(SYNTH_RTL)

# The clock generator and the gate wrappers stay flat in a build by module,
# so that the divider's pin keeps the name that the constraints look for.
if {$env(SYNTH_HIERARCHY)} {
    foreach file $env(SYNTH_RTL) {
        set module [file rootname [file tail $file]]
        if {$module ni [list $top amap_clock_gen amap_clock_gate]} {
            set_keep_hierarchy $module
        }
    }
}

# registers as written, so that the sign-off comparison with the RTL pairs them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set sdc_dirs [list -read_dir /opt/signoff]
foreach dir $env(SYNTH_SDC_DIRS) {
    lappend sdc_dirs -read_dir [file normalize $dir]
}
read_sdc {*}$sdc_dirs $env(SYNTH_SDC)

# The clock gates are instantiated, and the divider's gate must stay where
# the generated clock is defined.
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $out/stages

# reports
report_results > $out/results.txt
report_cell_usage > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 > $out/paths.txt

# worst setup slack by clock, with ideal clocks and wires by fan-out
set summary [open $out/slack.txt w]
foreach clock {core_clk axi_clk} {
    set ends [all_registers -clock $clock -data_pins]
    if {![llength $ends]} {
        error "no register is clocked by $clock"
    }
    report_checks -to $ends -path_count 5 > $out/paths_$clock.txt
    set worst [lindex [lsort -real [lmap pin $ends {get_property $pin slack_max}]] 0]
    puts $summary [format "%-9s %9.1f ps" $clock $worst]
}
close $summary

# threshold voltage shares, with SLVT held to 35% of the cells
set counts [dict create RVT 0 LVT 0 SLVT 0]
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(SL|R|L)$} [get_property $cell ref_name] -> flavour]} {
        dict incr counts [dict get {SL SLVT R RVT L LVT} $flavour]
    }
}
set logic [expr [join [dict values $counts] +]]
set shares [open $out/threshold.txt w]
dict for {flavour count} $counts {
    puts $shares [format "%-4s %6d %5.1f%%" $flavour $count [expr {100.0 * $count / $logic}]]
}
close $shares
if {[dict get $counts SLVT] > 0.35 * $logic} {
    error "SLVT cells are over 35% of the logic cells"
}

write_netlist -flat $out/netlist.v
