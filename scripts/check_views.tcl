source [file join [file dirname [info script]] .. flow common.tcl]

set check $::env(VIEWS_CHECK)
set design $::env(VIEWS_DESIGN)
set views_dir $::env(VIEWS_DIR)
set views_name $::env(VIEWS_NAME)
set corner_libs {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS}
set report [open $::env(VIEWS_REPORT) w]
set failures 0

source [file join [file dirname [info script]] report.tcl]

proc finish {} {
  if {$::failures > 0} {
    say "$::failures view checks failed"
    close $::report
    exit 1
  }
  close $::report
  exit
}

proc um {value} {
  expr {double($value) / $::dbu}
}

# Inputs without arcs: the clock itself, the test inputs that both modes hold
# constant, and the reserved sample bits, which reach no logic. The forwarded
# clock leaves through the tree, with no register on its way.
set no_arcs {clk test_mode scan_en smp_data[14] smp_data[15]}
set forwarded_clocks {axi_clk_out}

proc read_kit {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# block: abstract, netlist and one mode's models, read back as a top reads them
if {$check eq "block"} {
  set mode $::env(VIEWS_MODE)
  say "$mode mode, abstract, netlist and models"
  set period $::env(VIEWS_PERIOD)
  read_kit
  # abstract read back
  read_lef $views_dir/$views_name.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    check 0 "$views_dir/$views_name.lef has a macro $design"
    finish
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
  set text [read_file $views_dir/$views_name.v]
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
    read_liberty -corner $corner $views_dir/${views_name}_${mode}_$corner.lib
  }

  foreach corner $corners {
    set cell [lindex [get_lib_cells ${views_name}_${mode}_$corner/$design] 0]
    if {$cell eq ""} {
      check 0 "${views_name}_${mode}_$corner.lib has a cell $design"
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
      "$mode $corner model has the abstract's [dict size $ports] ports with their directions and supplies [join $supply_ports {, }][expr {[llength $wrong] ? ", differs on [join $wrong {, }]" : ""}]"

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
      "$mode $corner model has clock-to-output arcs from clk on every output, a clock arc to the forwarded clock, and setup and hold on every used input[expr {[llength $missing] ? ", lacks [join $missing {, }]" : ""}]"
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
  set netlist [open $reports_dir/views_top_$mode.v w]
  puts $netlist "module views_top ([join [dict keys $widths] {, }]);"
  dict for {name shape} $widths {
    lassign $shape direction wide
    puts $netlist "  $direction [expr {$wide ? "\[[expr {$wide - 1}]:0\] " : ""}]$name;"
  }
  puts $netlist "  $design u_block ([join [lmap name [dict keys $widths] {format ".%s(%s)" $name $name}] {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $reports_dir/views_top_$mode.v
  link_design views_top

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
    if {$name in $no_arcs || $name in $forwarded_clocks} {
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
    set text [read_file $views_dir/${views_name}_${mode}_$corner.lib]
    if {[regexp {timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> value]} {
      dict set minimum_period $corner $value
    } else {
      check 0 "$mode $corner model states a minimum period for clk"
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
  finish
}

# worst setup and hold slack of every timed port, one line a port
proc port_slacks {} {
  set table {}
  foreach object [get_ports *] {
    set port [get_full_name $object]
    if {$port in $::no_arcs || $port in $::forwarded_clocks || $port in {VDD VSS}} {
      continue
    }
    set side [expr {[get_property $object direction] eq "input" ? "-from" : "-to"}]
    set slacks {}
    foreach delay {max min} {
      set paths [find_timing_paths $side $object -path_delay $delay]
      lappend slacks [expr {[llength $paths] ? [format %.2f [get_property [lindex $paths 0] slack]] : "untimed"}]
    }
    dict set table $port $slacks
  }
  return [lsort -stride 2 $table]
}

proc read_block {corner} {
  read_kit
  foreach lib [concat $::env([dict get $::corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::results_dir/final.odb
  read_spef $::results_dir/final.spef
}

# ports: the mode's constraints as the sign-off reads them, with the helper
# finding the reference register, give each port's slacks
if {$check eq "ports"} {
  read_block $::env(VIEWS_CORNER)
  set ::clock_tree_built 1
  read_sdc $::env(VIEWS_SDC)
  set_propagated_clock [all_clocks]
  set output [open $::env(VIEWS_PORTS) w]
  dict for {port slacks} [port_slacks] {
    puts $output "$port $slacks"
  }
  close $output
  close $report
  exit
}

# sdc: a hand-off file read alone on the routed block at its corner must give
# no warning, resolve each reference to one register clock pin and time every
# port exactly as the constraints that it was written from
if {$check eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  set sdc $views_dir/${views_name}_${mode}_$corner.sdc
  say "$mode mode, $corner corner, [file tail $sdc] alone on the routed block"
  read_block $corner
  tee -variable messages [list read_sdc $sdc]
  check [expr {![regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]}] "[file tail $sdc] reads without warnings"
  set_propagated_clock [all_clocks]

  set text [read_file $sdc]
  check [expr {![regexp -line {^\s*source } $text]}] "[file tail $sdc] sources no file"
  set references [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]]
  foreach reference $references {
    regexp {\{([^\}]+)\}} $reference -> pattern
    set found [get_pins -quiet $pattern]
    check [expr {[llength $found] == 1 && [get_property [lindex $found 0] is_register_clock]}] \
      "reference $pattern is one register clock pin"
  }
  check [expr {[llength $references] > 0}] "[file tail $sdc] names [llength $references] reference pin"

  set expected {}
  foreach line [split [string trim [read_file $::env(VIEWS_PORTS)]] \n] {
    dict set expected [lindex $line 0] [lrange $line 1 end]
  }
  set untimed {}
  set differing {}
  set found [port_slacks]
  dict for {port slacks} $found {
    if {"untimed" in $slacks} {
      lappend untimed $port
    }
    if {![dict exists $expected $port]} {
      lappend differing "$port (not in the sign-off constraints' table)"
      continue
    }
    foreach have $slacks want [dict get $expected $port] {
      if {$have ne $want && !([string is double $have] && [string is double $want] && abs($have - $want) <= 0.05)} {
        lappend differing "$port ($slacks against $want)"
        break
      }
    }
  }
  # The top's AXI multicycles rest on the AXI inputs reaching only registers
  # and gates on axi_clk, and on the AXI outputs and irq leaving only those.
  if {$mode eq "func"} {
    set domain $::env(VIEWS_AXI_CLOCK)
    set inputs [get_ports axi_* -filter "direction == input"]
    set outputs [delete_from_list [get_ports {axi_* irq} -filter "direction == output"] [get_ports axi_clk_out]]
    set others {}
    set count 0
    foreach {side ports property} [list -from $inputs endpoint_clock -to $outputs startpoint_clock] {
      foreach delay {max min} {
        foreach path [find_timing_paths $side $ports -path_delay $delay -group_path_count 100000 -endpoint_path_count 1] {
          incr count
          set clock [get_property $path $property]
          set name [expr {$clock eq "" ? "none" : [get_name $clock]}]
          if {$name ne $domain} {
            lappend others "[get_full_name [get_property $path [expr {$side eq "-from" ? "endpoint" : "startpoint"}]]] on $name"
          }
        }
      }
    }
    check [expr {$count > 0 && [llength $others] == 0}] \
      "$count paths from AXI inputs and to AXI outputs and irq all end or start at $domain[expr {[llength $others] ? ", not [join [lrange [lsort -unique $others] 0 7] {, }]" : ""}]"
  }

  check [expr {[dict size $found] > 0 && [llength $untimed] == 0}] \
    "[dict size $found] ports timed, setup and hold[expr {[llength $untimed] ? ", not [join $untimed {, }]" : ""}]"
  check [expr {[llength $differing] == 0 && [dict size $found] == [dict size $expected]}] \
    "every port's slacks equal those of the sign-off constraints[expr {[llength $differing] ? ", not [join [lrange $differing 0 9] {, }]" : ""}]"
  say ""
  finish
}

# top: the block's functional model at one corner in a top of its own, with a
# stand-in bridge of one register a port on the forwarded clock and the top's
# AXI constraints, must give both directions two clk cycles of setup and none
# of hold
proc clock_edges {report} {
  set edges [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $report]
  if {[llength $edges] != 10} {
    return {}
  }
  lassign $edges - - launch_time launch_clock - - - capture_time capture_clock
  list $launch_clock $launch_time $capture_clock $capture_time
}

if {$check eq "top"} {
  set corner $::env(VIEWS_CORNER)
  set period $::env(VIEWS_PERIOD)
  set top_sdc $::env(VIEWS_TOP_SDC)
  say "func mode, $corner corner, [file tail $top_sdc] on the block's model with a stand-in bridge"
  set bridge_master DFFHQNx1_ASAP7_75t_R
  read_kit
  read_lef $views_dir/$views_name.lef
  foreach lib [lsearch -all -inline [concat $::env([dict get $::corner_libs $corner])] *SEQ_RVT*] {
    read_liberty $lib
  }
  read_liberty $views_dir/${views_name}_func_$corner.lib

  # the model lists bus ports bit by bit
  set ports [dict create]
  set cell [lindex [get_lib_cells ${views_name}_func_$corner/$design] 0]
  set iterator [$cell liberty_port_iterator]
  while {[$iterator has_next]} {
    set port [$iterator next]
    if {[$port is_pwr_gnd]} {
      continue
    }
    set name [$port name]
    set width 0
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> name bit]} {
      set width [expr {$bit + 1}]
      if {[dict exists $ports $name]} {
        set width [expr {max($width, [lindex [dict get $ports $name] 1])}]
      }
    }
    dict set ports $name [list [get_property $port direction] $width]
  }
  $iterator finish

  # ports of the bridge: the AXI pins and irq, each bit on a register of its own
  set bridged {}
  set top_ports {}
  set body {}
  dict for {name shape} $ports {
    lassign $shape direction width
    if {$name eq "axi_clk_out"} {
      continue
    }
    if {![string match axi_* $name] && $name ne "irq"} {
      lappend top_ports $name
      lappend body "  $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
      continue
    }
    lappend body "  wire [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}]$name;"
    foreach bit [expr {$width ? [lsearch -all [lrepeat $width x] x] : {{}}}] {
      set net [expr {$bit eq "" ? $name : "$name\[$bit\]"}]
      set register bridge_${name}[expr {$bit eq "" ? "" : "_$bit"}]
      if {$direction eq "output"} {
        lappend body "  $bridge_master $register (.CLK(bridge_clk), .D($net), .QN());"
      } else {
        lappend body "  wire ${register}_d;"
        lappend body "  $bridge_master $register (.CLK(bridge_clk), .D(${register}_d), .QN($net));"
        lappend body "  assign ${register}_d = $net;"
      }
      lappend bridged [list $net $direction]
    }
  }
  set netlist [open $reports_dir/views_top_axi.v w]
  puts $netlist "module views_top_axi ([join $top_ports {, }]);"
  puts $netlist "  wire bridge_clk;"
  puts $netlist [join $body \n]
  puts $netlist "  $design u_block ([join [lmap name [dict keys $ports] {format ".%s(%s)" $name [expr {$name eq "axi_clk_out" ? "bridge_clk" : $name}]}] {, }]);"
  puts $netlist "endmodule"
  close $netlist
  read_verilog $reports_dir/views_top_axi.v
  link_design views_top_axi

  create_clock -name clk -period $period [get_ports clk]
  set ::altair_map_instance u_block
  tee -variable messages [list read_sdc $top_sdc]
  check [expr {![regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]}] "[file tail $top_sdc] reads without warnings"
  set_propagated_clock [all_clocks]

  # each bridged bit's worst path, its clock edges and slack
  set wrong {}
  set unread {}
  set worst [dict create]
  foreach entry $bridged {
    lassign $entry net direction
    set pin [get_pins u_block/$net]
    foreach delay {max min} {
      set arguments [expr {$direction eq "output" ? [list -through $pin -to [get_clocks altair_map_axi_clk_out]] \
        : [list -from [get_clocks altair_map_axi_clk_out] -through $pin]}]
      tee -variable text [list report_checks {*}$arguments -path_delay $delay -format full_clock_expanded -digits 2]
      set edges [clock_edges $text]
      if {![regexp -line {^\s*(-?[0-9.]+)\s+slack} $text -> slack] || $edges eq ""} {
        lappend unread "$net $delay"
        continue
      }
      lassign $edges launch_clock launch_time capture_clock capture_time
      set window [expr {$capture_time - $launch_time}]
      set want [expr {$delay eq "max" ? 2 * $period : 0}]
      set clocks [expr {$direction eq "output" ? {clk altair_map_axi_clk_out} : {altair_map_axi_clk_out clk}}]
      if {abs($window - $want) > 0.01 || [list $launch_clock $capture_clock] ne $clocks} {
        lappend wrong "$net [expr {$delay eq "max" ? "setup" : "hold"}] $launch_clock to $capture_clock over $window ps"
      }
      set key "$direction $delay"
      if {![dict exists $worst $key] || $slack < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $slack $net $window]
      }
    }
  }
  set outputs [llength [lsearch -all -index 1 $bridged output]]
  set inputs [llength [lsearch -all -index 1 $bridged input]]
  check [expr {[llength $unread] == 0 && $outputs > 0 && $inputs > 0}] \
    "$outputs outputs and $inputs inputs each reported, setup and hold[expr {[llength $unread] ? ", unread [join $unread {, }]" : ""}]"
  check [expr {[llength $wrong] == 0}] \
    "both directions get [expr {2 * $period}] ps of setup and 0 ps of hold, clk to axi_clk_out out and back[expr {[llength $wrong] ? ", not [join [lrange $wrong 0 7] {; }]" : ""}]"

  # the forwarded clock's latency at the pin is the model's arc
  tee -variable text [list report_checks -through [get_pins u_block/axi_rdata[0]] -path_delay max -format full_clock_expanded -digits 2]
  set capture [string range $text [string first "clock altair_map_axi_clk_out" $text] end]
  set edges [clock_edges $text]
  if {$edges ne "" && [regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+\S\s+u_block/axi_clk_out } $capture -> arc arrival]} {
    set latency [expr {$arrival - [lindex $edges 3]}]
    check [expr {$arc > 0 && abs($latency - $arc) < 0.01}] \
      [format "axi_clk_out's latency at the pin is the model's arc from clk, %.1f ps" $latency]
  } else {
    check 0 "the capture clock path names u_block/axi_clk_out"
  }

  say [format "%-8s %-6s %9s %9s  %s" direction check window slack "worst bit"]
  foreach key [lsort [dict keys $worst]] {
    lassign $key direction delay
    lassign [dict get $worst $key] slack net window
    say [format "%-8s %-6s %9.1f %9.1f  %s" $direction [expr {$delay eq "max" ? "setup" : "hold"}] $window $slack $net]
  }
  say ""
  finish
}

check 0 "no view check $check"
finish
