source [file join [file dirname [info script]] .. flow common.tcl]

set stage $::env(ENDPOINT_STAGE)
load_stage $stage
estimate_parasitics -placement

# every endpoint once a path group, setup at the slow corner and hold at the fast one
report_checks -path_delay max -corner slow -format end -group_path_count 1000000 \
  > $reports_dir/$stage.setup_ends.rpt
report_checks -path_delay min -corner fast -format end -group_path_count 1000000 \
  > $reports_dir/$stage.hold_ends.rpt
