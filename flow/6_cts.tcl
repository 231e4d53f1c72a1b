source [file join [file dirname [info script]] common.tcl]

load_stage 5_place

set block [ord::get_db_block]
set root_net [[$block findBTerm clk] getNet]

proc center {inst} {
  set box [$inst getBBox]
  list [microns [$box xCenter]] [microns [$box yCenter]]
}

proc centroid {insts} {
  set sum_x 0.0
  set sum_y 0.0
  foreach inst $insts {
    lassign [center $inst] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $insts]}] [expr {$sum_y / [llength $insts]}]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK A}} {
      return $iterm
    }
  }
  flow_error "[$inst getName] has no clock input"
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# a macro, or a gate that clocks macros alone; placement holds these gates,
# and the tree frees them to take their clock and size
set macro_gates [macro_clock_gates]
foreach gate [dict keys $macro_gates] {
  $gate setDoNotTouch 0
  $gate setPlacementStatus PLACED
}

proc is_macro_sink {inst} {
  expr {[[$inst getMaster] isBlock] || [dict exists $::macro_gates $inst]}
}

proc new_clock_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc new_cell {master name location} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  if {$inst eq "NULL"} {
    flow_error "cannot make $name of $master"
  }
  move_cell $inst $location
  return $inst
}

proc move_cell {inst location} {
  lassign $location x y
  $inst setLocation [expr {[dbu $x] - [[$inst getMaster] getWidth] / 2}] [dbu $y]
  $inst setPlacementStatus PLACED
}

# A net takes its driver's name with a suffix: an instance and a net of one
# name can't stand in one Verilog module.
proc buffer {master name location input {output ""}} {
  set inst [new_cell $master $name $location]
  [$inst findITerm A] connect $input
  if {$output eq ""} {
    set output [new_clock_net ${name}_y]
  }
  [$inst findITerm Y] connect $output
  return $output
}

proc move_load {iterm net} {
  $iterm disconnect
  $iterm connect $net
}

# clock gates: the divider and the core_clk gates on clk, the axi_clk gates behind the divider
set divider ""
set core_gates {}
foreach iterm [loads $root_net] {
  set inst [$iterm getInst]
  if {![is_gate $inst] || [dict exists $macro_gates $inst]} {
    continue
  }
  if {[string match $divider_gate [$inst getName]]} {
    set divider $inst
  } else {
    lappend core_gates $inst
  }
}
if {$divider eq ""} {
  flow_error "no divider gate matches $divider_gate"
}
set axi_net [output_net $divider]
set axi_gates {}
foreach iterm [loads $axi_net] {
  if {[is_gate [$iterm getInst]]} {
    lappend axi_gates [$iterm getInst]
  }
}

# Each gate gets a tree of its own at one depth, so a gate behind a gate
# (other than the divider) has no place in this tree.
foreach gate [concat $core_gates $axi_gates] {
  foreach iterm [loads [output_net $gate]] {
    if {[is_gate [$iterm getInst]]} {
      flow_error "clock gate [[$iterm getInst] getName] stands behind clock gate [$gate getName]"
    }
  }
}

# The forwarded clock leaves through the port buffer of placement, which takes
# a branch of its own from the divider below.
set forward_bterm [$block findBTerm $forward_port]
if {$forward_bterm eq "NULL"} {
  flow_error "no port $forward_port"
}
set forward_cell [driver [$forward_bterm getNet]]
if {$forward_cell eq "" || ![string match BUF* [[$forward_cell getMaster] getName]] ||
    [[$forward_cell findITerm A] getNet] ne $axi_net} {
  flow_error "$forward_port has no port buffer on the divider's output"
}
[$forward_cell findITerm A] disconnect
$forward_cell swapMaster [[ord::get_db] findMaster $forward_buffer]

# The macros' clock pins come off the tree until the registers have theirs, so
# that no macro tree of their own is built.
set clock_nets [concat [list $root_net $axi_net] [lmap gate [concat $core_gates $axi_gates] {output_net $gate}]]
set macro_pins {}
foreach net $clock_nets {
  foreach iterm [loads $net] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      lappend macro_pins [list $iterm $net]
      $iterm disconnect
    }
  }
}
foreach gate [dict keys $macro_gates] {
  set iterm [$gate findITerm CLK]
  lappend macro_pins [list $iterm [$iterm getNet]]
  $iterm disconnect
}
puts "clock gates: [llength $core_gates] on core_clk, [llength $axi_gates] on axi_clk and the divider,\
  [dict size $macro_gates] on macro clock pins, macro clock pins: [llength $macro_pins]"

proc registers_behind {net} {
  set found {}
  foreach iterm [loads $net] {
    set inst [$iterm getInst]
    if {[is_gate $inst]} {
      set found [concat $found [registers_behind [output_net $inst]]]
    } else {
      lappend found $inst
    }
  }
  return $found
}

# sinks by tap: free registers by side, each gate whole on the side of its
# registers, and everything behind the divider at the axi tap
set core [$block getCoreArea]
set split [expr {[microns [$core xMin]] + $tap_split * [microns [$core dx]]}]
set free {west {} east {} axi {}}
set branch_gates [dict create west {} east {} axi $axi_gates]
set served {west {} east {}}
foreach iterm [loads $root_net] {
  set inst [$iterm getInst]
  if {$inst eq $divider} {
    continue
  }
  if {[is_gate $inst]} {
    set registers [registers_behind [output_net $inst]]
    set side [expr {[lindex [centroid $registers] 0] < $split ? "west" : "east"}]
    dict lappend branch_gates $side $inst
    dict set served $side [concat [dict get $served $side] $registers]
  } else {
    set side [expr {[lindex [center $inst] 0] < $split ? "west" : "east"}]
    dict lappend free $side $iterm
    dict lappend served $side $inst
  }
}
foreach iterm [loads $axi_net] {
  if {![is_gate [$iterm getInst]]} {
    dict lappend free axi $iterm
  }
}

set taps [dict create \
  west [centroid [dict get $served west]] \
  east [centroid [dict get $served east]] \
  axi [centroid [registers_behind $axi_net]]]
dict for {name location} $taps {
  puts [format "tap %-4s at %6.1f %6.1f, %3d gates, %4d free registers" $name {*}$location \
    [llength [dict get $branch_gates $name]] [llength [dict get $free $name]]]
}

# root buffer beside the port, and the divider beside it
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_location [list [microns [$port_box xCenter]] [expr {[microns [$core yMin]] + 0.5}]]
set root [buffer $trunk_buffer clock_root $root_location $root_net]
foreach iterm [loads $root_net] {
  if {[$iterm getInst] ne [$block findInst clock_root]} {
    move_load $iterm $root
  }
}
move_cell $divider $root_location
$divider swapMaster [[ord::get_db] findMaster $divider_master]

# Trunks run along the south edge and then north to each tap, every one with
# the same count of buffers, so that the taps are reached at about one time.
proc path_length {from to} {
  expr {abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}
}

proc along {from to distance} {
  lassign $from x0 y0
  lassign $to x1 y1
  set run [expr {abs($x1 - $x0)}]
  if {$distance <= $run} {
    return [list [expr {$x0 + ($x1 > $x0 ? $distance : -$distance)}] $y0]
  }
  set rise [expr {$distance - $run}]
  list $x1 [expr {$y0 + ($y1 > $y0 ? $rise : -$rise)}]
}

set stages 1
dict for {name location} $taps {
  set stages [expr {max($stages, int(ceil([path_length $root_location $location] / $trunk_buffer_distance)))}]
}

# The divider drives only the first buffers of the axi trunk and of the
# forwarded branch, both beside it: over the trunk's first segment its delay
# would grow past the gate budget.
set trunk_nets [list $root $axi_net]
set tap_nets {}
dict for {name location} $taps {
  set net $root
  set first 1
  if {$name eq "axi"} {
    set net $axi_net
    set first 0
  }
  set length [path_length $root_location $location]
  for {set stage $first} {$stage < $stages} {incr stage} {
    set net [buffer $trunk_buffer clock_trunk_${name}_$stage \
      [along $root_location $location [expr {$length * $stage / $stages}]] $net]
    lappend trunk_nets $net
  }
  set net [buffer $trunk_buffer clock_tap_$name $location $net]
  lappend trunk_nets $net
  dict set tap_nets $name $net
}
puts "trunk: $stages buffers to each tap, one more behind the divider"

# forwarded branch, from the divider to the port buffer in the top row
set pin_box [[lindex [$forward_bterm getBPins] 0] getBBox]
set forward_location [list [microns [$pin_box xCenter]] [expr {[microns [$core yMax]] - 0.5}]]
move_cell $forward_cell $forward_location
set length [path_length $root_location $forward_location]
set forward_stages [expr {max(1, int(ceil($length / $trunk_buffer_distance)))}]
set net $axi_net
set forward_nets {}
for {set stage 0} {$stage < $forward_stages} {incr stage} {
  set net [buffer $trunk_buffer clock_forward_$stage \
    [along $root_location $forward_location [expr {$length * $stage / $forward_stages}]] $net]
  lappend forward_nets $net
}
[$forward_cell findITerm A] connect $net
puts "forwarded branch: $forward_stages buffers to [$forward_cell getName] beside $forward_port"

# branches at each tap: the gates, and a buffer of like delay for the free registers
set tree_nets {}
set axi_branches {}
foreach name {west east axi} {
  set tap_net [dict get $tap_nets $name]
  set location [dict get $taps $name]
  set branches {}
  foreach gate [dict get $branch_gates $name] {
    move_cell $gate $location
    move_load [$gate findITerm CLK] $tap_net
    lappend branches [output_net $gate]
  }
  if {[llength [dict get $free $name]] > 0} {
    set branch [buffer $branch_buffer clock_branch_$name $location $tap_net]
    foreach iterm [dict get $free $name] {
      move_load $iterm $branch
    }
    lappend branches $branch
  }
  set tree_nets [concat $tree_nets $branches]
  if {$name eq "axi"} {
    set axi_branches $branches
  }
}

# The gates have moved, so the gates of each tap take their test enable from a
# buffer there, fed from the scan_en net whose driver (a tree buffer, or the
# port) stands nearest. The divider takes its nearest net directly. The scan_en
# tree is held against repair, so its nets are freed for the change alone.
set enable_drivers {}
set pending [list [[$block findBTerm scan_en] getNet]]
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set source [driver $net]
  if {$source eq ""} {
    set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
    set source_location [list [microns [$box xCenter]] [microns [$box yCenter]]]
  } else {
    set source_location [center $source]
  }
  lappend enable_drivers [list $net $source_location]
  foreach iterm [loads $net] {
    if {[regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [output_net [$iterm getInst]]
    }
  }
}

proc nearest_enable {location} {
  lassign $location x y
  set best ""
  set best_distance 1e9
  foreach pair $::enable_drivers {
    lassign $pair net source
    set distance [expr {abs([lindex $source 0] - $x) + abs([lindex $source 1] - $y)}]
    if {$distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

proc move_enable {gate net} {
  set enable [$gate findITerm SE]
  set held [$enable getNet]
  $held setDoNotTouch 0
  $net setDoNotTouch 0
  move_load $enable $net
  $held setDoNotTouch 1
  $net setDoNotTouch 1
}

move_enable $divider [nearest_enable [center $divider]]
foreach name {west east axi} {
  set gates [dict get $branch_gates $name]
  if {[llength $gates] == 0} {
    continue
  }
  set location [dict get $taps $name]
  set feed [nearest_enable $location]
  $feed setDoNotTouch 0
  set enable [buffer $scan_en_buffer clock_gate_enable_$name $location $feed [odb::dbNet_create $block clock_gate_enable_${name}_y]]
  $feed setDoNotTouch 1
  foreach gate $gates {
    move_enable $gate $enable
  }
}
detailed_placement

create_ndr -name clock_trunk -width [list M1:M5 *1 [dict get $trunk_ndr layers] *[dict get $trunk_ndr width] M8:Pad *1] \
  -spacing [list M1:M5 *1 [dict get $trunk_ndr layers] *[dict get $trunk_ndr spacing] M8:Pad *1]
foreach net [concat $trunk_nets $forward_nets] {
  assign_ndr -ndr clock_trunk -net [$net getName]
}

# trees below the branches
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -buf_list $tree_buffers \
  -root_buf $tree_root_buffer -apply_ndr none

# The tree builder puts its root buffer at the centre of the sinks, which can
# leave a gate at the tap driving tens of um of wire. A gate whose tree root
# stands farther away than the drive distance drives a buffer beside it instead.
set drive_count 0
foreach gate [concat $core_gates $axi_gates] {
  set net [output_net $gate]
  set sinks [loads $net]
  if {[llength $sinks] == 1} {
    lassign [center $gate] gate_x gate_y
    lassign [center [[lindex $sinks 0] getInst]] root_x root_y
    if {abs($root_x - $gate_x) + abs($root_y - $gate_y) <= $gate_drive_distance} {
      continue
    }
  }
  set drive [buffer $tree_root_buffer clock_gate_drive_$drive_count [center $gate] $net]
  foreach iterm $sinks {
    move_load $iterm $drive
  }
  incr drive_count
}
puts "gate drive buffers: $drive_count"

# tree of a branch: the nets that reach registers, and its sinks
proc tree_of {net} {
  set leaves {}
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [loads $net] {
      set inst [$iterm getInst]
      if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        lappend pending [output_net $inst]
      } else {
        set leaf [expr {$leaf || ![is_macro_sink $inst]}]
        lappend sinks $iterm
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  dict create leaves $leaves sinks $sinks
}

# Each macro gets a leaf of its own beside its clock pins, fed from the net that
# feeds the nearest register leaf of the branch that took its former clock. Its
# two clock pins weigh as much as 40 registers, hence the large leaf. A macro
# behind gates of its own takes them in place of the leaf, one level further
# up, since a gate is slower than a leaf buffer; the gates' size then sets
# the macro's arrival below.
set branch_of_net {}
foreach gate [concat $core_gates $axi_gates] {
  dict set branch_of_net [output_net $gate] [output_net $gate]
}
set macro_leaves {}
foreach pair $macro_pins {
  lassign $pair iterm old_net
  set macro [$iterm getInst]
  set gated [dict exists $macro_gates $macro]
  if {$gated} {
    set macro [[lindex [dict get $macro_gates $macro] 0] getInst]
  }
  if {[dict exists $macro_leaves $macro]} {
    $iterm connect [dict get $macro_leaves $macro]
    continue
  }
  set box [$iterm getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  if {[dict exists $branch_of_net $old_net]} {
    set branch [dict get $branch_of_net $old_net]
  } else {
    set side [expr {$old_net eq $axi_net ? "axi" : ($x < $split ? "west" : "east")}]
    set branch_cell [$block findInst clock_branch_$side]
    if {$branch_cell eq "NULL"} {
      flow_error "[$macro getName] has no free branch on the $side side to hang on"
    }
    set branch [output_net $branch_cell]
  }
  set best ""
  set best_distance 1e9
  foreach leaf [dict get [tree_of $branch] leaves] {
    lassign [center [driver $leaf]] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set model [driver $best]
  set feed [[clock_input $model] getNet]
  if {$gated} {
    if {$feed ne $branch} {
      set feed [[clock_input [driver $feed]] getNet]
    }
    set leaf $feed
  } else {
    set leaf [buffer $macro_leaf_buffer clock_leaf_[llength [dict keys $macro_leaves]] [list $x $y] $feed]
  }
  $iterm connect $leaf
  dict set macro_leaves $macro $leaf
  puts [format "%s on %s beside %s, %.1f um away" [$macro getName] [$leaf getName] [$model getName] $best_distance]
}
detailed_placement

# mean arrival at the registers of each branch, late, at the slow corner
proc branch_arrivals {nets} {
  set result {}
  foreach net $nets {
    set sum 0.0
    set count 0
    set low 1e9
    set high -1e9
    foreach iterm [dict get [tree_of $net] sinks] {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set arrival [get_property $pin arrival_max_rise]
      set low [expr {min($low, $arrival)}]
      set high [expr {max($high, $arrival)}]
      if {![is_macro_sink [$iterm getInst]]} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    dict set result [$net getName] [list [expr {$sum / $count}] $low $high $count]
  }
  return $result
}

# Cells added at a tap crowd it, so every measurement follows a legalization.
proc settle {} {
  detailed_placement
  estimate_parasitics -placement
}

# Early branches get delay buffers ahead of their gate or branch buffer, one a
# round, while they lag the branch that was latest by over half a buffer's delay.
settle
set arrivals [branch_arrivals $tree_nets]
dict for {net figures} $arrivals {
  puts [format "unbalanced %-24s mean %6.1f  min %6.1f  max %6.1f  %5d registers" $net {*}$figures]
}
set latest [lindex [lsort -real -index 1 [lmap {net figures} $arrivals {list $net [lindex $figures 0]}]] end 0]
set step {}
set balance_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  set target [lindex [dict get $arrivals $latest] 0]
  set before {}
  foreach net $tree_nets {
    set name [$net getName]
    set mean [lindex [dict get $arrivals $name] 0]
    set unit [expr {[dict exists $step $name] ? [dict get $step $name] : $balance_step}]
    if {$target - $mean < max($balance_tolerance, 0.5 * $unit)} {
      continue
    }
    set cell [driver $net]
    set input [clock_input $cell]
    set delayed [buffer $balance_buffer clock_balance_$balance_count [center $cell] [$input getNet]]
    move_load $input $delayed
    dict set before $name $mean
    incr balance_count
  }
  if {[dict size $before] == 0} {
    break
  }
  settle
  set arrivals [branch_arrivals $tree_nets]
  dict for {name mean} $before {
    dict set step $name [expr {[lindex [dict get $arrivals $name] 0] - $mean}]
  }
}

# A delay buffer moves a branch by about 20 ps, so the last one of each branch
# then takes the size and threshold voltage, of those listed, that brings it
# nearest its target. The measure gives each name its figure and its target.
proc trim {cells measure {masters ""}} {
  if {$masters eq ""} {
    set masters $::balance_trim_buffers
  }
  set trials {}
  foreach master $masters {
    dict for {name group} $cells {
      foreach cell $group {
        $cell swapMaster [[ord::get_db] findMaster $master]
      }
    }
    settle
    set figures [{*}$measure]
    dict for {name group} $cells {
      lassign [dict get $figures $name] value target
      dict lappend trials $name [list [expr {abs($value - $target)}] $master]
    }
  }
  dict for {name group} $cells {
    foreach cell $group {
      $cell swapMaster [[ord::get_db] findMaster [lindex [lsort -real -index 0 [dict get $trials $name]] 0 1]]
    }
  }
  settle
}

proc branch_means {} {
  set arrivals [branch_arrivals $::tree_nets]
  set target [lindex [dict get $arrivals $::latest] 0]
  dict map {net figures} $arrivals {list [lindex $figures 0] $target}
}

set last_delay {}
foreach net $tree_nets {
  set cell [driver [[clock_input [driver $net]] getNet]]
  if {[string match clock_balance_* [$cell getName]]} {
    dict set last_delay [$net getName] $cell
  }
}
if {[dict size $last_delay] > 0} {
  trim $last_delay branch_means
}
dict for {net figures} [branch_arrivals $tree_nets] {
  puts [format "branch %-28s mean %6.1f  min %6.1f  max %6.1f  %5d registers" $net {*}$figures]
}
puts "balance buffers: $balance_count, target $latest"

# The gates of each gated macro take, of the sizes listed, the one that brings
# the macro's clock pins nearest the registers' mean arrival. Both gates of a
# macro always share one master.
proc macro_pin_arrivals {} {
  set target [lindex [dict get [branch_arrivals $::tree_nets] $::latest] 0]
  set result {}
  dict for {gate pins} $::macro_gates {
    foreach iterm $pins {
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      dict lappend result [[$iterm getInst] getName] [get_property $pin arrival_max_rise]
    }
  }
  dict map {macro arrivals} $result {
    list [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] $target
  }
}

if {[dict size $macro_gates] > 0} {
  set gate_groups {}
  dict for {gate pins} $macro_gates {
    dict lappend gate_groups [[[lindex $pins 0] getInst] getName] $gate
  }
  trim $gate_groups macro_pin_arrivals $macro_gate_masters
  dict for {macro figures} [macro_pin_arrivals] {
    lassign $figures arrival target
    set masters [lsort -unique [lmap gate [dict get $gate_groups $macro] {[$gate getMaster] getName}]]
    puts [format "macro %-48s clock pins %6.1f, registers %6.1f, gates %s" $macro $arrival $target $masters]
  }
  foreach gate [dict keys $macro_gates] {
    $gate setPlacementStatus FIRM
    $gate setDoNotTouch 1
  }
}

# The forwarded clock must reach its pin with the mean axi_clk register, since
# the bridge's data counts from the pin. Delay buffers go ahead of the port
# buffer while the pin is early by over half a buffer's delay. The slow corner
# is the later one, so the late arrivals are its own.
proc forward_gap {} {
  set sum 0.0
  set count 0
  dict for {net figures} [branch_arrivals $::axi_branches] {
    lassign $figures mean - - registers
    set sum [expr {$sum + $mean * $registers}]
    incr count $registers
  }
  set mean [expr {$sum / $count}]
  set arrival [get_property [get_ports $::forward_port] arrival_max_rise]
  list $mean $arrival [expr {$arrival - $mean}]
}

set unit $balance_step
set forward_count 0
for {set round 0} {$round < $balance_rounds} {incr round} {
  lassign [forward_gap] mean arrival gap
  if {-$gap < max($balance_tolerance, 0.5 * $unit)} {
    break
  }
  set input [$forward_cell findITerm A]
  set delayed [buffer $balance_buffer clock_forward_delay_$forward_count [center $forward_cell] [$input getNet]]
  move_load $input $delayed
  lappend forward_nets $delayed
  incr forward_count
  settle
  set unit [expr {[lindex [forward_gap] 1] - $arrival}]
}

proc forward_arrival {} {
  lassign [forward_gap] mean arrival
  dict create $::forward_port [list $arrival $mean]
}

if {$forward_count > 0} {
  trim [dict create $forward_port [driver [[$forward_cell findITerm A] getNet]]] forward_arrival
}
lassign [forward_gap] mean arrival gap
puts [format "forwarded %s arrival %6.1f, axi_clk register mean %6.1f, difference %+6.1f ps, %d delay buffers" \
  $forward_port $arrival $mean $gap $forward_count]

# The forwarded branch is balanced by hand, so repair must leave it alone.
foreach net [concat $forward_nets [list [$forward_bterm getNet]]] {
  $net setDoNotTouch 1
  [driver $net] setDoNotTouch 1
}

follow_clock_tree

estimate_parasitics -placement
report_timing_summary 6_cts_tree
report_checks -path_delay max -group_path_count 3 -corner $timing_corner -format full_clock_expanded \
  > $reports_dir/6_cts_tree.paths.rpt
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose -report_file_name $reports_dir/6_cts.placement.rpt
global_connect

estimate_parasitics -placement
report_timing_summary 6_cts
report_checks -path_delay max -group_path_count 3 -corner $timing_corner -format full_clock_expanded \
  > $reports_dir/6_cts.paths.rpt
report_checks -path_delay min -group_path_count 3 -corner fast -format full_clock_expanded \
  > $reports_dir/6_cts.hold_paths.rpt
report_clock_latency > $reports_dir/6_cts.latency.rpt
report_design_area > $reports_dir/6_cts.area.rpt
report_cell_usage -verbose > $reports_dir/6_cts.cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports_dir/6_cts.limits.rpt
puts [read_file $reports_dir/6_cts.area.rpt]

run_hook cts
save_stage 6_cts
