source [file join [file dirname [info script]] .. common.tcl]

read_libraries
read_db $::env(ECO_START_DB)
read_constraints
follow_clock_tree
source $::env(ECO_PATCH)

set block [ord::get_db_block]
set db [ord::get_db]
set spare_radius [dbu 25.0]
set report [open $reports_dir/eco_patch.rpt w]

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    flow_error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "the patch names cell $name, which the database lacks"
  }
  return $inst
}

# nets held by dont_touch, such as the scan enable tree, take the new pins too
proc attach {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc detach {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm disconnect
  $net setDoNotTouch $held
}

proc make_inst {master name} {
  set found [[ord::get_db] findMaster $master]
  if {$found eq "NULL"} {
    flow_error "no master $master"
  }
  return [odb::dbInst_create [ord::get_db_block] $found $name]
}

# start placement, restored after legalization
remove_fillers
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status $inst [$inst getPlacementStatus]
}
set start_count [llength [$block getInsts]]
global_route -start_incremental

set touched {}
proc touch {net} {
  global touched
  if {$net ne "NULL"} {
    dict set touched [$net getName] 1
  }
}

# new nets, then the cells of the patch and its flops
foreach cell $eco_cells {
  foreach {pin net} [lindex $cell 3] {
    odb::dbNet_create $block $net
  }
}
foreach flop $eco_flops {
  odb::dbNet_create $block [lindex $flop 3]
}

set new_insts {}
set ties 0
proc connect_input {inst pin net_name} {
  global ties block
  if {[string match "1'b*" $net_name]} {
    set master [expr {[string index $net_name end] eq "1" ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
    set tie [make_inst $master eco_tie_$ties]
    set net [odb::dbNet_create $block eco_tie_${ties}_y]
    [$tie findITerm [expr {$master eq "TIEHIx1_ASAP7_75t_R" ? "H" : "L"}]] connect $net
    lappend ::new_insts $tie
    incr ties
  } else {
    set net [find_net $net_name]
  }
  attach [$inst findITerm $pin] $net
  touch $net
}

foreach cell $eco_cells {
  lassign $cell name master inputs outputs
  set inst [make_inst $master $name]
  foreach {pin net} $outputs {
    attach [$inst findITerm $pin] [find_net $net]
  }
  foreach {pin net} $inputs {
    connect_input $inst $pin $net
  }
  lappend new_insts $inst
}

set new_flops {}
foreach flop $eco_flops {
  lassign $flop name master data output peers
  set inst [make_inst $master $name]
  connect_input $inst D $data
  attach [$inst findITerm QN] [find_net $output]
  lappend new_insts $inst
  lappend new_flops [list $inst $peers]
}

# changed registers take their new next state
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set iterm [[find_inst $name] findITerm $pin]
  touch [$iterm getNet]
  detach $iterm
  attach $iterm [find_net $net_name]
  touch [find_net $net_name]
}

# targets: the centre of the placed pins on each new cell's nets, repeated so
# that cells between new cells settle too
set target {}
for {set round 0} {$round < 6} {incr round} {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {$neighbour eq $inst} {
          continue
        }
        if {[dict exists $target $neighbour]} {
          lassign [dict get $target $neighbour] x y
        } elseif {[$neighbour isPlaced]} {
          lassign [center $neighbour] x y
        } else {
          continue
        }
        incr sum_x $x
        incr sum_y $y
        incr count
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
    if {$count > 0} {
      dict set target $inst [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
  }
}
foreach inst $new_insts {
  if {![dict exists $target $inst]} {
    flow_error "new cell [$inst getName] has no placed neighbour"
  }
}

# Spare cells of the needed master near the target take a new cell's place,
# the closest pairs first. Flavours of one footprint count as the same master,
# and the spare takes the new cell's flavour.
proc footprint {master} {
  regsub {_ASAP7_75t_(R|L|SL)$} $master {}
}

set spares {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match spare_* [$inst getName]] && ![string match TIE* $master] && ![string match DLL* $master]} {
    dict lappend spares [footprint $master] $inst
  }
}
set pairs {}
foreach inst $new_insts {
  set kind [footprint [[$inst getMaster] getName]]
  if {![dict exists $spares $kind]} {
    continue
  }
  foreach spare [dict get $spares $kind] {
    set gap [distance [center $spare] [dict get $target $inst]]
    if {$gap <= $spare_radius} {
      lappend pairs [list $gap $inst $spare]
    }
  }
}
set spare_of {}
set used_spares {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair gap inst spare
  if {![dict exists $spare_of $inst] && ![dict exists $used_spares $spare]} {
    dict set spare_of $inst $spare
    dict set used_spares $spare 1
  }
}

proc take_spare {inst best} {
  global db
  set master [[$inst getMaster] getName]
  $best setDoNotTouch 0
  if {[[$best getMaster] getName] ne $master} {
    $best swapMaster [$db findMaster $master]
  }
  foreach iterm [$best getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set new_iterm [$inst findITerm $pin]
    if {[$iterm isInputSignal] && ($pin ne "SI" && $pin ne "SE")} {
      touch [$iterm getNet]
      detach $iterm
      if {[$new_iterm getNet] ne "NULL"} {
        attach $iterm [$new_iterm getNet]
      }
    } elseif {[$iterm isOutputSignal]} {
      set old_net [$iterm getNet]
      set new_net [$new_iterm getNet]
      detach $new_iterm
      if {$old_net ne "NULL"} {
        # a spare flop's output already carries its scan chain to the next flop
        foreach other [$old_net getITerms] {
          if {$other ne $iterm} {
            detach $other
            attach $other $new_net
          }
        }
        detach $iterm
        odb::dbNet_destroy $old_net
      }
      attach $iterm $new_net
      touch $new_net
    }
  }
  return $best
}

set kept {}
set spare_count 0
foreach inst $new_insts {
  if {![dict exists $spare_of $inst]} {
    lappend kept $inst
    continue
  }
  set spare [take_spare $inst [dict get $spare_of $inst]]
  puts $report "spare [$spare getName] serves [$inst getName] ([[$inst getMaster] getName])"
  foreach item $new_flops {
    if {[lindex $item 0] eq $inst} {
      set index [lsearch -exact $new_flops $item]
      set new_flops [lreplace $new_flops $index $index [list $spare [lindex $item 1] spare]]
    }
  }
  set name [$inst getName]
  odb::dbInst_destroy $inst
  if {[$spare getName] ne $name && [$block findInst $name] eq "NULL" && ![string match eco_* $name]} {
    $spare rename $name
  }
  incr spare_count
}
set new_insts $kept

# A new flop takes the clock leaf and scan enable of the nearest register on
# its clock, and joins that register's chain right after it. A spare flop is
# on a chain already.
foreach item $new_flops {
  lassign $item flop peers from_spare
  set place [expr {[dict exists $target $flop] ? [dict get $target $flop] : [center $flop]}]
  set best ""
  foreach name $peers {
    set peer [$block findInst $name]
    if {$peer eq "NULL"} {
      continue
    }
    set gap [distance [center $peer] $place]
    if {$best eq "" || $gap < $best_gap} {
      set best $peer
      set best_gap $gap
    }
  }
  if {$best eq ""} {
    flow_error "no register of the clock of [$flop getName] is left"
  }
  set clock [[$best findITerm CLK] getNet]
  detach [$flop findITerm CLK]
  attach [$flop findITerm CLK] $clock
  if {$from_spare eq "spare"} {
    puts $report "[$flop getName] clocked by [$clock getName], on its spare's scan chain place"
    continue
  }
  attach [$flop findITerm SE] [[$best findITerm SE] getNet]
  set chain [[$best findITerm QN] getNet]
  set next {}
  foreach iterm [$chain getITerms] {
    set pin [[$iterm getMTerm] getName]
    set master [[[$iterm getInst] getMaster] getName]
    if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
      lappend next $iterm
    }
  }
  attach [$flop findITerm SI] $chain
  set output [[$flop findITerm QN] getNet]
  foreach iterm $next {
    detach $iterm
    attach $iterm $output
  }
  touch $chain
  touch $output
  puts $report "[$flop getName] clocked by [$clock getName], scan chain after [$best getName]"
}

# Gates behind the touched nets whose outputs no longer reach anything: a new
# one is removed, and an old one stays in place with its outputs unconnected.
# Removing an old cell would change the start placement under a name that
# differs from one start layout to the next, which the frozen check would
# then have to list.
proc unloaded {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW} ||
      [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
    return 0
  }
  set driving 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    incr driving
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$driving > 0}]
}

set removed 0
set unconnected {}
set pending {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pending [[$iterm getInst] getName]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set next_round {}
  foreach name [lsort -unique $pending] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![unloaded $inst]} {
      continue
    }
    set new_index [lsearch -exact $new_insts $inst]
    if {$new_index < 0} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL"} {
          detach $iterm
          dict unset touched [$net getName]
          odb::dbNet_destroy $net
        }
      }
      lappend unconnected $name
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $net
      } elseif {[$iterm isOutputSignal]} {
        dict unset touched [$net getName]
        odb::dbNet_destroy $net
      }
    }
    set new_insts [lreplace $new_insts $new_index $new_index]
    odb::dbInst_destroy $inst
    incr removed
    foreach net $inputs {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          lappend next_round [[$iterm getInst] getName]
        }
      }
    }
  }
  set pending $next_round
}
foreach name $unconnected {
  puts $report "left unconnected: $name"
}

# only new cells move: the rest is locked around legalization
foreach inst $new_insts {
  lassign [dict get $target $inst] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[dict exists $start_status $inst]} {
    $inst setPlacementStatus [dict get $start_status $inst]
  }
}
check_placement -verbose -report_file_name $reports_dir/eco_patch.placement.rpt
global_connect

set worst_move 0
foreach inst $new_insts {
  set move [distance [center $inst] [dict get $target $inst]]
  set worst_move [expr {max($worst_move, $move)}]
  lassign [center $inst] x y
  puts $report [format "new %s %s at (%.2f, %.2f) um, %.2f um from its target" [$inst getName] \
    [[$inst getMaster] getName] [microns $x] [microns $y] [microns $move]]
}

# the touched nets are routed again
set rerouted 0
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
tee -file $reports_dir/eco_patch.congestion.rpt [list global_route -end_incremental -verbose]

# Cells on the paths that the patch leaves short take the fastest threshold
# voltage of their footprint, so that no cell moves and no wire changes.
proc swap_short_paths {margin endpoints swapped_name} {
  upvar $swapped_name swapped
  set block [ord::get_db_block]
  set db [ord::get_db]
  for {set round 0} {$round < 40} {incr round} {
    estimate_parasitics -global_routing
    if {$endpoints eq ""} {
      if {[worst_slack -max] >= $margin} {
        return
      }
      set paths [find_timing_paths -path_delay max -sort_by_slack -group_path_count 20 -slack_max $margin]
    } else {
      set paths [find_timing_paths -path_delay max -sort_by_slack -to $endpoints -group_path_count 20 -slack_max $margin]
    }
    set before [llength $swapped]
    foreach path $paths {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        set name [string range [get_full_name $pin] 0 [expr {[string last / [get_full_name $pin]] - 1}]]
        set inst [$block findInst [regsub -all {([][])} $name {\\\1}]]
        if {$inst eq "NULL" || [lsearch -exact $swapped [$inst getName]] >= 0} {
          continue
        }
        set master [[$inst getMaster] getName]
        if {[regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base]} {
          $inst swapMaster [$db findMaster ${base}_ASAP7_75t_SL]
          lappend swapped [$inst getName]
        }
      }
    }
    if {[llength $swapped] == $before} {
      return
    }
  }
}

set swapped {}
set eco_setup_margin 10.0
swap_short_paths $eco_setup_margin {} swapped

# The flags' next states also reach the interrupt's irq register, one gate
# further and captured on axi_clk with 35 ps more setup uncertainty, in the
# part that takes this layout as its start. Their paths therefore keep a
# margin that covers both.
set eco_flag_margin 150.0
swap_short_paths $eco_flag_margin [get_cells {u_axi_regs.overflow*}] swapped

foreach name $swapped {
  puts $report "threshold voltage SL: $name"
}

set summary [format "patch: %d new cells in free room, %d on spare cells, %d new cells removed unused, %d old cells left with outputs unconnected, %d ties, %d nets rerouted, %d cells before and %d after, new cells at most %.2f um from their targets, %d cells to SLVT" \
  [llength $new_insts] $spare_count $removed [llength $unconnected] $ties $rerouted $start_count [llength [$block getInsts]] [microns $worst_move] [llength $swapped]]
puts $report $summary
close $report
puts $summary

estimate_parasitics -global_routing
report_timing_summary eco_global
save_stage eco_global
