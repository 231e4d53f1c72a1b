source [file join [file dirname [info script]] .. .. common.tcl]
source [file join [file dirname [info script]] settings.tcl]

# A scratch session from the rewired layout. Every net but the touched ones
# becomes special, its wires turned into special shapes, so that the router
# sees them as fixed and leaves them as they are. Only the touched nets'
# new wires leave this session.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $results_dir/rewired.def

set block [ord::get_db_block]
set touched {}
foreach name [split [string trim [read_file $results_dir/touched.txt]] "\n"] {
  dict set touched $name 1
}

# a net's wires turned into special shapes, which the router keeps
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
proc hold {net} {
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return
  }
  set special [odb::dbSWire_create $net ROUTED]
  $::shapes begin $wire
  while {[$::shapes next $::shape]} {
    if {[$::shape isVia]} {
      lassign [$::shape getViaXY] x y
      set via [expr {[$::shape getTechVia] ne "NULL" ? [$::shape getTechVia] : [$::shape getVia]}]
      odb::dbSBox_create $special $via $x $y NONE
    } else {
      set box [$::shape getBox]
      odb::dbSBox_create $special [$::shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}

set held 0
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $touched [$net getName]] && [$net getWire] eq "NULL")} {
    continue
  }
  hold $net
  incr held
}

# The touched nets are routed first, with every old shape in place; the
# branches follow in a second pass, so that only a branch can use the room
# that its old net's shapes leave near a load pin.
set_routing_layers -signal $metal_eco_layers
lassign [split $metal_eco_layers -] bottom top
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports_dir/metal_route.drc.rpt -droute_end_iter $route_end_iterations -verbose 1
write_def $results_dir/routed_round.def
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    hold $net
  }
}

# A touched net that keeps its wires gets a branch net to its new loads,
# which ends where it meets the old net: on one of the old net's load pins,
# or on a pin drawn over a wire segment of the old net on a layer that may
# change, whichever lies nearer the new loads. For a load pin, the old
# net's shapes below the held layers beside it are taken out of this
# session, so that the router can reach the pin; they stay in the layout.
set branch_loads {}
foreach line [split [string trim [read_file $results_dir/branches.txt]] "\n"] {
  if {$line ne ""} {
    lassign $line name inst pin
    dict lappend branch_loads $name [list $inst $pin]
  }
}
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]

proc gap {x y box} {
  expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}
}

proc top_level {box} {
  if {![$box isVia]} {
    return [[$box getTechLayer] getRoutingLevel]
  }
  set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
  [$via getTopLayer] getRoutingLevel
}

set out [open $results_dir/branch_nets.txt w]
set index 0
dict for {name loads} $branch_loads {
  set net [$block findNet $name]
  set branch [odb::dbNet_create $block metal_branch_$index]
  set sum_x 0
  set sum_y 0
  foreach load $loads {
    lassign $load inst pin
    set iterm [[$block findInst $inst] findITerm $pin]
    $iterm disconnect
    $iterm connect $branch
    lassign [$iterm getAvgXY] found x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]

  # the nearest long segment: the old net's vias stay at a segment's ends,
  # so a short one leaves no way in
  set segment ""
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$level < $lowest || $level > $highest || $length < [dbu $metal_tap_length]} {
        continue
      }
      if {$segment eq "" || [gap $x $y $box] < $segment_gap} {
        set segment $box
        set segment_gap [gap $x $y $box]
      }
    }
  }

  # the nearest load pin of the old net
  set sink ""
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set box [$iterm getBBox]
      if {$sink eq "" || [gap $x $y $box] < $sink_gap} {
        set sink $iterm
        set sink_gap [gap $x $y $box]
      }
    }
  }
  if {$segment eq "" && $sink eq ""} {
    flow_error "net $name has no load pin and no wire on $metal_eco_layers for a branch"
  }

  # A branch that ends on a load pin lays a via stack of its own beside the
  # old net's, which the scratch session does not see, so it ends on a pin
  # only where the old net has no segment to take.
  if {$segment eq ""} {
    set box [$sink getBBox]
    set reach [dbu $metal_tap_clearance]
    set area [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
      [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    foreach special [$net getSWires] {
      foreach shape [$special getWires] {
        if {[top_level $shape] <= $highest && [$shape xMax] >= [lindex $area 0] && [$shape xMin] <= [lindex $area 2] &&
            [$shape yMax] >= [lindex $area 1] && [$shape yMin] <= [lindex $area 3]} {
          odb::dbSBox_destroy $shape
        }
      }
    }
    $sink disconnect
    $sink connect $branch
    puts $out "metal_branch_$index $name PIN $area"
  } else {
    set tap [odb::dbBTerm_create $branch metal_tap_$index]
    $tap setIoType INOUT
    set tap_pin [odb::dbBPin_create $tap]
    odb::dbBox_create $tap_pin [$segment getTechLayer] [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]
    $tap_pin setPlacementStatus FIRM
    puts $out "metal_branch_$index $name [[$segment getTechLayer] getName] [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]"
    odb::dbSBox_destroy $segment
  }
  incr index
}
close $out

puts "route: $held nets held as special, [dict size $touched] nets routed on $metal_eco_layers, $index of them by a branch"

if {$index > 0} {
  global_route -verbose
  detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
    -output_drc $reports_dir/metal_branches.drc.rpt -droute_end_iter $route_end_iterations -verbose 1
} else {
  close [open $reports_dir/metal_branches.drc.rpt w]
}
write_def $results_dir/routed_branches.def
