source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $::env(ECO_START_DB)

set physical_only [list $tap_master {*}$fill_masters]
write_verilog -remove_cells $physical_only $results_dir/start.v
write_def $results_dir/start.def
