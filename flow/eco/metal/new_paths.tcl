source [file join [file dirname [info script]] .. .. common.tcl]

read_libraries
read_db $results_dir/final.odb
read_constraints
follow_clock_tree
read_spef $results_dir/final.spef

# setup at the slow corner and hold at the fast one, at each new or changed
# data pin, the worst path and the worst through the new nets
set new_nets [get_nets -quiet metal_*]
set out [open $reports_dir/new_paths.rpt w]
puts $out [format "%-40s %-6s %9s %9s  %s" endpoint check "worst ps" "new ps" "worst start"]
foreach name [split [string trim [read_file $::env(METAL_ENDPOINTS)]] "\n"] {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    flow_error "the layout has no pin $name"
  }
  foreach {delay check corner} {max setup slow min hold fast} {
    set paths [find_timing_paths -to $pin -path_delay $delay -corner $corner -sort_by_slack]
    if {[llength $paths] == 0} {
      flow_error "no timed path ends at $name"
    }
    set path [lindex $paths 0]
    set through [find_timing_paths -through $new_nets -to $pin -path_delay $delay -corner $corner -sort_by_slack]
    set new_slack [expr {[llength $through] ? [format %.1f [get_property [lindex $through 0] slack]] : "-"}]
    puts $out [format "%-40s %-6s %9.1f %9s  %s" $name $check [get_property $path slack] $new_slack \
      [get_full_name [get_property $path startpoint]]]
  }
  report_checks -to $pin -path_delay max -corner slow -format full_clock_expanded >> $reports_dir/new_paths.full.rpt
  report_checks -to $pin -path_delay min -corner fast -format full_clock_expanded >> $reports_dir/new_paths.full.rpt
  report_checks -through $new_nets -to $pin -path_delay max -corner slow -format full_clock_expanded \
    >> $reports_dir/new_paths.full.rpt
}
close $out
puts [read_file $reports_dir/new_paths.rpt]
