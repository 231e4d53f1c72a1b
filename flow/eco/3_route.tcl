source [file join [file dirname [info script]] .. common.tcl]

load_stage eco_global 1

detailed_route -output_drc $reports_dir/eco_route.drc.rpt -droute_end_iter $route_end_iterations -verbose 1

set antenna_count [check_antennas -report_file $reports_dir/eco_route.antenna.rpt]
puts "antenna violations: $antenna_count"

filler_placement $fill_masters
global_connect
check_placement -verbose -report_file_name $reports_dir/eco_route.placement.rpt

# Extraction drops the router's patches, so the database, the layout and the
# netlist are written first.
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
report_design_area > $reports_dir/final.area.rpt
report_cell_usage -verbose > $reports_dir/final.cells.rpt
puts [read_file $reports_dir/final.area.rpt]
