# spare cells for late changes, sourced by the placement stage after scan
# stitching and before repair

set spare_block [ord::get_db_block]

set spare_tie TIELOx1_ASAP7_75t_$spare_threshold
set spare_tie_loads 10
set spare_flop SDFHx1_ASAP7_75t_$spare_threshold
set spare_pitch 0.648

# masters of a mix in an interleaved order, so that any run of them holds each kind in proportion
proc spare_sequence {mix} {
  set slots {}
  foreach {base count} $mix {
    for {set index 0} {$index < $count} {incr index} {
      lappend slots [list [expr {($index + 0.5) / $count}] ${base}_ASAP7_75t_$::spare_threshold]
    }
  }
  lmap slot [lsort -real -index 0 $slots] {lindex $slot 1}
}

proc spare_center {insts} {
  set sum_x 0
  set sum_y 0
  foreach inst $insts {
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc spare_row {y} {
  set height [[[lindex [[ord::get_db_block] getRows] 0] getSite] getHeight]
  list [expr {($y / $height) * $height}]
}

proc spare_inst {master name x y} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_error "spare $name of $master could not be made"
  }
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  return $inst
}

# groups of gates on one tie cell, laid out from an anchor in rows of the given width
proc add_spare_gates {region anchor masters width direction} {
  global spare_tie spare_tie_loads spare_block
  lassign $anchor x0 y0
  set y0 [spare_row $y0]
  set pitch [dbu $::spare_pitch]
  set row_height [[[lindex [$spare_block getRows] 0] getSite] getHeight]
  set columns [expr {max(1, int([dbu $width] / $pitch))}]
  set groups [expr {([llength $masters] + $spare_tie_loads - 1) / $spare_tie_loads}]
  set slot 0
  for {set group 0} {$group < $groups} {incr group} {
    set tie_net [odb::dbNet_create $spare_block spare_${region}_tie_${group}]
    set members [lrange $masters [expr {$group * $spare_tie_loads}] [expr {($group + 1) * $spare_tie_loads - 1}]]
    set index 0
    foreach master [concat $spare_tie $members] {
      set column [expr {$slot % $columns}]
      set row [expr {$slot / $columns}]
      set x [expr {$x0 + round(($column - ($columns - 1) / 2.0) * $pitch)}]
      set y [expr {$y0 + $direction * $row * $row_height}]
      set inst [spare_inst $master spare_${region}_${group}_$index $x $y]
      if {$master eq $spare_tie} {
        [$inst findITerm L] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect $tie_net
          }
        }
      }
      $inst setDoNotTouch 1
      incr index
      incr slot
    }
    $tie_net setDoNotTouch 1
  }
}

# clock source of a flop, followed back through buffers and inverters
proc spare_clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB|INV)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# chain of every flop, and the scan input each one feeds, traced from the scan inputs
set chain_of {}
set chain_length {}
set next_scan_input {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set net [[$spare_block findBTerm scan_in\[$chain\]] getNet]
  set previous ""
  while {$net ne "NULL"} {
    set sink ""
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {([string match SDFH* $master] && $pin eq "SI") || ([string match DLL* $master] && $pin eq "D")} {
        set sink $iterm
      }
    }
    if {$sink eq ""} {
      break
    }
    if {$previous ne ""} {
      dict set next_scan_input $previous $sink
    }
    set inst [$sink getInst]
    # A flop ahead of a lock-up latch takes no spare, since its output
    # already feeds the latch.
    if {[string match DLL* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm Q] getNet]
      set previous ""
    } else {
      dict set chain_of $inst $chain
      dict incr chain_length $chain
      set previous $inst
      set net [[$inst findITerm QN] getNet]
    }
  }
}

# A spare flop joins the chain of the nearest flop that a flop follows, one
# spare a chain so that the chains stay balanced; once every chain has one,
# the next spares go to the shortest chains. Where the chain's clock branch
# differs from the spare's, a lock-up latch stands on that side of the
# spare, clocked by its launching flop's clock.
set spares_on_chain {}
set spare_latches 0
proc spares_on {chain} {
  if {[dict exists $::spares_on_chain $chain]} {
    return [dict get $::spares_on_chain $chain]
  }
  return 0
}

proc spare_lockup {launch net} {
  global spare_block lockup_master spare_latches
  lassign [spare_center [list $launch]] x y
  set latch [spare_inst $lockup_master spare_lockup_$spare_latches $x [lindex [spare_row $y] 0]]
  [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
  [$latch findITerm D] connect $net
  set out [odb::dbNet_create $spare_block spare_lockup_${spare_latches}_q]
  [$latch findITerm Q] connect $out
  incr spare_latches
  return $out
}

proc add_spare_flop {name anchor {clock_net ""}} {
  global spare_block spare_flop spare_tie chain_of chain_length next_scan_input spares_on_chain
  lassign $anchor x y
  set y [spare_row $y]
  if {$clock_net eq ""} {
    set clock_net [[$spare_block findBTerm clk] getNet]
  }

  # chains that may take the spare
  set fewest [tcl::mathfunc::min {*}[lmap chain [dict keys $chain_length] {spares_on $chain}]]
  set eligible {}
  dict for {chain length} $chain_length {
    if {[spares_on $chain] == $fewest} {
      dict set eligible $chain $length
    }
  }
  if {$fewest > 0} {
    set shortest [tcl::mathfunc::min {*}[dict values $eligible]]
    set eligible [dict filter $eligible value $shortest]
  }

  set best ""
  set best_distance 0
  dict for {inst chain} $chain_of {
    if {![dict exists $eligible $chain] || ![dict exists $next_scan_input $inst] ||
        ![string match SDFH* [[[[dict get $next_scan_input $inst] getInst] getMaster] getName]]} {
      continue
    }
    lassign [spare_center [list $inst]] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    flow_error "no chain left for spare flop $name"
  }
  set chain [dict get $chain_of $best]
  dict incr spares_on_chain $chain
  dict incr chain_length $chain
  set next_input [dict get $next_scan_input $best]
  set next [$next_input getInst]

  set flop [spare_inst $spare_flop $name $x $y]
  set tie [spare_inst $spare_tie ${name}_tie $x $y]
  set tie_net [odb::dbNet_create $spare_block ${name}_d]
  [$tie findITerm L] connect $tie_net
  [$flop findITerm D] connect $tie_net
  $tie_net setDoNotTouch 1
  $tie setDoNotTouch 1
  [$flop findITerm CLK] connect $clock_net
  [$flop findITerm SE] connect [[$best findITerm SE] getNet]

  set root [spare_clock_root $flop]
  set scan_net [[$best findITerm QN] getNet]
  dict set next_scan_input $best [$flop findITerm SI]
  if {[spare_clock_root $best] ne $root} {
    set scan_net [spare_lockup $best $scan_net]
    dict unset next_scan_input $best
  }
  [$flop findITerm SI] connect $scan_net
  set chain_net [odb::dbNet_create $spare_block ${name}_q]
  [$flop findITerm QN] connect $chain_net
  if {[spare_clock_root $next] ne $root} {
    set chain_net [spare_lockup $flop $chain_net]
  } else {
    dict set chain_of $flop $chain
    dict set next_scan_input $flop $next_input
  }
  $next_input disconnect
  $next_input connect $chain_net
}

# histogram channels, between the facing columns of each track's macros
set hold_room [dbu $hold_room_width]
set keepout [dbu $macro_halo]
foreach track {0 1} {
  set macros {}
  foreach inst [macro_insts fakeregfile_128x64 u_histogram.*] {
    if {[regexp {g_macro\\?\[([0-7])\\?\]} [$inst getName] -> index] && (($index >> 1) & 1) == $track} {
      lappend macros $inst
    }
  }
  if {[llength $macros] != 4} {
    flow_error "found [llength $macros] histogram macros of track $track"
  }
  set west {}
  set east {}
  set bottom {}
  set top {}
  foreach inst $macros {
    set box [$inst getBBox]
    lappend west [$box xMax]
    lappend east [$box xMin]
    lappend bottom [$box yMin]
    lappend top [$box yMax]
  }
  set x0 [tcl::mathfunc::min {*}$west]
  set x1 [tcl::mathfunc::max {*}$east]
  set center_x [expr {($x0 + $x1) / 2}]
  set y0 [tcl::mathfunc::min {*}$bottom]
  set y1 [tcl::mathfunc::max {*}$top]
  set width [microns [expr {$x1 - $x0 - 2 * ($keepout + $hold_room)}]]

  # the track's counting registers, whose cones the change rebuilds
  set counters {}
  foreach inst [$spare_block getInsts] {
    if {[regexp {^u_histogram\.s3_word\\?\[([0-9]+)\\?\]} [$inst getName] -> bit] && $bit / 64 == $track} {
      lappend counters [lindex [spare_center [list $inst]] 1]
    }
  }
  if {[llength $counters] != 64} {
    flow_error "found [llength $counters] counting registers of track $track"
  }
  set counters [lsort -integer $counters]
  set masters [spare_sequence $spare_channel_mix]

  # Track 0's channel is among the tightest spots of global routing, at 93
  # to 99% of what detailed routing can fill, so its spares stand in the
  # free rows at both mouths of the channel instead, shared as its counting
  # registers lie in the channel's lower and upper half.
  if {$track == 0} {
    set lower 0
    foreach y $counters {
      if {$y < ($y0 + $y1) / 2} {
        incr lower
      }
    }
    set share [expr {min(0.75, max(0.25, $lower / 64.0))}]
    set split [expr {round($share * [llength $masters])}]
    set parts [list south [list $center_x [expr {$y0 - $keepout - [dbu 0.54]}]] -1 [lrange $masters 0 $split-1] \
                    north [list $center_x [expr {$y1 + $keepout + [dbu 0.27]}]] 1 [lrange $masters $split end]]
  } else {
    set parts {}
    set count [llength $masters]
    foreach part {south middle north} quantile {1 3 5} {
      set first [expr {($quantile - 1) * $count / 6}]
      set last [expr {($quantile + 1) * $count / 6 - 1}]
      set y [lindex $counters [expr {$quantile * 64 / 6}]]
      lappend parts $part [list $center_x $y] 1 [lrange $masters $first $last]
    }
  }
  set flops_left $spare_channel_flops
  foreach {part anchor direction members} $parts {
    add_spare_gates track${track}_$part $anchor $members $width $direction
    if {$flops_left > 0} {
      add_spare_flop spare_track${track}_${part}_flop $anchor
      incr flops_left -1
    }
  }
}

# register slave's read multiplexer, at the centroid of the drivers of the read data flops
set drivers {}
foreach inst [$spare_block getInsts] {
  if {[string match u_axi_regs.axi_rdata* [$inst getName]]} {
    foreach iterm [[[$inst findITerm D] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
  }
}
if {[llength $drivers] < 32} {
  flow_error "found [llength $drivers] drivers of the read data flops"
}
set anchor [spare_center $drivers]
add_spare_gates read_mux $anchor [spare_sequence $spare_read_mix] 6.0 1
for {set flop 0} {$flop < $spare_read_flops} {incr flop} {
  add_spare_flop spare_read_mux_flop_$flop $anchor
}

# logic arrays, at the centroid of their registers
set logic_gates 0
set logic_flops 0
foreach {place patterns flops} $spare_logic_places {
  set registers {}
  foreach inst [$spare_block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        lappend registers $inst
        break
      }
    }
  }
  if {[llength $registers] < 16} {
    flow_error "found [llength $registers] registers of the $place spares' place"
  }
  set place_anchor [spare_center $registers]
  add_spare_gates $place $place_anchor [spare_sequence $spare_logic_mix] 6.0 1
  for {set flop 0} {$flop < $flops} {incr flop} {
    add_spare_flop spare_${place}_flop_$flop $place_anchor
  }
  foreach {base count} $spare_logic_mix {
    incr logic_gates $count
  }
  incr logic_flops $flops
  puts [format "spare place %s at (%.1f, %.1f) um, %d registers" $place \
    [microns [lindex $place_anchor 0]] [microns [lindex $place_anchor 1]] [llength $registers]]
}

# The register slave's handshake, read data and irq registers are on axi_clk,
# so spare flops beside it stand on the divider's output too.
set divider_net ""
foreach inst [$spare_block getInsts] {
  if {[string match $divider_gate [$inst getName]] && [string match ICG* [[$inst getMaster] getName]]} {
    set divider_net [[$inst findITerm GCLK] getNet]
  }
}
if {$spare_read_axi_flops > 0 && $divider_net eq ""} {
  flow_error "no divider gate matches $divider_gate"
}
for {set flop 0} {$flop < $spare_read_axi_flops} {incr flop} {
  add_spare_flop spare_read_mux_axi_flop_$flop $anchor $divider_net
}

set spare_gates $logic_gates
foreach {base count} [concat $spare_channel_mix $spare_channel_mix $spare_read_mix] {
  incr spare_gates $count
}
set spare_flops [expr {2 * $spare_channel_flops + $spare_read_flops + $spare_read_axi_flops + $logic_flops}]
puts "spare cells: $spare_gates gates, $spare_flops flops,\
  $spare_latches lock-up latches, at the read multiplexer\
  ([format %.1f [microns [lindex $anchor 0]]], [format %.1f [microns [lindex $anchor 1]]]) um"
puts "scan chain lengths with spares: [lmap chain [lsort -integer [dict keys $chain_length]] {dict get $chain_length $chain}]"
