source [file join [file dirname [info script]] .. flow common.tcl]

load_stage $::env(CHECK_STAGE)
estimate_parasitics -placement

set functional {core_clk axi_clk axi_clk_out}
set shift {scan_clk axi_scan_clk}
set test_inputs [get_ports {test_mode scan_en}]
set report [open $::env(CHECK_REPORT) w]
set failures 0

source [file join [file dirname [info script]] report.tcl]

proc clock_names {clocks} {
  lsort [lmap clock $clocks {get_name $clock}]
}

# register clock pins by the clocks that reach them
set clock_sets {}
foreach pin [all_registers -clock_pins] {
  dict incr clock_sets [clock_names [get_property $pin clocks]]
}
set unshifted 0
dict for {names count} $clock_sets {
  say [format "%6d register clock pins on %s" $count [join $names ", "]]
  set shifted 0
  foreach name $names {
    if {$name in $shift} {
      set shifted 1
    }
  }
  if {!$shifted} {
    incr unshifted $count
  }
}
check [expr {$unshifted == 0}] "$unshifted register clock pins without a shift clock"

# no path from a test input at a functional clock, and none among their worst paths
set leaks [find_timing_paths -from $test_inputs -to [get_clocks $functional] -group_path_count 1000000 -endpoint_path_count 1]
check [expr {[llength $leaks] == 0}] "[llength $leaks] endpoints take a path from test_mode or scan_en at a functional clock"
set worst_leaks 0
set worst_count 0
foreach clock $functional {
  foreach path [find_timing_paths -path_group $clock -group_path_count 1000 -sort_by_slack] {
    incr worst_count
    if {[get_full_name [get_property $path startpoint]] in {test_mode scan_en}} {
      incr worst_leaks
    }
  }
}
check [expr {$worst_count > 0 && $worst_leaks == 0}] \
  "$worst_leaks of the $worst_count worst functional paths start at test_mode or scan_en"

# test input endpoints, timed for setup and hold at a shift clock
set scan_flops [get_cells -quiet -filter "ref_name =~ SDFH*" *]
set gates [get_cells -quiet -filter "ref_name =~ ICG*" *]
check [expr {[llength $scan_flops] > 0 && [llength $gates] > 0}] \
  "[llength $scan_flops] scan flops and [llength $gates] clock gates found"
foreach {delay check_name} {max setup min hold} {
  set kinds {}
  set other_clocks 0
  foreach path [find_timing_paths -path_delay $delay -from $test_inputs -group_path_count 1000000 -endpoint_path_count 1] {
    set pin [get_full_name [get_property $path endpoint]]
    if {[get_name [get_property $path endpoint_clock]] ni $shift} {
      incr other_clocks
    }
    if {[string match */SE $pin] && [string match SDFH* [get_property [get_property [get_pins $pin] instance] ref_name]]} {
      dict incr kinds "scan enables of flops"
    } elseif {[regexp {/(SE|ENA)$} $pin -> name] && [string match ICG* [get_property [get_property [get_pins $pin] instance] ref_name]]} {
      dict incr kinds "gate $name pins"
    } else {
      dict incr kinds "other data pins"
    }
  }
  dict for {kind count} $kinds {
    say [format "%6d %s timed for %s from the test inputs" $count $kind $check_name]
  }
  check [expr {$other_clocks == 0}] "$other_clocks $check_name paths from the test inputs end at a clock other than scan_clk or axi_scan_clk"
  set flop_ends [expr {[dict exists $kinds "scan enables of flops"] ? [dict get $kinds "scan enables of flops"] : 0}]
  check [expr {$flop_ends == [llength $scan_flops]}] "$flop_ends of [llength $scan_flops] scan flops have their scan enable timed for $check_name"
  set gate_ends [expr {[dict exists $kinds "gate SE pins"] ? [dict get $kinds "gate SE pins"] : 0}]
  check [expr {$gate_ends == [llength $gates]}] "$gate_ends of [llength $gates] clock gates have their test enable timed for $check_name"
}

# Shift paths along the chains are held for hold repair at both kinds of
# clock. A chain's first flop is fed from its scan input port, whose budget
# counts at the core clock alone.
set scan_inputs [get_pins -of_objects $scan_flops -filter "name == SI"]
set timed {}
foreach path [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1000000 -endpoint_path_count 1] {
  set pin [get_full_name [get_property $path endpoint]]
  set clock [get_name [get_property $path endpoint_clock]]
  if {[get_property [get_property $path startpoint] is_port]} {
    dict set timed $pin port 1
  } elseif {$clock in $functional} {
    dict set timed $pin functional 1
  } elseif {$clock in $shift} {
    dict set timed $pin shift 1
  }
}
set counts {port 0 functional 0 shift 0 both 0}
dict for {pin kinds} $timed {
  foreach kind [dict keys $kinds] {
    dict incr counts $kind
  }
  if {[dict exists $kinds functional] && [dict exists $kinds shift]} {
    dict incr counts both
  }
}
say [format "%6d scan inputs fed from a port, %d timed for hold at a functional clock, %d at a shift clock" \
  [dict get $counts port] [dict get $counts functional] [dict get $counts shift]]
check [expr {[dict get $counts both] + [dict get $counts port] == [llength $scan_inputs]}] \
  "[dict get $counts both] of [llength $scan_inputs] scan inputs timed for hold at both kinds of clock, [dict get $counts port] fed from ports"

close $report
if {$failures > 0} {
  puts "Error: $failures test input checks failed"
  exit 1
}
