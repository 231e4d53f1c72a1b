source [file join [file dirname [info script]] common.tcl]

set view $::env(VIEW)
set design $::env(VIEWS_DESIGN)
set views_name $::env(VIEWS_NAME)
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
  write_abstract_lef -bloat_occupied_layers $views_dir/$views_name.lef
  exit
}

# hand-off constraints, one mode and corner a session
# The port budgets count from the register whose clock arrival is nearest the
# mean, which differs by corner. The sign-off helper finds it here, and the
# file that the top reads names that register's pin and sources nothing.
proc read_corner {corner} {
  foreach lib [concat $::env([dict get $::corner_libs $corner]) $::env(MACRO_LIBS)] {
    read_liberty $lib
  }
  read_db $::results_dir/final.odb
  read_spef $::results_dir/final.spef
  set ::clock_tree_built 1
}

proc read_quietly {sdc} {
  tee -variable messages [list read_sdc $sdc]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    flow_error "constraints $sdc read with warnings"
  }
  set_propagated_clock [all_clocks]
}

if {$view eq "sdc"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  read_corner $corner
  set text [read_file $::env(VIEWS_SDC)]
  read_quietly $::env(VIEWS_SDC)

  set references {}
  foreach {line variable clock} [regexp -all -inline -line {^set (\w+) \[at_mean_arrival (\w+)\]$} $text] {
    set options [at_mean_arrival $clock]
    if {[llength $options] != 4 || [lindex $options 2] ne "-reference_pin"} {
      flow_error "$clock has no reference register at the $corner corner"
    }
    set pin [string map {[ \\[ ] \\]} [get_full_name [lindex $options 3]]]
    set mean [mean_clock_arrival $clock $corner]
    set note [format "# %s budgets count from %s, the register nearest the mean clock arrival of %.1f ps at the %s corner" \
      $clock $pin $mean $corner]
    set text [string map [list $line $note "{*}\$$variable" "-clock $clock -reference_pin \[get_pins {$pin}\]"] $text]
    lappend references "$clock $pin [format %.1f $mean]"
  }
  regsub -all -line {^source \S*sdc\.tcl\n} $text {} text
  if {[regexp -line {^\s*source |at_mean_arrival|\{\*\}} $text line]} {
    flow_error "the $mode constraints keep a line that the top can't read alone: $line"
  }

  set output [open $views_dir/${views_name}_${mode}_$corner.sdc w]
  puts $output "# $mode constraints of $views_name at the $corner corner, written by flow/10_views.tcl from $::env(VIEWS_SDC_SOURCE)"
  puts -nonewline $output $text
  close $output
  puts "$mode $corner references: [join $references {; }]"
  exit
}

# timing model, one mode and corner a session
# With several corners loaded every model would take the slow corner's clock
# to output. The constraints have no driving cell, because the model would
# count the driver of clk into every arc.
if {$view eq "model"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  read_corner $corner
  read_quietly $::env(VIEWS_SDC)
  puts [format "%s %s, worst setup slack %.1f ps, worst hold slack %.1f ps" $mode $corner \
    [worst_slack -max] [worst_slack -min]]
  write_timing_model -library_name ${views_name}_${mode}_$corner -cell_name $design \
    $views_dir/${views_name}_${mode}_$corner.lib
  exit
}

flow_error "no view $view"
