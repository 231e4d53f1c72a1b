# the specification's floorplan and scan targets
set target_utilization 48.0
set utilization_tolerance 0.5
set target_aspect_ratio 1.5
set aspect_tolerance 0.005
set least_keep_out 1.0
set least_histogram_channel 12.0
set pin_room 4.0
set target_chains 8
set top_signal_layer M7
set target_supply_layers {M8 M9}
set target_supply_pin_layer M9
set target_die {}
set target_die_area 0.0
set target_store_offsets {12.0}
set target_macros {bank 4 store 3 histogram 8}

# a derivative's own outline and macro columns, over the figures above
if {[info exists ::env(CHECK_TARGETS)] && $::env(CHECK_TARGETS) ne ""} {
  source $::env(CHECK_TARGETS)
}

set stage $::env(CHECK_STAGE)
source $::env(CHECK_SETTINGS)
read_db $::env(CHECK_DATABASE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {passed message} {
  if {$passed} {
    puts "pass: $message"
  } else {
    puts "FAIL: $message"
    incr ::failures
  }
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc layer_number {name} {
  [$::tech findLayer $name] getRoutingLevel
}

# flow settings
check [expr {abs(100.0 * $start_utilization - $target_utilization) <= $utilization_tolerance}] \
  [format "starting utilization setting %.1f %%" [expr {100.0 * $start_utilization}]]
check [expr {abs($aspect_ratio - $target_aspect_ratio) <= $aspect_tolerance}] "aspect ratio setting $aspect_ratio"
check [expr {[layer_number [lindex [split $signal_layers -] 1]] <= [layer_number $top_signal_layer]}] \
  "signal layers setting $signal_layers"
check [expr {[layer_number [lindex [split $clock_layers -] 1]] <= [layer_number $top_signal_layer]}] \
  "clock layers setting $clock_layers"
check [expr {[lsort $supply_layers] eq [lsort $target_supply_layers] && $supply_pin_layer eq $target_supply_pin_layer}] \
  "supply layers setting $supply_layers, pins on $supply_pin_layer"
check [expr {$macro_halo >= $least_keep_out}] "macro halo setting $macro_halo um"
check [expr {$histogram_channel >= $least_histogram_channel}] "histogram channel setting $histogram_channel um"
check [expr {$scan_chains == $target_chains}] "scan chain setting $scan_chains"

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [um [$die dx]]
set die_height [um [$die dy]]
check [expr {abs($die_width / $die_height - $target_aspect_ratio) <= $aspect_tolerance * $target_aspect_ratio}] \
  [format "outline %.2f x %.2f um" $die_width $die_height]
if {[llength $target_die] == 2} {
  check [expr {abs($die_width - [lindex $target_die 0]) < 0.001 && abs($die_height - [lindex $target_die 1]) < 0.001}] \
    [format "outline %.2f x %.2f um is the frozen %.2f x %.2f um" $die_width $die_height {*}$target_die]
}
if {$target_die_area > 0} {
  check [expr {$die_width * $die_height <= $target_die_area}] \
    [format "die area %.1f um2 within %.1f um2" [expr {$die_width * $die_height}] $target_die_area]
}

set macros {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    set cell_area [expr {$cell_area + $area}]
  }
}
# macros by kind
set counts {bank 0 store 0 histogram 0 other 0}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram7_64x21"} {
    dict incr counts bank
  } elseif {$master eq "fakeregfile_128x64" && [string match u_detector* $name]} {
    dict incr counts store
  } elseif {$master eq "fakeregfile_128x64" && [string match u_histogram* $name]} {
    dict incr counts histogram
  } else {
    dict incr counts other
  }
}
dict for {kind count} [dict merge {other 0} $target_macros] {
  check [expr {[dict get $counts $kind] == $count}] "[dict get $counts $kind] macros of kind $kind, expected $count"
}

set utilization [expr {100.0 * ($cell_area + $macro_area) / ([um [$core dx]] * [um [$core dy]])}]
if {$stage eq "floorplan"} {
  check [expr {abs($utilization - $target_utilization) <= $utilization_tolerance}] \
    [format "starting utilization %.2f %%" $utilization]
} else {
  puts [format "note: utilization after placement %.2f %%" $utilization]
}

# ports: edge, and span along it as fractions from the west or south end
proc port_side {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} {
    return [list west [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]]
  }
  if {[$box xMax] >= [$die xMax]} {
    return [list east [expr {double([$box yCenter] - [$die yMin]) / [$die dy]}]]
  }
  if {[$box yMin] <= [$die yMin]} {
    return [list south [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]]
  }
  if {[$box yMax] >= [$die yMax]} {
    return [list north [expr {double([$box xCenter] - [$die xMin]) / [$die dx]}]]
  }
  return [list inside 0]
}

set port_rules {
  smp_*     west  0.25 0.75
  axi_*     north 0.50 1.00
  irq       north 0.50 1.00
  rst_n     south 0.50 1.00
  test_mode south 0.50 1.00
  scan_*    south 0.50 1.00
  clk       south 0.90 1.00
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set ruled 0
  foreach {pattern edge low high} $port_rules {
    if {[string match $pattern $name]} {
      lassign [port_side $bterm] side along
      check [expr {$side eq $edge && $along >= $low && $along <= $high}] \
        [format "port %s on the %s edge at %.2f" $name $side $along]
      set ruled 1
      break
    }
  }
  check $ruled "port $name has a place in the plan"
}

# macros: pin side, room in front of the pins, keep-outs
proc overlap {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict incr sides west
    } elseif {[$pin xMax] == [$box xMax]} {
      dict incr sides east
    } elseif {[$pin yMin] == [$box yMin]} {
      dict incr sides south
    } elseif {[$pin yMax] == [$box yMax]} {
      dict incr sides north
    } else {
      dict incr sides inside
    }
  }
  if {[dict size $sides] != 1} {
    return mixed
  }
  return [lindex [dict keys $sides] 0]
}

set hard_blockages {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend hard_blockages [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc covered {region} {
  foreach blockage $::hard_blockages {
    if {[lindex $blockage 0] <= [lindex $region 0] && [lindex $blockage 1] <= [lindex $region 1] &&
        [lindex $blockage 2] >= [lindex $region 2] && [lindex $blockage 3] >= [lindex $region 3]} {
      return 1
    }
  }
  return 0
}

set halo [expr {round($least_keep_out * $dbu)}]
set room [expr {round($pin_room * $dbu)}]
set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set facing {}
foreach inst $macros {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  lassign [box_of $inst] x0 y0 x1 y1
  set side [pin_side $inst]
  dict set facing $inst $side

  if {[string match *u_histogram* $name]} {
    check [expr {$side in {east west}}] "$name pins face $side"
  } else {
    check [expr {$side eq "east"}] "$name pins face $side"
  }

  switch $side {
    east {set front [list $x1 $y0 [expr {$x1 + $room}] $y1]}
    west {set front [list [expr {$x0 - $room}] $y0 $x0 $y1]}
    default {set front [list $x0 $y0 $x1 $y1]}
  }
  set clear [expr {[lindex $front 0] >= [$core xMin] && [lindex $front 2] <= [$core xMax]}]
  foreach other $macros {
    if {$other ne $inst && [overlap $front [box_of $other]]} {
      set clear 0
    }
  }
  check $clear "$name has room in front of its pins"

  set keep_out [list [expr {max($x0 - $halo, [$core xMin])}] [expr {max($y0 - $halo, [$core yMin])}] \
    [expr {min($x1 + $halo, [$core xMax])}] [expr {min($y1 + $halo, [$core yMax])}]]
  check [covered $keep_out] "$name has a keep-out of $least_keep_out um"
}

foreach inst $macros {
  set offset [um [expr {[[$inst getBBox] xMin] - [$core xMin]}]]
  if {[[$inst getMaster] getName] eq "fakeram7_64x21"} {
    check [expr {$offset == 0}] "[$inst getName] is flush with the west edge of the core"
  } elseif {[string match *u_detector* [$inst getName]]} {
    set nearest [tcl::mathfunc::min {*}[lmap target $target_store_offsets {expr {abs($offset - $target)}}]]
    check [expr {$nearest <= 2.0}] "[$inst getName] stands $offset um from the west edge of the core"
  }
}

# each histogram macro faces another across a channel
foreach inst $macros {
  if {![string match *u_histogram* [$inst getName]]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  set channel ""
  foreach other $macros {
    if {$other eq $inst || ![string match *u_histogram* [$other getName]]} {
      continue
    }
    lassign [box_of $other] ox0 oy0 ox1 oy1
    if {$oy0 >= $y1 || $y0 >= $oy1} {
      continue
    }
    set gap ""
    if {[dict get $facing $inst] eq "east" && [dict get $facing $other] eq "west" && $ox0 >= $x1} {
      set gap [um [expr {$ox0 - $x1}]]
    }
    if {[dict get $facing $inst] eq "west" && [dict get $facing $other] eq "east" && $ox1 <= $x0} {
      set gap [um [expr {$x0 - $ox1}]]
    }
    if {$gap ne "" && ($channel eq "" || $gap < $channel)} {
      set channel $gap
    }
  }
  check [expr {$channel ne "" && $channel >= $least_histogram_channel}] \
    "[$inst getName] faces a histogram macro across a channel of $channel um"
}

# no cell inside a keep-out
set intruders 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    continue
  }
  set box [box_of $inst]
  foreach macro $macros {
    lassign [box_of $macro] x0 y0 x1 y1
    if {[overlap $box [list [expr {$x0 - $halo}] [expr {$y0 - $halo}] [expr {$x1 + $halo}] [expr {$y1 + $halo}]]]} {
      incr intruders
    }
  }
}
check [expr {$intruders == 0}] "$intruders cells inside macro keep-outs"

# routing layers
check [expr {[$block getMaxRoutingLayer] > 0 && [$block getMaxRoutingLayer] <= [layer_number $top_signal_layer]}] \
  "signal routing ends at level [$block getMaxRoutingLayer]"
check [expr {[$block getMaxLayerForClock] <= [layer_number $top_signal_layer]}] \
  "clock routing ends at level [$block getMaxLayerForClock]"
set top_level [layer_number $top_signal_layer]
set high_wires 0
set supply_seen {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach swire [$net getSWires] {
      foreach shape [$swire getWires] {
        if {![$shape isVia]} {
          dict set supply_seen [[$shape getTechLayer] getName] 1
        }
      }
    }
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_level} {
        incr high_wires
      }
    }
  }
}
check [expr {$high_wires == 0}] "$high_wires signal wires above $top_signal_layer"
foreach layer $target_supply_layers {
  check [dict exists $supply_seen $layer] "supply straps on $layer"
}
foreach net {VDD VSS} {
  set pin_layers {}
  set bterm [$block findBTerm $net]
  if {$bterm ne "NULL"} {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        dict set pin_layers [[$box getTechLayer] getName] 1
      }
    }
  }
  check [expr {[dict keys $pin_layers] eq [list $target_supply_pin_layer]}] "$net pins on [dict keys $pin_layers]"
}

# scan chains, traced from each scan input through buffers to its scan output
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend sinks [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list latch $inst]
      } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $sinks
}

proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  set inverted 0
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return "[$bterm getName] $inverted"
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "none"
    }
    set master [[$driver getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} {
      return "[$driver getName] $inverted"
    }
    set inverted [expr {$inverted ^ [regexp {INV} $master]}]
    set net "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return "none"
}

proc driven_by_port {iterm port} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

if {$stage eq "place"} {
  set flops {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master isSequential] && ![string match ICG* [$master getName]] &&
        ![string match DLL* [$master getName]]} {
      dict set flops $inst 0
    }
  }
  set lengths {}
  set missing_latches 0
  for {set chain 0} {$chain < $target_chains} {incr chain} {
    set bterm [$block findBTerm scan_in\[$chain\]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      check 0 "scan_in\[$chain\] is connected"
      continue
    }
    set net [$bterm getNet]
    set length 0
    set previous ""
    set latched 0
    set ended ""
    while {$ended eq ""} {
      set sinks [scan_sinks $net]
      if {[llength $sinks] != 1} {
        set ended "a fork or a break of [llength $sinks] ways after $length flops"
        break
      }
      lassign [lindex $sinks 0] kind item
      switch $kind {
        port {
          set ended $item
        }
        latch {
          set net [[$item findITerm Q] getNet]
          set latched 1
        }
        flop {
          if {![dict exists $flops $item] || [dict get $flops $item]} {
            set ended "a flop met twice or not a register, [$item getName]"
            break
          }
          dict set flops $item 1
          if {$previous ne "" && !$latched && [clock_root $previous] ne [clock_root $item]} {
            incr missing_latches
          }
          set latched 0
          set previous $item
          set net [[$item findITerm QN] getNet]
          incr length
        }
      }
    }
    check [expr {$ended eq "scan_out\[$chain\]"}] "chain $chain from scan_in\[$chain\] ends at $ended, $length flops"
    lappend lengths $length
  }
  set unchained 0
  dict for {inst seen} $flops {
    if {!$seen} {
      incr unchained
    }
  }
  check [expr {$unchained == 0}] "$unchained of [dict size $flops] flops on no chain"
  if {[llength $lengths] > 0} {
    set lengths [lsort -integer $lengths]
    check [expr {[lindex $lengths end] - [lindex $lengths 0] <= 1}] "chain lengths $lengths balanced"
  }
  check [expr {$missing_latches == 0}] "$missing_latches clock branch changes without a lock-up latch"

  set unenabled 0
  dict for {inst seen} $flops {
    if {![driven_by_port [$inst findITerm SE] scan_en]} {
      incr unenabled
    }
  }
  check [expr {$unenabled == 0}] "$unenabled flops whose SE is not driven by scan_en"
}

if {$failures > 0} {
  puts "$failures floorplan and scan checks failed"
  exit 1
}
puts "floorplan and scan checks passed"
