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

set held 0
set shape [odb::new_dbShape]
set shapes [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || ([dict exists $touched [$net getName]] && [$net getWire] eq "NULL")} {
    continue
  }
  set wire [$net getWire]
  $net setSpecial
  incr held
  if {$wire eq "NULL"} {
    continue
  }
  set special [odb::dbSWire_create $net ROUTED]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      if {[$shape getTechVia] ne "NULL"} {
        odb::dbSBox_create $special [$shape getTechVia] $x $y NONE
      } else {
        odb::dbSBox_create $special [$shape getVia] $x $y NONE
      }
    } else {
      set box [$shape getBox]
      odb::dbSBox_create $special [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
}
# A touched net that keeps its wires gets a branch net to its new loads. The
# branch ends on a pin drawn over the wire segment of the old net nearest to
# those loads, on a layer that may change, and its wires join the old net's.
set branch_loads {}
foreach line [split [string trim [read_file $results_dir/branches.txt]] "\n"] {
  if {$line ne ""} {
    lassign $line name inst pin
    dict lappend branch_loads $name [list $inst $pin]
  }
}
lassign [split $metal_eco_layers -] bottom top
set tech [ord::get_db_tech]
set lowest [[$tech findLayer $bottom] getRoutingLevel]
set highest [[$tech findLayer $top] getRoutingLevel]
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
  # The old net's vias stay at the segment's ends, so a short segment leaves
  # no way in: the nearest long one serves, else the longest.
  set best ""
  set longest ""
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        continue
      }
      set level [[$box getTechLayer] getRoutingLevel]
      if {$level < $lowest || $level > $highest} {
        continue
      }
      set length [expr {max([$box getDX], [$box getDY])}]
      if {$longest eq "" || $length > $longest_length} {
        set longest $box
        set longest_length $length
      }
      if {$length < [dbu $metal_tap_length]} {
        continue
      }
      set gap [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
      if {$best eq "" || $gap < $best_gap} {
        set best $box
        set best_gap $gap
      }
    }
  }
  if {$best eq ""} {
    set best $longest
  }
  if {$best eq ""} {
    flow_error "net $name has no wire on $metal_eco_layers for a branch"
  }
  set tap [odb::dbBTerm_create $branch metal_tap_$index]
  $tap setIoType INOUT
  set tap_pin [odb::dbBPin_create $tap]
  odb::dbBox_create $tap_pin [$best getTechLayer] [$best xMin] [$best yMin] [$best xMax] [$best yMax]
  $tap_pin setPlacementStatus FIRM
  puts $out "metal_branch_$index $name [[$best getTechLayer] getName] [$best xMin] [$best yMin] [$best xMax] [$best yMax]"
  odb::dbSBox_destroy $best
  incr index
}
close $out

puts "route: $held nets held as special, [dict size $touched] nets to route on $metal_eco_layers, $index of them by a branch"

set_routing_layers -signal $metal_eco_layers
global_route -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top \
  -output_drc $reports_dir/metal_route.drc.rpt -droute_end_iter $route_end_iterations -verbose 1
write_def $results_dir/routed_round.def
