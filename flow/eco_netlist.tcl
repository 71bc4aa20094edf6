source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $::env(ECO_START)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# fillers go back in after routing
remove_fillers

# the router follows every edit from here on
global_route -start_incremental

# patch
set patch_lines {}
set channel [open $::env(ECO_PATCH)]
foreach line [split [read $channel] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend patch_lines $line
  }
}
close $channel

# a name that the patch gives as eco_* is a new net, every other one must exist
proc patch_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    return $net
  }
  if {[string match {eco_*} $name]} {
    return [odb::dbNet_create $block $name]
  }
  error "the patch names net $name, which the database does not have"
}

proc patch_inst {name master_name} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "the patch adds $name, which the database already has"
  }
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name for $name"
  }
  return [odb::dbInst_create $block $master $name]
}

# scan_en, clock and port nets are held against repair, so the hold is lifted for the new pin alone
proc connect_held {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch false
  $iterm connect $net
  $net setDoNotTouch $held
}

proc connect_pins {inst connections} {
  foreach {pin name} $connections {
    if {[string match {1'b*} $name]} {
      error "[$inst getName] pin $pin takes a constant, which the patch does not place a tie cell for"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "[$inst getName] has no pin $pin"
    }
    connect_held $iterm [patch_net $name]
  }
}

foreach line $patch_lines {
  if {[lindex $line 0] ni {register cell connect}} {
    error "cannot read the patch line: $line"
  }
}

# new registers become scan flops of the same size
set new_cells {}
set new_registers {}
set clock_references {}
set old_nets {}
foreach line $patch_lines {
  lassign $line kind name master reference connections
  if {$kind eq "register"} {
    foreach {plain scan} $scan_twins {
      set master [string map [list $plain $scan] $master]
    }
    set inst [patch_inst $name $master]
    connect_pins $inst $connections
    lappend new_cells $inst
    lappend new_registers $inst
    dict set clock_references [$inst getName] $reference
  } elseif {$kind eq "cell"} {
    set inst [patch_inst $name $master]
    connect_pins $inst $connections
    lappend new_cells $inst
  }
}

# changed registers take their new data input
foreach line $patch_lines {
  lassign $line kind name pin net_name
  if {$kind eq "connect"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "the patch changes $name, which the database does not have"
    }
    set iterm [$inst findITerm $pin]
    lappend old_nets [[$iterm getNet] getName]
    $iterm disconnect
    connect_held $iterm [patch_net $net_name]
  }
}
puts "eco: [llength $new_registers] registers and [expr {[llength $new_cells] - [llength $new_registers]}] gates added, [llength $old_nets] inputs reconnected"

# sweep
# a gate whose outputs drive nothing goes, and then the gates that fed only it
proc kept {inst} {
  global eco_kept_masters
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return 1
  }
  foreach pattern $eco_kept_masters {
    if {[string match $pattern [$master getName]]} {
      return 1
    }
  }
  return 0
}

proc unloaded {net} {
  if {[llength [$net getBTerms]]} {
    return 0
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return 1
}

set removed {}
set touched_nets {}
set lost_nets {}
set pending $old_nets
while {[llength $pending]} {
  set net [$block findNet [lindex $pending 0]]
  set pending [lrange $pending 1 end]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net isSpecial] || ![unloaded $net]} {
    lappend touched_nets [$net getName]
    lappend lost_nets [$net getName]
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    lappend drivers [$iterm getInst]
  }
  set live 0
  foreach inst $drivers {
    if {[kept $inst]} {
      set live 1
    }
  }
  if {$live} {
    lappend touched_nets [$net getName]
    lappend lost_nets [$net getName]
    continue
  }
  foreach inst $drivers {
    foreach iterm [$inst getITerms] {
      set input_net [$iterm getNet]
      if {$input_net ne "NULL" && [$iterm isInputSignal]} {
        lappend pending [$input_net getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}
set touched_nets [lsort -unique [lmap name $touched_nets {
  if {[$block findNet $name] eq "NULL"} continue
  set name
}]]
puts "eco: [llength $removed] gates removed"

# placement
# each new cell goes to the mean of the cells on its nets, repeated so that chains of new cells settle, then to
# the nearest legal site with every other cell held
proc centroid_of {inst places} {
  global eco_centroid_pins
  set x 0.0
  set y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[[$iterm getMTerm] getName] in {CLK SE SI}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] > $eco_centroid_pins} {
      continue
    }
    foreach other $others {
      set neighbour [$other getInst]
      if {$neighbour eq $inst} {
        continue
      }
      set name [$neighbour getName]
      if {[dict exists $places $name]} {
        lassign [dict get $places $name] nx ny
      } elseif {[$neighbour isPlaced]} {
        set box [$neighbour getBBox]
        set nx [$box xCenter]
        set ny [$box yCenter]
      } else {
        continue
      }
      set x [expr {$x + $nx}]
      set y [expr {$y + $ny}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set places {}
for {set round 0} {$round < $eco_centroid_rounds} {incr round} {
  foreach inst $new_cells {
    set place [centroid_of $inst $places]
    if {[llength $place]} {
      dict set places [$inst getName] $place
    }
  }
}
foreach inst $new_cells {
  if {![dict exists $places [$inst getName]]} {
    error "[$inst getName] has no placed neighbour"
  }
  lassign [dict get $places [$inst getName]] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

set held {}
set new_names [lmap inst $new_cells { $inst getName }]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [$inst getName] ni $new_names} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -instances $new_cells -left $eco_cell_padding -right $eco_cell_padding
detailed_placement -max_displacement $eco_max_displacement
set_placement_padding -instances $new_cells -left 0 -right 0
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# clock and scan
# a new register takes the clock leaf and the chain of the nearest scan flop of its reference register's tree,
# and is stitched in just ahead of that flop, so the shift hop into it keeps the timing of the old one
proc tree_root {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[$driver getMaster] getName]]} {
      return $net
    }
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
}

proc tree_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set leaf 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[[$inst getMaster] isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
        set leaf 1
      }
    }
    if {$leaf} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc chain_member {inst} {
  global eco_chain_excluded
  foreach pattern $eco_chain_excluded {
    if {[string match $pattern [$inst getName]]} {
      return 0
    }
  }
  foreach pin {SI SE CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      return 0
    }
  }
  return 1
}

proc load_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc distance {inst other} {
  set box [$inst getBBox]
  set other_box [$other getBBox]
  return [expr {abs([$other_box xCenter] - [$box xCenter]) + abs([$other_box yCenter] - [$box yCenter])}]
}

# the scan enable of a new flop comes from the nearest scan_en leaf that has room for one more load, since the
# flop that it precedes may sit on a full one
proc scan_enable_net {inst} {
  global scan_en_fanout
  set best {}
  set best_distance {}
  foreach flop [[ord::get_db_block] getInsts] {
    set iterm [$flop findITerm SE]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || $flop eq $inst} {
      continue
    }
    set net [$iterm getNet]
    if {[load_count $net] >= $scan_en_fanout} {
      continue
    }
    set flop_distance [distance $inst $flop]
    if {$best eq "" || $flop_distance < $best_distance} {
      set best $net
      set best_distance $flop_distance
    }
  }
  if {$best eq ""} {
    error "no scan_en leaf has room for [$inst getName]"
  }
  return $best
}

# a new flop precedes an existing scan flop, not another new one, on a leaf that has room for it
set stitched {}
foreach inst $new_registers {
  set reference [$block findInst [dict get $clock_references [$inst getName]]]
  set root [tree_root [[$reference findITerm CLK] getNet]]
  regexp {^[A-Z]+} [[$inst getMaster] getName] family
  set box [$inst getBBox]
  set best {}
  set best_distance {}
  foreach leaf [tree_leaves $root] {
    if {[load_count $leaf] >= $clock_cluster_size} {
      continue
    }
    foreach iterm [$leaf getITerms] {
      set flop [$iterm getInst]
      if {[[$iterm getMTerm] getName] ne "CLK" || ![string match $family* [[$flop getMaster] getName]]} {
        continue
      }
      if {$flop in $new_registers || ![chain_member $flop]} {
        continue
      }
      set other [$flop getBBox]
      set distance [expr {abs([$other xCenter] - [$box xCenter]) + abs([$other yCenter] - [$box yCenter])}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    error "no scan flop on the clock tree of [$reference getName] for [$inst getName]"
  }
  set previous [[$best findITerm SI] getNet]
  set enable [scan_enable_net $inst]
  [$best findITerm SI] disconnect
  connect_held [$inst findITerm SI] $previous
  connect_held [$best findITerm SI] [[$inst findITerm QN] getNet]
  connect_held [$inst findITerm SE] $enable
  connect_held [$inst findITerm CLK] [[$best findITerm CLK] getNet]
  lappend touched_nets [$previous getName] [$enable getName] [[[$best findITerm CLK] getNet] getName]
  lappend lost_nets [$previous getName]
  lappend stitched [list [$inst getName] [$best getName] [format %.1f [expr {$best_distance / double($dbu)}]]]
}
foreach entry $stitched {
  puts "eco: [lindex $entry 0] ahead of [lindex $entry 1], [lindex $entry 2] um away"
}

# every net of a new cell and every net that lost or gained a pin is routed again
foreach inst $new_cells {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] in {SIGNAL CLOCK}} {
      lappend touched_nets [[$iterm getNet] getName]
    }
  }
}
# a net that only gained pins keeps its wire and the router joins the new pins to it. a net that lost a pin
# is routed anew, since its wire still runs to where the pin was.
set touched_nets [lsort -unique $touched_nets]
foreach name [lsort -unique $lost_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
# the detailed route must follow in the same session, which knows the nets that the edits touched. read back
# from a saved database, the router took the whole neighbourhood up again and left 2,222 violations.
global_route -end_incremental
global_connect
set_thread_count $eco_route_threads
detailed_route -output_drc $report_dir/eco_route_drc.rpt -top_routing_layer [lindex [split $signal_layers -] end]

# lists for the later stages and the run record
set channel [open $layout_dir/eco_nets.txt w]
puts $channel [join $touched_nets "\n"]
close $channel
set channel [open $layout_dir/eco_cells.txt w]
puts $channel [join [lmap inst $new_cells { $inst getName }] "\n"]
close $channel
set channel [open $report_dir/eco_netlist.txt w]
puts $channel "added [llength $new_cells]"
foreach inst $new_cells {
  puts $channel "  [$inst getName] [[$inst getMaster] getName]"
}
puts $channel "removed [llength $removed]"
foreach name $removed {
  puts $channel "  $name"
}
puts $channel "stitched"
foreach entry $stitched {
  puts $channel "  [join $entry { }]"
}
puts $channel "nets routed again [llength $touched_nets]"
close $channel

write_db $layout_dir/1_eco_route.odb
