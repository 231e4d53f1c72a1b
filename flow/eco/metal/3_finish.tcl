source [file join [file dirname [info script]] .. .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_libraries
read_def $results_dir/spliced.def
read_constraints
follow_clock_tree

set antenna_count [check_antennas -report_file $reports_dir/final.antenna.rpt]
puts "antenna violations: $antenna_count"
set wiring_faults [check_wiring]
puts "final: $wiring_faults wiring faults"

set physical_only [list $tap_master {*}$fill_masters]
save_stage final
write_def $results_dir/final.def
write_verilog -remove_cells $physical_only $results_dir/final.v

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $results_dir/final.spef
read_spef $results_dir/final.spef

report_timing_summary final
report_checks -path_delay max -group_path_count 3 -corner $timing_corner -format full_clock_expanded \
  > $reports_dir/final.paths.rpt
report_checks -path_delay min -group_path_count 3 -corner fast -format full_clock_expanded \
  > $reports_dir/final.hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/final.limits.rpt
