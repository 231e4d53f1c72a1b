source [file join [file dirname [info script]] .. .. common.tcl]

read_libraries
read_db $::env(METAL_START_DB)
source $::env(METAL_ASSIGN)

set block [ord::get_db_block]

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    flow_error "the patch names cell $name, which the layout lacks"
  }
  return $inst
}

set held_nets {}
foreach name [split [string trim [read_file $::env(METAL_HELD_NETS)]] "\n"] {
  dict set held_nets $name 1
}

# new loads of old nets, and old nets that lose a pin
set branches {}
set losing {}

set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] 1
  }
}

proc rewire {iterm net} {
  touch [$iterm getNet]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::losing [$old getName] 1
    set held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $held
  }
  if {![string match metal_* [$net getName]]} {
    lappend ::branches [list [$net getName] [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
  touch $net
}

# a spare flop keeps its clock, scan input and enable, and its output net,
# which carries the chain on and now the new register's loads too
set alias {}
foreach flop $metal_flops {
  lassign $flop name data output
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  dict set alias $output [[[$inst findITerm QN] getNet] getName]
}

proc patch_net {name} {
  if {[dict exists $::alias $name]} {
    set name [dict get $::alias $name]
  }
  if {[string match "1'b*" $name]} {
    flow_error "the patch needs a constant, and no spare ties one here"
  }
  find_net $name
}

foreach flop $metal_flops {
  lassign $flop name data output
  rewire [[find_inst $name] findITerm D] [patch_net $data]
}

foreach cell $metal_cells {
  lassign $cell name pins
  set inst [find_inst $name]
  $inst setDoNotTouch 0
  foreach {pin net} $pins {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      flow_error "spare $name has no pin $pin"
    }
    rewire $iterm [patch_net $net]
  }
}

foreach item $metal_reconnect {
  lassign $item name pin net
  rewire [[find_inst $name] findITerm $pin] [patch_net $net]
}

# A net left with no load, such as the tie of a spare flop's data input, is
# removed, and its driver stays in place with the output open.
set removed {}
dict for {name unused} $touched {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set held [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      $iterm disconnect
      $inst setDoNotTouch $held
    }
    lappend removed $name
    odb::dbNet_destroy $net
  }
}
foreach name $removed {
  dict unset touched $name
}

set out [open $results_dir/touched.txt w]
foreach name [lsort [dict keys $touched]] {
  puts $out $name
}
close $out
puts "rewire: [llength $metal_cells] spare gates and [llength $metal_flops] spare flops rewired, [llength $metal_reconnect] registers reconnected, [dict size $touched] nets touched, [llength $removed] nets left without pins"

save_stage rewired

# The touched nets lose their wires and are routed again below the held
# layers, except those with wires on the held layers. These keep every wire,
# and each takes a new branch to its new loads, so they must lose no pin.
set out [open $results_dir/branches.txt w]
foreach branch $branches {
  lassign $branch name inst pin
  if {[dict exists $held_nets $name]} {
    if {[dict exists $losing $name]} {
      flow_error "net $name has wires on the held layers and loses a pin"
    }
    puts $out $branch
  }
}
close $out
set kept 0
dict for {name unused} $touched {
  if {[dict exists $held_nets $name]} {
    incr kept
    continue
  }
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "rewire: $kept touched nets keep their wires and take a branch"
write_def $results_dir/rewired.def
