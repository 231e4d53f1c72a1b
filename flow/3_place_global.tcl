source [file join [file dirname [info script]] common.tcl]

load_stage 2_power_grid

if {$timing_driven} {
  global_placement -timing_driven -density $place_density
} else {
  global_placement -density $place_density
}

# Detailed placement would take a density cap for a full blockage, so the
# caps end with global placement.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}

estimate_parasitics -placement
report_timing_summary 3_place_global
report_design_area

run_hook place_global
save_stage 3_place_global
write_def $results_dir/3_place_global.def
