# the specification's clock-tree limits, in ps
set insertion_limit {core_clk 350 axi_clk 420}
set skew_limit 80
# read-to-write skew at a two-port macro, whose read and write clock pins can
# sit behind clock gates of their own
set macro_pin_skew_limit 10

# Each forwarded clock, by name, is held to the registers of the clock it
# carries: its pin counts as one more sink in that clock's skew.
set forwarded {axi_clk_out axi_clk}

if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}

source [file join [file dirname [info script]] .. flow settings.tcl]

set failures 0
set report [open $::env(CLOCK_REPORT) w]

source [file join [file dirname [info script]] report.tcl]

set corner $::env(CLOCK_CORNER)
set corner_libs {slow SLOW_LIBS typical TYPICAL_LIBS fast FAST_LIBS}
if {![dict exists $corner_libs $corner]} {
  say "FAIL: no corner $corner"
  exit 1
}

# one corner a session, so that a generated clock takes its own corner's latency
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib [concat $::env([dict get $corner_libs $corner]) $::env(MACRO_LIBS)] {
  read_liberty $lib
}
read_db $::env(CLOCK_DATABASE)
read_spef $::env(CLOCK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

proc sta_pin {iterm} {
  get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

# register and macro clock pins by clock; the clock pins of gates are no register clocks
set sinks {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] && ![$master isBlock]} {
    continue
  }
  set kind [expr {[$master isBlock] ? "macro" : "register"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    set pin [sta_pin $iterm]
    if {$pin eq "" || ![get_property $pin is_register_clock]} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      dict lappend sinks [get_name $clock] [list $kind [get_property $pin arrival_max_rise] [get_full_name $pin]]
    }
  }
}

proc summary {items} {
  set values [lmap item $items {lindex $item 1}]
  if {[llength $values] == 0} {
    return {0 - - -}
  }
  set sum [tcl::mathop::+ {*}$values]
  list [llength $values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values] [tcl::mathfunc::min {*}$values]
}

say "clock tree at the $corner corner, late arrivals with derates, parasitics from $::env(CLOCK_SPEF)"
say [format "%-9s %8s %8s %8s %8s  %7s %8s %8s  %8s" clock registers mean max min macros mean max skew]
set rows {}
foreach clock [lsort [dict keys $insertion_limit]] {
  if {![dict exists $sinks $clock]} {
    check 0 "$clock reaches no register"
    continue
  }
  set items [dict get $sinks $clock]
  set registers [lsearch -all -inline -index 0 $items register]
  set macros [lsearch -all -inline -index 0 $items macro]
  lassign [summary $registers] count mean high low
  lassign [summary $macros] macro_count macro_mean macro_high
  lassign [summary $items] - - all_high all_low
  set skew [expr {$all_high - $all_low}]
  set latest [lindex [lsort -real -index 1 $items] end]
  set earliest [lindex [lsort -real -index 1 $items] 0]
  say [format "%-9s %8d %8.1f %8.1f %8.1f  %7d %8s %8s  %8.1f" $clock $count $mean $high $low $macro_count \
    [expr {$macro_count ? [format %.1f $macro_mean] : "-"}] [expr {$macro_count ? [format %.1f $macro_high] : "-"}] $skew]
  lappend rows [list $clock $all_high [lindex $latest 2] $skew [lindex $earliest 2]]
}
foreach clock [dict keys $sinks] {
  if {![dict exists $insertion_limit $clock]} {
    check 0 "$clock has no limit"
  }
}
foreach row $rows {
  lassign $row clock high latest skew earliest
  set limit [dict get $insertion_limit $clock]
  check [expr {$high <= $limit}] [format "%s insertion %.1f ps at %s, limit %s ps" $clock $high $latest $limit]
  check [expr {$skew <= $skew_limit}] [format "%s skew %.1f ps from %s, limit %s ps" $clock $skew $earliest $skew_limit]
}

# forwarded clocks: late arrival at the pin against the register mean
say [format "%-12s %-9s %8s %8s %10s  %8s" forwarded registers pin mean difference skew]
dict for {name master} $forwarded {
  set port [get_ports -quiet $name]
  set arrival ""
  if {[llength $port] == 1 && [llength [get_clocks -quiet $name]] == 1} {
    set arrival [get_property $port arrival_max_rise]
  }
  if {![string is double -strict $arrival] || abs($arrival) > 1e6 || ![dict exists $sinks $master]} {
    check 0 "$name is no clock with an arrival at a port of its own, or $master reaches no register"
    continue
  }
  set registers [lsearch -all -inline -index 0 [dict get $sinks $master] register]
  lassign [summary $registers] count mean high low
  set skew [expr {max($high, $arrival) - min($low, $arrival)}]
  say [format "%-12s %-9s %8.1f %8.1f %+10.1f  %8.1f" $name $master $arrival $mean [expr {$arrival - $mean}] $skew]
  check [expr {$skew <= $skew_limit}] [format "%s skew with the %s pin %.1f ps, limit %s ps" $master $name $skew $skew_limit]
}

# each clock gate's own delay, the latest by clock, and the divider's
say [format "%-9s %6s %10s  %s" gates count "worst (ps)" "at"]
set gate_delays {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set input [get_pins [$inst getName]/CLK]
  set output [get_pins [$inst getName]/GCLK]
  set clocks [get_property $input clocks]
  if {[llength $clocks] == 0} {
    say "clock gate [$inst getName] takes no clock"
    continue
  }
  set delay [expr {[get_property $output arrival_max_rise] - [get_property $input arrival_max_rise]}]
  if {[string match $divider_gate [$inst getName]]} {
    say [format "divider %s %.1f ps" [$inst getName] $delay]
    continue
  }
  dict lappend gate_delays [get_name [lindex $clocks 0]] [list $inst $delay]
}
dict for {clock items} $gate_delays {
  set worst [lindex [lsort -real -index 1 $items] end]
  say [format "%-9s %6d %10.1f  %s" $clock [llength $items] [lindex $worst 1] [[lindex $worst 0] getName]]
}

# macro clock pins against each other and against the registers on their paths
set register_arrival {}
dict for {clock items} $sinks {
  foreach item [lsearch -all -inline -index 0 $items register] {
    lassign $item - arrival name
    dict set register_arrival $clock [string range $name 0 [string last / $name]-1] [list $arrival $name]
  }
}

# registers of the clock among the pins of a path, each once
proc register_offsets {pins arrival registers} {
  set offsets {}
  foreach pin $pins {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    if {[dict exists $registers $instance] && ![dict exists $offsets $instance]} {
      lassign [dict get $registers $instance] register_arrival clock_pin
      dict set offsets $instance [list register [expr {$arrival - $register_arrival}] $clock_pin]
    }
  }
  dict values $offsets
}

proc offset_columns {items} {
  lassign [summary $items] count mean high low
  if {$count == 0} {
    return [format "%6d %7s %7s %7s" 0 - - -]
  }
  format "%6d %+7.1f %+7.1f %+7.1f" $count $mean $low $high
}

say "macro clock pins, late and early arrivals, and the late arrival less that of each register launching into the pin or capturing from it (ps)"
say [format "%-56s %7s %7s  %6s %7s %7s %7s  %6s %7s %7s %7s" pin late early launch mean min max capture mean min max]
set pin_skews {}
set register_skews {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set arrivals {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    # The clock pins are taken from the library, because a write clock pin
    # has timing checks alone and so is no register clock to the timer.
    set pin [sta_pin $iterm]
    set port [get_property $pin liberty_port]
    if {$port eq "" || ![get_property $port is_clock]} {
      continue
    }
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {[llength $clocks] == 0} {
      check 0 "macro pin $name takes no clock"
      continue
    }
    set clock [get_name [lindex $clocks 0]]
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    lappend arrivals [list $name $late]

    set checked {}
    set outputs {}
    foreach edge [get_timing_edges -from $pin] {
      set to [get_property $edge to_pin]
      if {[get_property $to direction] eq "input"} {
        lappend checked $to
      } else {
        lappend outputs $to
      }
    }
    set registers [expr {[dict exists $register_arrival $clock] ? [dict get $register_arrival $clock] : {}}]
    set launch {}
    if {[llength $checked] > 0} {
      set launch [register_offsets [get_fanin -to $checked -startpoints_only] $late $registers]
    }
    set capture {}
    if {[llength $outputs] > 0} {
      set capture [register_offsets [get_fanout -from $outputs -endpoints_only] $late $registers]
    }
    say [format "%-56s %7.1f %7.1f  %s  %s" $name $late $early [offset_columns $launch] [offset_columns $capture]]
    if {[llength $launch] + [llength $capture] == 0} {
      check 0 "macro pin $name has no $clock register on its paths"
    }
    foreach item [concat $launch $capture] {
      dict lappend register_skews $clock [list $name [expr {abs([lindex $item 1])}] [lindex $item 2]]
    }
  }
  if {[llength $arrivals] > 1} {
    set sorted [lsort -real -index 1 $arrivals]
    lappend pin_skews [list [lindex $sorted end 0] [lindex $sorted 0 0] \
      [expr {[lindex $sorted end 1] - [lindex $sorted 0 1]}]]
  }
}
foreach row $pin_skews {
  lassign $row latest earliest skew
  check [expr {$skew <= $macro_pin_skew_limit}] \
    [format "macro pin skew %.2f ps from %s to %s, limit %s ps" $skew $earliest [file tail $latest] $macro_pin_skew_limit]
}
dict for {clock items} $register_skews {
  lassign [lindex [lsort -real -index 1 $items] end] pin skew register
  check [expr {$skew <= $skew_limit}] \
    [format "%s skew %.1f ps between macro pin %s and register %s, limit %s ps" $clock $skew $pin $register $skew_limit]
}

if {$failures > 0} {
  say "$failures clock-tree checks failed at the $corner corner"
  close $report
  exit 1
}
say "clock-tree checks passed at the $corner corner"
close $report
