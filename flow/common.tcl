set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

# a grade's own settings, over those above, each file over the one before
if {[info exists ::env(FLOW_SETTINGS)]} {
  foreach settings $::env(FLOW_SETTINGS) {
    source $settings
  }
}

set results_dir $::env(PNR_DIR)
set reports_dir $results_dir/reports
file mkdir $results_dir $reports_dir

proc flow_error {message} {
  puts "Error: $message"
  exit 1
}

proc read_libraries {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }

  define_corners slow fast
  foreach {corner libs} [list slow $::env(SLOW_LIBS) fast $::env(FAST_LIBS)] {
    foreach lib [concat $libs $::env(MACRO_LIBS)] {
      read_liberty -corner $corner $lib
    }
  }
  set_dont_use $::dont_use
}

# Every warning of the constraint reader fails the stage, so that a constraint
# that matches nothing never passes unseen.
proc read_constraints {} {
  tee -variable messages [list read_sdc $::env(FLOW_SDC)]
  if {[regexp {\[(WARNING|ERROR) [A-Z]+-[0-9]+\]} $messages]} {
    flow_error "constraints $::env(FLOW_SDC) read with warnings"
  }

  source $::platform_dir/setRC.tcl
  foreach {layer resistance} $::m8_m9_resistance {
    set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
  }
}

# Behind the tree the port budgets count from the mean clock arrival, so the
# constraints are read once more with propagated clocks. The first reading has
# already held them to no warnings, and this one times the design, so the
# library's own notes would show up here.
proc follow_clock_tree {} {
  set ::clock_tree_built 1
  set_propagated_clock [all_clocks]
  read_sdc $::env(FLOW_SDC)
  set_propagated_clock [all_clocks]
}

proc load_stage {name {clock_tree 0}} {
  read_libraries
  read_db $::results_dir/$name.odb
  read_constraints
  if {$clock_tree} {
    follow_clock_tree
  }
}

proc save_stage {name} {
  write_db $::results_dir/$name.odb
}

# a stage may be extended by a hook of the same name, where the tool setup has one
proc run_hook {name} {
  if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
    source $::env(FLOW_HOOKS)/$name.tcl
  }
}

proc macro_insts {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

# clock gates whose clock drives macro clock pins alone, each with those pins
proc macro_clock_gates {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      continue
    }
    set pins {}
    set others 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend pins $iterm
      } else {
        incr others
      }
    }
    if {[llength $pins] > 0 && $others == 0} {
      dict set found $inst $pins
    }
  }
  return $found
}

proc compare_inst_names {a b} {
  string compare -nocase [$a getName] [$b getName]
}

proc microns {dbu} {
  expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# setup at the slow corner by clock, then setup and hold at each corner
proc report_timing_summary {stage} {
  set file $::reports_dir/$stage.timing.rpt
  set out [open $file w]
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set paths [find_timing_paths -path_group $name -sort_by_slack -group_path_count 1 -corner $::timing_corner]
    if {[llength $paths] == 0} {
      puts $out [format "%-10s %s" $name "no path"]
      continue
    }
    set slack [get_property [lindex $paths 0] slack]
    puts $out [format "%-10s worst setup slack %8.1f ps" $name $slack]
  }
  puts $out [format "worst setup slack %8.1f ps" [worst_slack -max -corner $::timing_corner]]
  puts $out [format "total negative slack %10.1f ps" [total_negative_slack -max -corner $::timing_corner]]
  foreach corner {slow fast} {
    puts $out [format "%-5s setup %8.1f ps, tns %9.1f ps, hold %8.1f ps, tns %9.1f ps" $corner \
      [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] \
      [worst_slack -min -corner $corner] [total_negative_slack -min -corner $corner]]
  }
  puts $out [format "worst hold slack %8.1f ps" [worst_slack -min]]
  close $out
  puts [read_file $file]
}

proc read_file {file} {
  set in [open $file]
  set text [read $in]
  close $in
  return $text
}
