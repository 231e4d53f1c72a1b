source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set design $::env(VIEWS_DESIGN)
set views_dir $::env(VIEWS_DIR)
set corner_libs {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS}
file mkdir $views_dir

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# abstract
# Every layer in use is blocked over the whole outline, so the top routes
# around the block and reaches it only at its pins.
if {$view eq "abstract"} {
  read_db $results_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
  exit
}

# timing model, one corner a session
# With several corners loaded every model would take the slow corner's clock
# to output. The constraints have no driving cell, because the model would
# count the driver of clk into every arc.
if {[dict exists $corner_libs $view]} {
  foreach lib [concat $::env([dict get $corner_libs $view]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $results_dir/final.odb
  read_spef $results_dir/final.spef
  set ::clock_tree_built 1
  tee -variable messages [list read_sdc $::env(VIEWS_SDC)]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    flow_error "constraints $::env(VIEWS_SDC) read with warnings"
  }
  set_propagated_clock [all_clocks]
  puts [format "%s corner, worst setup slack %.1f ps, worst hold slack %.1f ps" $view \
    [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name ${design}_$view -cell_name $design $views_dir/${design}_$view.lib
  exit
}

if {$view ne "check"} {
  flow_error "no view $view"
}

# checks of the views as the top reads them
set report [open $reports_dir/views.rpt w]
set failures 0

proc say {line} {
  puts $line
  puts $::report $line
}

proc check {passed message} {
  if {$passed} {
    say "pass: $message"
  } else {
    say "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# abstract read back
read_lef $views_dir/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  say "FAIL: $views_dir/$design.lef has no macro $design"
  close $report
  exit 1
}
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set width [$master getWidth]
set height [$master getHeight]
check [expr {[$master getType] eq "BLOCK"}] "abstract is of class [$master getType]"
check [expr {abs([um $width] - [lindex $frozen_die 0]) < 0.001 && abs([um $height] - [lindex $frozen_die 1]) < 0.001}] \
  [format "abstract is %.2f x %.2f um" [um $width] [um $height]]

# port edges, as the floorplan places them
set edge_rules {
  smp_*     west
  axi_*     north
  irq       north
  rst_n     south
  test_mode south
  scan_*    south
  clk       south
}
set edge_layers [list west $pin_layer_horizontal east $pin_layer_horizontal \
  north $pin_layer_vertical south $pin_layer_vertical]

proc edge_of {box} {
  if {[$box xMin] == 0} {
    return west
  }
  if {[$box xMax] == $::width} {
    return east
  }
  if {[$box yMin] == 0} {
    return south
  }
  if {[$box yMax] == $::height} {
    return north
  }
  return inside
}

set pins {}
set supplies {}
set misplaced {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [list [[$box getTechLayer] getName] [edge_of $box]]
    }
  }
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set supplies $name [list [$mterm getSigType] [lsort -unique [lmap shape $shapes {lindex $shape 0}]]]
    continue
  }
  dict set pins $name [string tolower [$mterm getIoType]]
  set edge ""
  foreach {pattern side} $edge_rules {
    if {[string match $pattern $name]} {
      set edge $side
      break
    }
  }
  if {$edge eq "" || [llength $shapes] != 1 || [lindex $shapes 0] ne [list [dict get $edge_layers $edge] $edge]} {
    lappend misplaced "$name ([join $shapes {, }])"
  }
}
check [expr {[llength $misplaced] == 0}] \
  "[dict size $pins] signal pins, each one shape on its edge's layer[expr {[llength $misplaced] ? ": off [join $misplaced {; }]" : ""}]"
check [expr {[lsort -stride 2 -index 0 $supplies] eq [list VDD [list POWER $supply_pin_layer] VSS [list GROUND $supply_pin_layer]]}] \
  "supply pins [join [dict keys $supplies] {, }] on [lsort -unique [concat {*}[lmap {name value} $supplies {lindex $value 1}]]]"

set blocked {}
foreach box [$master getObstructions] {
  if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
    lappend blocked [[$box getTechLayer] getName]
  }
}
set open_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= [[$tech findLayer $supply_pin_layer] getRoutingLevel] \
      && [$layer getName] ni $blocked} {
    lappend open_layers [$layer getName]
  }
}
check [expr {[llength $open_layers] == 0}] \
  "obstructions cover the outline on every routing layer[expr {[llength $open_layers] ? ", not on $open_layers" : ""}]"

# netlist ports
set text [read_file $views_dir/$design.v]
set modules [regexp -all -line {^module } $text]
set declared {}
foreach {- direction high low name} [regexp -all -line -inline {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+);} $text] {
  if {$high eq ""} {
    dict set declared $name $direction
    continue
  }
  for {set bit $low} {$bit <= $high} {incr bit} {
    dict set declared $name\[$bit\] $direction
  }
}
set wrong {}
foreach name [lsort -unique [concat [dict keys $pins] [dict keys $declared]]] {
  if {![dict exists $pins $name] || ![dict exists $declared $name] || [dict get $pins $name] ne [dict get $declared $name]} {
    lappend wrong $name
  }
}
check [expr {$modules == 1}] "netlist holds one module, $modules found"
check [expr {[llength $wrong] == 0}] \
  "netlist has the abstract's ports with their directions[expr {[llength $wrong] ? ", differs on [join $wrong {, }]" : ""}]"

# timing models read back
set corners [dict keys $corner_libs]
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views_dir/${design}_$corner.lib
}

# Inputs without arcs: the clock itself, the test inputs that functional mode
# holds at 0, and the reserved sample bits, which reach no logic.
set no_arcs {clk test_mode scan_en smp_data[14] smp_data[15]}

# the forwarded clock leaves through the tree, with no register on its way
set forwarded_clocks {axi_clk_out}

foreach corner $corners {
  set cell [lindex [get_lib_cells ${design}_$corner/$design] 0]
  if {$cell eq ""} {
    check 0 "${design}_$corner.lib has a cell $design"
    continue
  }
  set ports {}
  set supply_ports {}
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      lappend supply_ports [$port name]
      continue
    }
    set direction [get_property $port direction]
    if {[$port is_bus]} {
      set members [$port member_iterator]
      while {[$members has_next]} {
        dict set ports [[$members next] name] $direction
      }
      $members finish
    } else {
      dict set ports [$port name] $direction
    }
  }
  $iterator finish

  set wrong {}
  dict for {name direction} $pins {
    if {![dict exists $ports $name] || [dict get $ports $name] ne $direction} {
      lappend wrong $name
    }
  }
  dict for {name direction} $ports {
    if {![dict exists $pins $name]} {
      lappend wrong $name
    }
  }
  check [expr {[llength $wrong] == 0 && [lsort $supply_ports] eq {VDD VSS}}] \
    "$corner model has the abstract's [dict size $ports] ports with their directions and supplies [join $supply_ports {, }][expr {[llength $wrong] ? ", differs on [join $wrong {, }]" : ""}]"

  set roles {}
  foreach arc_set [$cell timing_arc_sets] {
    set from [$arc_set from]
    if {$from ne "NULL" && [$from name] eq "clk"} {
      dict lappend roles [[$arc_set to] name] [$arc_set role]
    }
  }
  set missing {}
  dict for {name direction} $ports {
    if {$name in $no_arcs} {
      continue
    }
    set have [expr {[dict exists $roles $name] ? [dict get $roles $name] : {}}]
    set need [expr {$direction eq "output" ? {{Reg Clk to Q}} : {setup hold}}]
    if {$name in $forwarded_clocks} {
      set need {combinational}
    }
    foreach role $need {
      if {$role ni $have} {
        lappend missing "$name $role"
      }
    }
  }
  check [expr {[llength $missing] == 0}] \
    "$corner model has clock-to-output arcs from clk on every output, a clock arc to the forwarded clock, and setup and hold on every used input[expr {[llength $missing] ? ", lacks [join $missing {, }]" : ""}]"
}

# The block alone in a top of its own, every port wired out, times each arc
# with a propagated clk of 0 ps slew and no load. An ideal clock would take
# the model's clock-tree arc off every clock-to-output arc.
set widths {}
dict for {name direction} $pins {
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set wide [expr {[dict exists $widths $base] ? max([lindex [dict get $widths $base] 1], $bit + 1) : $bit + 1}]
    dict set widths $base [list $direction $wide]
  } else {
    dict set widths $name [list $direction 0]
  }
}
set netlist [open $reports_dir/views_top.v w]
puts $netlist "module views_top ([join [dict keys $widths] {, }]);"
dict for {name shape} $widths {
  lassign $shape direction wide
  puts $netlist "  $direction [expr {$wide ? "\[[expr {$wide - 1}]:0\] " : ""}]$name;"
}
puts $netlist "  $design u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
puts $netlist "endmodule"
close $netlist
read_verilog $reports_dir/views_top.v
link_design views_top

set period 1250
create_clock -name clk -period $period [get_ports clk]
set_propagated_clock [all_clocks]
set inputs [lsearch -all -inline -not -exact [get_ports -filter "direction == input"] [get_ports clk]]
set_input_delay 0 -clock clk $inputs
set_output_delay 0 -clock clk [all_outputs]

proc path_slack {corner side args} {
  set paths [find_timing_paths {*}$args -corner $corner -path_delay $side]
  if {[llength $paths] == 0} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# With no external delay, clock to output is the period less the setup slack
# and, at its least, the hold slack. An input's setup is the period less its
# slack, and its hold is the hold slack negated.
set times {}
set untimed {}
dict for {name direction} $pins {
  if {$name in $no_arcs} {
    continue
  }
  foreach corner $corners {
    if {$direction eq "output"} {
      set late [path_slack $corner max -to [get_ports $name]]
      set early [path_slack $corner min -to [get_ports $name]]
      set values [expr {$late eq "" || $early eq "" ? "" : [list [expr {$period - $late}] $early]}]
    } else {
      set setup [path_slack $corner max -from [get_ports $name]]
      set hold [path_slack $corner min -from [get_ports $name]]
      set values [expr {$setup eq "" || $hold eq "" ? "" : [list [expr {$period - $setup}] [expr {-$hold}]]}]
    }
    if {$values eq ""} {
      lappend untimed "$name at $corner"
    } else {
      dict set times $name $corner $values
    }
  }
}
check [expr {[llength $untimed] == 0}] \
  "every used port is timed against clk at every corner[expr {[llength $untimed] ? ", not [join $untimed {, }]" : ""}]"

# The top's own sign-off fails a fast view within 10% of the slow one.
set slower {}
dict for {name values} $times {
  if {[dict get $pins $name] ne "output" || [dict size $values] != 3} {
    continue
  }
  set slow [lindex [dict get $values slow] 0]
  set typical [lindex [dict get $values typical] 0]
  set fast [lindex [dict get $values fast] 0]
  if {!($fast < $typical && $typical < $slow && $fast <= 0.9 * $slow)} {
    lappend slower $name
  }
}
check [expr {[llength $slower] == 0}] \
  "clock to output falls from slow through typical to fast, to 90% of slow or less, on every output[expr {[llength $slower] ? ", not on [join $slower {, }]" : ""}]"

set minimum_period {}
foreach corner $corners {
  set text [read_file $views_dir/${design}_$corner.lib]
  if {[regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
    dict set minimum_period $corner $value
  } else {
    check 0 "$corner model states a minimum period for clk"
  }
}

say ""
say "arcs at a clk of 0 ps slew, outputs without load, in ps"
say [format "%-16s %-24s %9s %9s %9s" port arc slow typical fast]
set samples {
  smp_ready      output
  irq            output
  axi_rdata\[0\] output
  axi_bvalid     output
  scan_out\[0\]  output
  smp_valid      input
  smp_data\[0\]  input
  rst_n          input
  axi_wvalid     input
  axi_araddr\[0\] input
}
foreach {name direction} $samples {
  if {![dict exists $times $name] || [dict size [dict get $times $name]] != 3} {
    check 0 "$name is timed at every corner"
    continue
  }
  set arcs [expr {$direction eq "output" ? {{clock to output, late} {clock to output, early}} : {setup hold}}]
  foreach arc $arcs index {0 1} {
    say [format "%-16s %-24s %9.1f %9.1f %9.1f" $name $arc \
      {*}[lmap corner $corners {lindex [dict get $times $name $corner] $index}]]
  }
}
if {[dict size $minimum_period] == 3} {
  say [format "%-16s %-24s %9.1f %9.1f %9.1f" clk "minimum period" \
    {*}[lmap corner $corners {dict get $minimum_period $corner}]]
}
say ""

if {$failures > 0} {
  say "$failures view checks failed"
  close $report
  exit 1
}
say "view checks passed"
close $report
