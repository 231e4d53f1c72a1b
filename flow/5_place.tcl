source [file join [file dirname [info script]] common.tcl]

load_stage 4_scan_stitch
if {$spare_cells} {
  source [file join [file dirname [info script]] spares.tcl]
}

set block [ord::get_db_block]
set failures {}

# A gate that clocks a macro alone stands in the strip beside the macro's
# clock pins, so that its clock wire to the pin is a few um long. The gates
# are then held in place and keep their size, so that the two gates of a
# macro stay alike.
set macro_gates [macro_clock_gates]
if {[dict size $macro_gates] > 0} {
  dict for {gate pins} $macro_gates {
    set pin_box [[lindex $pins 0] getBBox]
    set macro_box [[[lindex $pins 0] getInst] getBBox]
    set side [expr {[$pin_box xCenter] < [$macro_box xCenter] ? -1 : 1}]
    set width [[$gate getMaster] getWidth]
    set x [expr {[$pin_box xCenter] + $side * ([dbu $macro_halo] + $width / 2) - $width / 2}]
    $gate setLocation $x [$pin_box yCenter]
    $gate setPlacementStatus PLACED
  }
  detailed_placement
  set farthest 0.0
  dict for {gate pins} $macro_gates {
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
    set pin_box [[lindex $pins 0] getBBox]
    set gate_box [$gate getBBox]
    set farthest [expr {max($farthest, [microns [expr {abs([$gate_box xCenter] - [$pin_box xCenter]) + \
      abs([$gate_box yCenter] - [$pin_box yCenter])}]])}]
  }
  puts [format "macro clock gates: %d beside their pins, the farthest %.2f um away" [dict size $macro_gates] $farthest]
}

# repair
buffer_ports -buffer_cell $port_buffer
repair_tie_fanout
estimate_parasitics -placement
repair_design
detailed_placement

# Timing repair may size the scan_en buffers but not rebuild their tree, which
# it would do with inverter pairs, so every scan enable stays a buffered copy
# of the port.
set pending [list [[$block findBTerm scan_en] getNet]]
set held 0
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  $net setDoNotTouch 1
  incr held
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
puts "scan_en tree: $held nets held"

estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# Flops with setup slack to spare on every path take RVT, whose longer clock
# to output leaves fewer hold misses to buffer after the tree. Spare flops
# keep their threshold.
if {$relaxed_flop_slack > 0} {
  estimate_parasitics -placement
  set relaxed 0
  set scan_flops 0
  foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] ||
        ![regexp {^(SDFH\w+_ASAP7_75t_)L$} [[$inst getMaster] getName] -> base]} {
      continue
    }
    incr scan_flops
    set cell [sta::db_inst_to_sta $inst]
    set slack [tcl::mathfunc::min {*}[lmap pin {D QN} {get_property [$cell find_pin $pin] slack_max}]]
    if {$slack > $relaxed_flop_slack} {
      $inst swapMaster [[ord::get_db] findMaster ${base}R]
      incr relaxed
    }
  }
  puts "flops taken to RVT: $relaxed of $scan_flops, each with more than $relaxed_flop_slack ps of setup slack"
}
check_placement -verbose -report_file_name $reports_dir/5_place.placement.rpt

# supplies of every cell, the new ones included
global_connect
set open_supplies {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend open_supplies "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $open_supplies] > 0} {
  lappend failures "[llength $open_supplies] supply pins unconnected, such as [lindex $open_supplies 0]"
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $reports_dir/5_place.$net.rpt
}

# macros: fixed, inside the core, clear of one another
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % [[lindex [$block getRows] 0] getSpacing] != 0 ||
      ([$box yMin] - [$core yMin]) % [[[lindex [$block getRows] 0] getSite] getHeight] != 0} {
    lappend failures "macro [$inst getName] is off the placement grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
}

# constraints
tee -variable setup_messages {check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops}

# The timer lists a forwarded clock's output port as an unconstrained
# endpoint, although its clock is defined there and no data path ends on it,
# so ports that are clock sources are taken off that list.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set remaining {}
foreach message [regexp -all -inline {Warning:[^\n]*(?:\n  [^\n]*)*} $setup_messages] {
  set lines [split $message "\n"]
  if {[string match "*unconstrained endpoint*" [lindex $lines 0]]} {
    set others [lsearch -all -inline -not -exact [lmap line [lrange $lines 1 end] {string trim $line}] {}]
    set others [lmap name $others {expr {$name in $clock_ports ? [continue] : $name}}]
    if {[llength $others] == 0} {
      continue
    }
    set message "[lindex $lines 0] [join $others {, }]"
  }
  lappend remaining $message
}
if {[llength $remaining] > 0} {
  lappend failures "check_setup found unconstrained or unclocked endpoints: [join $remaining {; }]"
}

# reports
estimate_parasitics -placement
report_timing_summary 5_place
report_checks -path_delay max -group_path_count 5 -corner $timing_corner -format full_clock_expanded \
  > $reports_dir/5_place.paths.rpt
report_design_area > $reports_dir/5_place.area.rpt
report_cell_usage -verbose > $reports_dir/5_place.cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/5_place.limits.rpt
puts [read_file $reports_dir/5_place.area.rpt]

# threshold voltage mix, taps left out
set vt_count {}
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master getType] ne "CORE_WELLTAP" &&
      [regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
    incr cell_count
  }
}
set vt_report [open $reports_dir/5_place.vt.rpt w]
foreach vt [lsort [dict keys $vt_count]] {
  puts $vt_report [format "%-3s %7d cells %6.1f %%" $vt [dict get $vt_count $vt] \
    [expr {100.0 * [dict get $vt_count $vt] / $cell_count}]]
}
close $vt_report
puts [read_file $reports_dir/5_place.vt.rpt]

# static drop, an estimate at default activity, fed from the M9 straps
foreach net {VDD VSS} {
  tee -file $reports_dir/5_place.ir_$net.rpt \
    [list analyze_power_grid -net $net -corner $timing_corner -source_type STRAPS]
}

run_hook place
save_stage 5_place
write_def $results_dir/5_place.def
write_verilog -remove_cells [list $tap_master] $results_dir/5_place.v

# congestion, from a global route that is not kept
set_global_routing_layer_adjustment $signal_layers $route_adjustment
tee -file $reports_dir/5_place.congestion.rpt \
  [list global_route -allow_congestion -verbose]

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "Error: $failure"
  }
  exit 1
}
