set db [ord::get_db]
set block [ord::get_db_block]

set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDF[HL]} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set count [llength $flops]
if {$count == 0} {
  error "no scan flops"
}
if {$count > $scan_chains * $scan_chain_limit} {
  error "$count scan flops do not fit $scan_chains chains of $scan_chain_limit"
}

# clocks of every flop in functional mode
set clocks_of [dict create]
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend clocks_of [[sta::sta_to_db_inst $cell] getName] [get_name $clock]
  }
}

# flops and ports within a few gates before a pin
proc sources_of {iterm} {
  set found {}
  set frontier [list [$iterm getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 4 && $frontier ne {}} {incr depth} {
    set next {}
    foreach net $frontier {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
          continue
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} {
          lappend found [list cell [$inst getName]]
          continue
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set frontier $next
  }
  return [lsort -unique $found]
}

# a flop whose data comes from another clock or from an untimed port takes part in a crossing, and no chain
# may end on it. core_clk can also reach lane flops through the clock muxes, so a source counts as another
# clock only when none of its clocks is the flop's own.
set crossing_flops [dict create]
foreach flop $flops {
  set name [$flop getName]
  set own [expr {[dict exists $clocks_of $name] ? [dict get $clocks_of $name] : {}}]
  set crossing 0
  foreach source [sources_of [$flop findITerm D]] {
    lassign $source kind source_name
    if {$kind eq "port"} {
      set launches {}
      foreach path [find_timing_paths -from [get_ports $source_name] -to [get_pins $name/D] -path_delay max] {
        set clock [get_property $path startpoint_clock]
        if {$clock ne ""} {
          lappend launches [get_name $clock]
        }
      }
    } else {
      set launches [expr {[dict exists $clocks_of $source_name] ? [dict get $clocks_of $source_name] : {}}]
    }
    set shared 0
    foreach clock $launches {
      if {$clock in $own} {
        set shared 1
      }
    }
    if {!$shared} {
      set crossing 1
    }
  }
  if {$crossing || ($scan_sync_pattern ne "" && [string match $scan_sync_pattern $name])} {
    dict set crossing_flops $name 1
  }
}
set report [open $report_dir/scan_crossings.txt w]
foreach name [lsort [dict keys $crossing_flops]] {
  puts $report $name
}
close $report

# shift clock edge of every flop, with every flop on the core clock
set_case_analysis 1 [get_ports test_mode]
set falling [dict create]
foreach cell [all_registers -fall_clock [all_clocks] -cells] {
  dict set falling [[sta::sta_to_db_inst $cell] getName] 1
}
set rising [dict create]
foreach cell [all_registers -rise_clock [all_clocks] -cells] {
  dict set rising [[sta::sta_to_db_inst $cell] getName] 1
}
set_case_analysis 0 [get_ports test_mode]

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chains in columns of equal count, west to east
set ordered {}
foreach flop $flops {
  lappend ordered [concat [center $flop] [list $flop]]
}
set ordered [lsort -integer -index 0 $ordered]

# within a chain, bands from north to south, each band the other way round
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band_height [expr {2 * $row_height}]
set top [[$block getCoreArea] yMax]
proc serpentine {items} {
  global band_height top
  set keyed {}
  foreach item $items {
    lassign $item x y
    set band [expr {($top - $y) / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [lindex $item 2]]
  }
  set result {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend result [lindex $item 2]
  }
  return $result
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set positive {}
  set negative {}
  foreach item [lrange $ordered $first $last] {
    set name [[lindex $item 2] getName]
    if {[dict exists $falling $name] && ![dict exists $rising $name]} {
      lappend negative $item
    } elseif {[dict exists $rising $name] && ![dict exists $falling $name]} {
      lappend positive $item
    } else {
      error "$name has no single shift clock edge"
    }
  }

  # a falling-edge flop would sample a rising-edge one half a cycle after that one has shifted, so the
  # rising-edge flops go first and a latch that is open while the clock is low holds the last of them
  # for the first falling-edge flop
  set positive [serpentine $positive]
  set negative [serpentine $negative]

  # the chain ends on the flop nearest its scan output that takes part in no crossing
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set end ""
  set nearest ""
  foreach flop [concat $positive $negative] {
    if {[dict exists $crossing_flops [$flop getName]]} {
      continue
    }
    lassign [center $flop] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
      set end $flop
    }
  }
  if {$end eq ""} {
    error "chain $chain has no flop to end on"
  }
  set positive [lsearch -all -inline -not -exact $positive $end]
  set negative [lsearch -all -inline -not -exact $negative $end]
  set tail [concat $negative [list $end]]
  set members $positive
  if {$positive ne {} && [dict exists $falling [[lindex $tail 0] getName]]} {
    lappend members lockup
  }
  set members [concat $members $tail]
  lappend chains $members
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# the ties and buffers that held a scan output low
proc remove_driver {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![regexp {^(TIE|BUF|HB)} [[$inst getMaster] getName]]} {
      error "[$net getName] is driven by [$inst getName]"
    }
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs [$pin getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      set loads 0
      foreach pin [$input getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0 && [llength [$input getBTerms]] == 0} {
        remove_driver $input
        odb::dbNet_destroy $input
      }
    }
  }
}

set buffer_master [$db findMaster $scan_buffer]
set latch_master [$db findMaster $scan_lockup_latch]
set chain 0
set report [open $report_dir/scan_chains.txt w]
puts $report "[dict size $crossing_flops] flops take part in a crossing and end no chain"
foreach members $chains {
  set net [port_net "scan_in\[$chain\]"]
  set previous ""
  set index 0
  foreach flop $members {
    if {$flop eq "lockup"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      [$latch findITerm D] connect $net
      set net [output_net $latch Q]
      lassign [center [lindex $members [expr {$index + 1}]]] x y
      $latch setLocation $x $y
      $latch setPlacementStatus PLACED
    } else {
      [$flop findITerm SI] connect $net
      set net [output_net $flop QN]
      set previous $flop
    }
    incr index
  }
  set members [lsearch -all -inline -not -exact $members lockup]
  set out [port_net "scan_out\[$chain\]"]
  if {[llength [$out getBTerms]] != 1} {
    error "scan_out\[$chain\] shares its net"
  }
  remove_driver $out
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out
  lassign [center [lindex $members end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set falling_count 0
  foreach flop $members {
    if {[dict exists $falling [$flop getName]]} {
      incr falling_count
    }
  }
  puts $report [format "chain %2d  %4d flops  %3d falling  first %s  last %s" $chain \
    [llength $members] $falling_count \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr chain
}

# scan enable through a buffer tree, clustered by location
proc split_loads {loads clusters} {
  if {$clusters == 1} {
    return [list $loads]
  }
  set xs [lmap load $loads {lindex $load 0}]
  set ys [lmap load $loads {lindex $load 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $loads]
  set lower [expr {$clusters / 2}]
  set cut [expr {round(double([llength $sorted]) * $lower / $clusters)}]
  return [concat [split_loads [lrange $sorted 0 [expr {$cut - 1}]] $lower] \
    [split_loads [lrange $sorted $cut end] [expr {$clusters - $lower}]]]
}

set loads {}
foreach members $chains {
  foreach flop [lsearch -all -inline -not -exact $members lockup] {
    lappend loads [concat [center $flop] [list [$flop findITerm SE]]]
  }
}
set level 0
while {[llength $loads] > $scan_en_fanout} {
  set next {}
  set index 0
  set clusters [expr {([llength $loads] + $scan_en_fanout - 1) / $scan_en_fanout}]
  foreach cluster [split_loads $loads $clusters] {
    set name "scan_en_buffer_${level}_$index"
    set buffer [odb::dbInst_create $block $buffer_master $name]
    set net [odb::dbNet_create $block "scan_en_${level}_$index"]
    [$buffer findITerm Y] connect $net
    set sum_x 0
    set sum_y 0
    foreach load $cluster {
      [lindex $load 2] connect $net
      incr sum_x [lindex $load 0]
      incr sum_y [lindex $load 1]
    }
    set x [expr {$sum_x / [llength $cluster]}]
    set y [expr {$sum_y / [llength $cluster]}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend next [list $x $y [$buffer findITerm A]]
    incr index
  }
  puts $report "scan_en level $level: $index buffers"
  set loads $next
  incr level
}
set net [port_net scan_en]
foreach load $loads {
  [lindex $load 2] connect $net
}
global_connect
close $report

# scan_en is held by case analysis in both modes, so the timing repairs would rebuild the tree into inverter pairs
# of any fanout. it is built for its fanout limit and kept as it is.
set_dont_touch [get_cells scan_en_buffer_*]
set_dont_touch [get_nets {scan_en scan_en_*}]
