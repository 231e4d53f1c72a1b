source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(SYNTH_NETLIST)
link_design altair_map
read_constraints

set db [ord::get_db]
set block [ord::get_db_block]

# scan flop for each plain flop, same drive and threshold voltage
proc scan_master {master} {
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} [$master getName] -> base suffix]} {
    return ""
  }
  if {![dict exists $::scan_flop_map $base]} {
    return ""
  }
  return [[ord::get_db] findMaster [dict get $::scan_flop_map $base]$suffix]
}

proc master_area {master} {
  expr {[microns [$master getWidth]] * [microns [$master getHeight]]}
}

# starting area with scan flops
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set replacement [scan_master $master]
  if {$replacement ne ""} {
    set master $replacement
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
}

# outline at exactly 3:2, its height in steps of two rows
set site ""
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site_name]] ne "NULL"} {
    set site $found
    break
  }
}
set row_height [microns [$site getHeight]]
set site_width [microns [$site getWidth]]
set core_target [expr {($cell_area + $macro_area) / $start_utilization}]
set margin $core_margin
set die_height [expr {(5.0 * $margin + sqrt($margin * $margin + 6.0 * $core_target)) / 3.0}]
set height_step [expr {2.0 * $row_height}]
set die_height [expr {round($die_height / $height_step) * $height_step}]
set die_width [expr {$aspect_ratio * $die_height}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
}
set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$die_width - $margin}]
set core_y1 [expr {$die_height - $margin}]
set core_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1] -site $site_name
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set area_report [open $reports_dir/1_floorplan.area.rpt w]
puts $area_report [format "cell area with scan flops  %10.1f um2" $cell_area]
puts $area_report [format "macro area                 %10.1f um2" $macro_area]
puts $area_report [format "die                        %7.2f x %7.2f um" $die_width $die_height]
puts $area_report [format "core                       %7.2f x %7.2f um" [expr {$core_x1 - $core_x0}] [expr {$core_y1 - $core_y0}]]
puts $area_report [format "starting utilization       %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $area_report
puts [read_file $reports_dir/1_floorplan.area.rpt]

# macro grid
proc snap_x {x} {
  set step $::site_width
  expr {$::core_x0 + floor(($x - $::core_x0) / $step + 1e-6) * $step}
}

proc snap_y {y} {
  set step $::macro_y_pitch
  expr {round($y / $step) * $step}
}

proc pitch_above {size} {
  expr {ceil($size / $::macro_y_pitch - 1e-6) * $::macro_y_pitch}
}

# orientation that turns a macro's pins to the given side, from its LEF
proc facing {inst side} {
  set master [$inst getMaster]
  set west 0
  set east 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [$mterm getBBox]
    if {[$box xMin] == 0} {
      incr west
    } elseif {[$box xMax] == [$master getWidth]} {
      incr east
    } else {
      flow_error "[$master getName] has pins off its west and east edges"
    }
  }
  if {$west > 0 && $east > 0} {
    flow_error "[$master getName] has pins on both its west and east edges"
  }
  set native [expr {$west > 0 ? "west" : "east"}]
  expr {$native eq $side ? "R0" : "MY"}
}

proc place_column {insts x y side {gap 0.0}} {
  foreach inst $insts {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $side] -exact
    set y [expr {$y + [pitch_above [microns [[$inst getMaster] getHeight]]] + $gap}]
  }
}

proc column_height {insts {gap 0.0}} {
  set height 0.0
  foreach inst [lrange $insts 0 end-1] {
    set height [expr {$height + [pitch_above [microns [[$inst getMaster] getHeight]]] + $gap}]
  }
  expr {$height + [microns [[[lindex $insts end] getMaster] getHeight]]}
}

# lowest grid position of a column centred on the core, kept inside it
proc column_y {insts {gap 0.0}} {
  set height [column_height $insts $gap]
  set step $::macro_y_pitch
  set low [expr {ceil($::core_y0 / $step - 1e-6) * $step}]
  set high [expr {floor(($::core_y1 - $height) / $step + 1e-6) * $step}]
  if {$high < $low} {
    flow_error "a column of [llength $insts] macros ([format %.2f $height] um) does not fit the core height"
  }
  set y [snap_y [expr {($::core_y0 + $::core_y1 - $height) / 2.0}]]
  expr {min(max($y, $low), $high)}
}

set banks [macro_insts fakeram7_64x21 *]
set stores [macro_insts fakeregfile_128x64 *u_detector*]
set histogram [macro_insts fakeregfile_128x64 *u_histogram*]
if {[llength $banks] != 4 || [llength $stores] != $metric_stores || [llength $histogram] != 8} {
  flow_error "expected 4 sample banks, $metric_stores metric stores and 8 histogram macros, found\
    [llength $banks], [llength $stores] and [llength $histogram]"
}

# sample banks and forward-metric stores in columns from the west edge, pins east
set unused [dict create bank $banks store $stores]
set store_east $core_x0
foreach {offset kinds} $west_columns {
  set column {}
  foreach kind $kinds {
    set insts [dict get $unused $kind]
    if {[llength $insts] == 0} {
      flow_error "west_columns names more of kind $kind than the design has"
    }
    lappend column [lindex $insts 0]
    dict set unused $kind [lrange $insts 1 end]
  }
  set x [snap_x [expr {$core_x0 + $offset}]]
  place_column $column $x [column_y $column] east
  foreach inst $column {
    set store_east [expr {max($store_east, $x + [microns [[$inst getMaster] getWidth]])}]
  }
}
dict for {kind insts} $unused {
  if {[llength $insts] > 0} {
    flow_error "west_columns leaves [llength $insts] of kind $kind unplaced"
  }
}

# Histogram macros of one track share the cells that feed their write data and
# take their read data, so the track is the group of four that shares most.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "SIGNAL" || [$iterm isClocked]} {
      continue
    }
    foreach other [$net getITerms] {
      set cell [$other getInst]
      if {$cell ne $inst && ([$iterm isInputSignal] ? [$other isOutputSignal] : [$other isInputSignal])} {
        dict set found [$cell getName] 1
      }
    }
  }
  dict keys $found
}

set touched {}
foreach inst $histogram {
  foreach cell [neighbours $inst] {
    dict lappend touched $cell $inst
  }
}
set affinity {}
dict for {cell insts} $touched {
  if {[llength $insts] < 2 || [llength $insts] > 4} {
    continue
  }
  foreach a $insts {
    foreach b $insts {
      if {$a ne $b} {
        dict incr affinity "$a $b"
      }
    }
  }
}

proc group_affinity {group} {
  set sum 0
  foreach a $group {
    foreach b $group {
      if {[dict exists $::affinity "$a $b"]} {
        incr sum [dict get $::affinity "$a $b"]
      }
    }
  }
  return $sum
}

set first [lindex $histogram 0]
set others [lrange $histogram 1 end]
set best_score -1
for {set i 0} {$i < 7} {incr i} {
  for {set j [expr {$i + 1}]} {$j < 7} {incr j} {
    for {set k [expr {$j + 1}]} {$k < 7} {incr k} {
      set group [list $first [lindex $others $i] [lindex $others $j] [lindex $others $k]]
      set rest {}
      foreach inst $histogram {
        if {$inst ni $group} {
          lappend rest $inst
        }
      }
      set score [expr {[group_affinity $group] + [group_affinity $rest]}]
      if {$score > $best_score} {
        set best_score $score
        set tracks [list [lsort -command compare_inst_names $group] [lsort -command compare_inst_names $rest]]
      }
    }
  }
}
if {$best_score <= 0} {
  flow_error "histogram tracks not told apart by their connections"
}
foreach track $tracks {
  puts "histogram track: [lmap inst $track {$inst getName}]"
}

# Histogram blocks, east, each two mirrored pairs around a channel. The macro
# width is no whole count of sites, so the blocks stand back to back at least a
# site apart: a smaller gap between their obstructions breaks the spacing rules.
set hist_width [microns [[[lindex $histogram 0] getMaster] getWidth]]
set hist_y [column_y [lrange $histogram 0 1] $histogram_gap]
set right_edge $core_x1
set block_gap 0.0
set channels {}
foreach track [lreverse $tracks] {
  set east_x [snap_x [expr {$right_edge - $block_gap - $hist_width}]]
  set west_x [snap_x [expr {$east_x - $histogram_channel - $hist_width}]]
  place_column [lrange $track 0 1] $west_x $hist_y east $histogram_gap
  place_column [lrange $track 2 3] $east_x $hist_y west $histogram_gap
  lappend channels [list [expr {$west_x + $hist_width}] $hist_y $east_x \
    [expr {$hist_y + [column_height [lrange $track 0 1] $histogram_gap]}]]
  set right_edge $west_x
  set block_gap $site_width
}
if {$right_edge - $store_east < 2.0 * ($macro_halo + $hold_room_width)} {
  flow_error "the histogram blocks reach the metric stores"
}

# Where the rows around them are fuller than in the production part, the
# channels' own cells are held to that part's density, since a channel's
# routes fill it long before its rows do.
# The cap stops short of the rows' end caps, which a blockage may not cover.
if {[llength $histogram_channel_density] > 0} {
  set inset [expr {$macro_halo + 4.0 * $site_width}]
  foreach channel [lsort -real -index 0 $channels] density $histogram_channel_density {
    lassign $channel x0 y0 x1 y1
    create_blockage -region [list [expr {$x0 + $inset}] $y0 [expr {$x1 - $inset}] $y1] -max_density $density
  }
}

# taps, with the rows cut back from the macros by the halo
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Keep-outs: a hard halo all round, and a soft strip at the pins that global
# placement leaves free and later repairs may fill with hold buffers.
proc clip {value low high} {
  expr {min(max($value, $low), $high)}
}

proc blockage {x0 y0 x1 y1 args} {
  set x0 [clip $x0 $::core_x0 $::core_x1]
  set x1 [clip $x1 $::core_x0 $::core_x1]
  set y0 [clip $y0 $::core_y0 $::core_y1]
  set y1 [clip $y1 $::core_y0 $::core_y1]
  if {$x1 > $x0 && $y1 > $y0} {
    create_blockage -region [list $x0 $y0 $x1 $y1] {*}$args
  }
}

foreach inst [concat $banks $stores $histogram] {
  set box [$inst getBBox]
  set x0 [microns [$box xMin]]
  set y0 [microns [$box yMin]]
  set x1 [microns [$box xMax]]
  set y1 [microns [$box yMax]]
  blockage [expr {$x0 - $macro_halo}] [expr {$y0 - $macro_halo}] \
    [expr {$x1 + $macro_halo}] [expr {$y1 + $macro_halo}]
  if {[facing $inst east] eq [$inst getOrient]} {
    set room_x0 [expr {$x1 + $macro_halo}]
    set room_x1 [expr {$room_x0 + $hold_room_width}]
  } else {
    set room_x1 [expr {$x0 - $macro_halo}]
    set room_x0 [expr {$room_x1 - $hold_room_width}]
  }
  blockage $room_x0 $y0 $room_x1 $y1 -soft
}

# No via may stand on a macro pin or just inside it, where its enclosure comes
# too near the macro's supply stripes and obstruction, so the layer above the
# pins is closed over the pin column and the pins are entered from outside.
set via_layer [[ord::get_db_tech] findLayer $macro_pin_via_layer]
foreach inst [concat $banks $stores $histogram] {
  set box [$inst getBBox]
  if {[facing $inst east] eq [$inst getOrient]} {
    set x1 [$box xMax]
    set x0 [expr {$x1 - [dbu $macro_pin_keepout]}]
  } else {
    set x0 [$box xMin]
    set x1 [expr {$x0 + [dbu $macro_pin_keepout]}]
  }
  odb::dbObstruction_create $block $via_layer $x0 [$box yMin] $x1 [$box yMax]
}

# pin order, each list from its span's start, south to north or west to east
set west_pins {
  smp_valid smp_data smp_ready
}
set north_pins {
  axi_awvalid axi_awready axi_awaddr
  axi_wvalid axi_wready axi_wdata axi_wstrb
  axi_bvalid axi_bready axi_bresp
  axi_arvalid axi_arready axi_araddr
  axi_rvalid axi_rready axi_rdata axi_rresp
  axi_clk_out irq
}
set south_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  lappend south_pins scan_in\[$chain\] scan_out\[$chain\]
}
lappend south_pins scan_en test_mode rst_n

# edge, start and end as fractions of the edge
set pin_spans {
  west  0.35 0.65 west_pins
  north 0.52 0.97 north_pins
  south 0.56 0.95 south_pins
}

proc port_bits {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set port [$bterm getName]
    if {$port eq $name} {
      return [list $port]
    }
    if {[regexp {^(.*)\[([0-9]+)\]$} $port -> base bit] && $base eq $name} {
      lappend bits [list $bit $port]
    }
  }
  set ordered {}
  foreach pair [lsort -integer -index 0 $bits] {
    lappend ordered [lindex $pair 1]
  }
  if {[llength $ordered] == 0} {
    flow_error "no port $name"
  }
  return $ordered
}

proc on_track {layer coordinate} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {[[[ord::get_db_tech] findLayer $layer] getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set target [dbu $coordinate]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [microns $best]
}

proc place_edge {edge start end ports} {
  set count [llength $ports]
  set step [expr {($end - $start) / max($count - 1, 1)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $step}]
    switch $edge {
      west {
        set location [list 0 [on_track $::pin_layer_horizontal [expr {$along * $::die_height}]]]
        set layer $::pin_layer_horizontal
      }
      north {
        set location [list [on_track $::pin_layer_vertical [expr {$along * $::die_width}]] $::die_height]
        set layer $::pin_layer_vertical
      }
      south {
        set location [list [on_track $::pin_layer_vertical [expr {$along * $::die_width}]] 0]
        set layer $::pin_layer_vertical
      }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

foreach {edge start end list_name} $pin_spans {
  set ports {}
  foreach name [set $list_name] {
    set ports [concat $ports [port_bits $name]]
  }
  place_edge $edge $start $end $ports
}
place_edge south 0.985 0.985 clk

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  flow_error "ports without a place: $unplaced"
}

# scan flops: SE on scan_en, SI on the flop's own D until the chains are stitched
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set replacement [scan_master [$inst getMaster]]
  if {$replacement eq ""} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
      dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $replacement $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets D]
  incr swapped
}
puts "scan flops swapped: $swapped"

set plain {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {![$master isBlock] && [$master isSequential] && ![string match SDFH* $name] && ![string match ICG* $name]} {
    lappend plain "[$inst getName] ([$master getName])"
  }
}
if {[llength $plain] > 0} {
  flow_error "registers without a scan flop: [lrange $plain 0 9]"
}

run_hook floorplan
save_stage 1_floorplan
