set layers {M2 M3 M4 M5 M6 M7}
set pin_strip 5.4

read_db $::env(USAGE_DATABASE)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc fail {message} {
  puts "FAIL: $message"
  exit 1
}

proc um {value} {
  expr {double($value) / $::dbu}
}

proc percentile {values fraction} {
  set sorted [lsort -integer $values]
  lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]
}

# pins of a macro all on its east or its west edge
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    if {[$pin xMin] == [$box xMin]} {
      dict set sides west 1
    } elseif {[$pin xMax] == [$box xMax]} {
      dict set sides east 1
    } else {
      dict set sides other 1
    }
  }
  if {[dict size $sides] != 1} {
    fail "[$inst getName] has pins on more than one side"
  }
  dict keys $sides
}

# regions: the core, each histogram channel, the strip in front of each
# metric store's pins and the middle 90% of each ACS array's cells
set core [$block getCoreArea]
set regions [list core [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

set histogram {}
set stores {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_histogram* [$inst getName]]} {
    lappend histogram $inst
  } elseif {[string match u_detector* [$inst getName]] && [[$inst getMaster] getName] eq "fakeregfile_128x64"} {
    lappend stores $inst
  }
}
set expected_stores 3
if {[info exists ::env(USAGE_STORES)] && $::env(USAGE_STORES) ne ""} {
  set expected_stores $::env(USAGE_STORES)
}
if {[llength $histogram] != 8 || [llength $stores] != $expected_stores} {
  fail "expected 8 histogram macros and $expected_stores metric stores, found [llength $histogram] and [llength $stores]"
}

set channels {}
foreach inst $histogram {
  if {[pin_side $inst] ne "east"} {
    continue
  }
  set box [$inst getBBox]
  set nearest ""
  foreach other $histogram {
    set other_box [$other getBBox]
    if {[pin_side $other] ne "west" || [$other_box xMin] < [$box xMax] ||
        [$other_box yMin] >= [$box yMax] || [$box yMin] >= [$other_box yMax]} {
      continue
    }
    if {$nearest eq "" || [$other_box xMin] < [lindex $nearest 0]} {
      set nearest [list [$other_box xMin] [expr {min([$box yMin], [$other_box yMin])}] \
        [expr {max([$box yMax], [$other_box yMax])}]]
    }
  }
  if {$nearest eq ""} {
    fail "[$inst getName] faces no histogram macro"
  }
  set key "[$box xMax] [lindex $nearest 0]"
  lassign $nearest x1 y0 y1
  if {[dict exists $channels $key]} {
    lassign [dict get $channels $key] old_y0 old_y1
    set y0 [expr {min($y0, $old_y0)}]
    set y1 [expr {max($y1, $old_y1)}]
  }
  dict set channels $key [list $y0 $y1]
}
if {[dict size $channels] != 2} {
  fail "expected 2 histogram channels, found [dict size $channels]"
}
set sides {west east}
set index 0
foreach key [lsort -integer -index 0 [dict keys $channels]] {
  lassign $key x0 x1
  lassign [dict get $channels $key] y0 y1
  lappend regions "[lindex $sides $index] histogram channel" [list $x0 $y0 $x1 $y1]
  incr index
}

set strip [expr {round($pin_strip * $dbu)}]
foreach inst [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $stores] {
  set box [$inst getBBox]
  if {[pin_side $inst] eq "east"} {
    set area [list [$box xMax] [$box yMin] [expr {[$box xMax] + $strip}] [$box yMax]]
  } else {
    set area [list [expr {[$box xMin] - $strip}] [$box yMin] [$box xMin] [$box yMax]]
  }
  lappend regions "pins of store at [format %.1f,%.1f [um [$box xMin]] [um [$box yMin]]]" $area
}

foreach array {forward backward} {
  set xs {}
  set ys {}
  foreach inst [$block getInsts] {
    if {[string match u_detector.u_${array}_acs.* [$inst getName]]} {
      set box [$inst getBBox]
      lappend xs [$box xCenter]
      lappend ys [$box yCenter]
    }
  }
  if {[llength $xs] < 100} {
    fail "the $array ACS array has [llength $xs] cells"
  }
  lappend regions "$array ACS array" [list [percentile $xs 0.05] [percentile $ys 0.05] \
    [percentile $xs 0.95] [percentile $ys 0.95]]
}

# half-perimeter wire of the nets on the metric stores' signal pins
set store_nets {}
foreach inst $stores {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm getSigType] eq "SIGNAL"} {
      dict set store_nets [$net getName] $net
    }
  }
}
set store_wire 0.0
dict for {name net} $store_nets {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set store_wire [expr {$store_wire + [um [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]]}]
}

# cell area in each region against its area outside macros and hard blockages
proc overlap_area {a b} {
  set dx [expr {min([lindex $a 2], [lindex $b 2]) - max([lindex $a 0], [lindex $b 0])}]
  set dy [expr {min([lindex $a 3], [lindex $b 3]) - max([lindex $a 1], [lindex $b 1])}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  expr {double($dx) * $dy}
}

set cells {}
set closed {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [$inst getPlacementStatus] in {NONE UNPLACED}} {
    continue
  }
  lappend cells $rect
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [$blockage getMaxDensity] == 0} {
    set box [$blockage getBBox]
    lappend closed [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# routing use from the global router's cells, those whose centre lies in a region
# a placed database has no grid: its report gives the cell density alone
set placed [expr {[info exists ::env(USAGE_PLACED)] && $::env(USAGE_PLACED)}]
set grid [$block getGCellGrid]
if {$placed} {
  set grid ""
} elseif {$grid eq "NULL" || $grid eq ""} {
  fail "the database holds no global routing grid"
}
set grid_x {}
set grid_y {}
if {!$placed} {
  set grid_x [$grid getGridX]
  set grid_y [$grid getGridY]
}
set die [$block getDieArea]
set edges_x [concat $grid_x [$die xMax]]
set edges_y [concat $grid_y [$die yMax]]

# the use of each cell of the grid over all signal layers, for a map
if {[info exists ::env(USAGE_MAP)]} {
  set map [open $::env(USAGE_MAP) w]
  puts $map "x0 y0 x1 y1 use"
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    for {set j 0} {$j < [llength $grid_y]} {incr j} {
      set use 0.0
      set capacity 0.0
      foreach layer_name $layers {
        set layer [$tech findLayer $layer_name]
        set capacity [expr {$capacity + [$grid getCapacity $layer $i $j]}]
        set use [expr {$use + [$grid getUsage $layer $i $j]}]
      }
      puts $map [format "%.3f %.3f %.3f %.3f %.3f" [um [lindex $edges_x $i]] [um [lindex $edges_y $j]] \
        [um [lindex $edges_x [expr {$i + 1}]]] [um [lindex $edges_y [expr {$j + 1}]]] \
        [expr {$capacity > 0 ? $use / $capacity : 0.0}]]
    }
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      puts $map [format "macro %.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
    }
  }
  close $map
}

set found_use 0
set report [open $::env(USAGE_REPORT) w]
puts $report [format "%-32s %7s %7s %7s %7s %8s %6s %6s %6s %6s %6s %6s %7s %6s %5s" \
  region x0 y0 x1 y1 cells% M2% M3% M4% M5% M6% M7% M2-M7% peak% over]
foreach {name area} $regions {
  lassign $area x0 y0 x1 y1
  set cell_area 0.0
  foreach rect $cells {
    set cell_area [expr {$cell_area + [overlap_area $rect $area]}]
  }
  set open_area [expr {double($x1 - $x0) * ($y1 - $y0)}]
  foreach rect $closed {
    set open_area [expr {$open_area - [overlap_area $rect $area]}]
  }
  set density [expr {$open_area > 0 ? 100.0 * $cell_area / $open_area : 0.0}]

  set columns {}
  set rows {}
  for {set i 0} {$i < [llength $grid_x]} {incr i} {
    set centre [expr {([lindex $edges_x $i] + [lindex $edges_x [expr {$i + 1}]]) / 2}]
    if {$centre >= $x0 && $centre < $x1} {
      lappend columns $i
    }
  }
  for {set j 0} {$j < [llength $grid_y]} {incr j} {
    set centre [expr {([lindex $edges_y $j] + [lindex $edges_y [expr {$j + 1}]]) / 2}]
    if {$centre >= $y0 && $centre < $y1} {
      lappend rows $j
    }
  }
  set line {}
  set total_use 0.0
  set total_capacity 0.0
  set peak 0.0
  set over 0
  foreach layer_name $layers {
    set layer [$tech findLayer $layer_name]
    set use 0.0
    set capacity 0.0
    foreach i $columns {
      foreach j $rows {
        set cell_capacity [$grid getCapacity $layer $i $j]
        set cell_use [$grid getUsage $layer $i $j]
        set use [expr {$use + $cell_use}]
        set capacity [expr {$capacity + $cell_capacity}]
        if {$cell_capacity > 0} {
          set peak [expr {max($peak, 100.0 * $cell_use / $cell_capacity)}]
        }
        if {$cell_use > $cell_capacity} {
          incr over
        }
      }
    }
    set total_use [expr {$total_use + $use}]
    set total_capacity [expr {$total_capacity + $capacity}]
    lappend line [expr {$capacity > 0 ? 100.0 * $use / $capacity : 0.0}]
  }
  if {$total_use > 0} {
    set found_use 1
  }
  puts $report [format "%-32s %7.2f %7.2f %7.2f %7.2f %8.1f %6.1f %6.1f %6.1f %6.1f %6.1f %6.1f %7.1f %6.0f %5d" \
    $name [um $x0] [um $y0] [um $x1] [um $y1] $density {*}$line \
    [expr {$total_capacity > 0 ? 100.0 * $total_use / $total_capacity : 0.0}] $peak $over]
}
puts $report [format "store nets: %d, half-perimeter wire %.0f um" [dict size $store_nets] $store_wire]
close $report
if {!$found_use && !$placed} {
  fail "the global routing grid holds no use in any region"
}
puts [read [set file [open $::env(USAGE_REPORT)]]]
close $file
