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

# clock branch of every flop, from the netlist since the trees are not built yet. core_clk feeds the tx lanes'
# own branch and the register tree, and each clock mux feeds a tree and, in a lane, the capture flops on a
# buffer of their own.
proc clock_root {flop} {
  set net [[$flop findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      break
    }
    # a clock gate belongs to the branch that clocks it
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
      continue
    }
    if {![regexp {^(BUF|HB)} $master]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
  error "[$flop getName] has no clock source"
}

proc matches {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

set members_of [dict create]
foreach flop $flops {
  set name [$flop getName]
  set root [clock_root $flop]
  if {$root eq "core_clk"} {
    set branch [expr {[matches $name $tx_sink_pattern] ? "tx" : "core"}]
  } elseif {[$block findInst $root] ne "NULL"} {
    set branch [list [expr {[matches $name $capture_sink_pattern] ? "capture" : "tree"}] $root]
  } else {
    error "$name is clocked from the port $root"
  }
  dict lappend members_of $branch $flop
}

# shift mode order of the branches, earliest first. the tx branch leaves the root ahead of the register tree,
# every register behind a clock mux sees core_clk later than the register tree, and a lane's capture flops hang
# on the mux output ahead of its tree. a hop needs no lockup latch where it goes to an earlier branch.
proc rank {branch} {
  return [dict get {tx 0 core 1 capture 2 tree 3} [lindex $branch 0]]
}

# location order along a Hilbert curve, which keeps a run of hops inside one small area and so mostly on one
# leaf of the clock tree, whose clusters are drawn by location. a tall group is cut into squares from north to
# south, and the curve in each runs from its north-west corner to its south-west one.
proc hilbert {size x y} {
  set distance 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr distance [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $distance
}

proc location_order {flops} {
  if {[llength $flops] < 2} {
    return $flops
  }
  set places [lmap flop $flops {center $flop}]
  set xs [lmap place $places {lindex $place 0}]
  set ys [lmap place $places {lindex $place 1}]
  set west [tcl::mathfunc::min {*}$xs]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - $west)}]
  set north [tcl::mathfunc::max {*}$ys]
  set height [expr {max(1, $north - [tcl::mathfunc::min {*}$ys])}]
  set squares [expr {max(1, round(double($height) / $width))}]
  set size 1024
  set keyed {}
  foreach flop $flops place $places {
    lassign $place x y
    set down [expr {double($north - $y) * $squares / $height}]
    set square [expr {min($squares - 1, int($down))}]
    set along [expr {min($size - 1, int(($down - $square) * $size))}]
    set across [expr {min($size - 1, int(double($x - $west) * $size / $width))}]
    lappend keyed [list $square [hilbert $size $along $across] $flop]
  }
  return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $item 2}]
}

# a segment is the flops of one branch in a chain, its falling-edge flops first so that a lockup latch in front
# of the segment also serves the change of edge
proc segment {flops} {
  global falling rising
  set negative {}
  set positive {}
  foreach flop $flops {
    set name [$flop getName]
    if {[dict exists $falling $name] && ![dict exists $rising $name]} {
      lappend negative $flop
    } elseif {[dict exists $rising $name] && ![dict exists $falling $name]} {
      lappend positive $flop
    } else {
      error "$name has no single shift clock edge"
    }
  }
  return [concat [location_order $negative] [location_order $positive]]
}

# every branch but the register tree forms a unit that one chain takes whole, beside a column of the register
# tree. a lane, its tree and then its capture flops, stands between the two halves of its column, and the
# register port's tree starts its chain, so that each goes on to the earlier register tree. the tx branch is
# the earliest, so it ends its chain.
set units {}
dict for {branch members} $members_of {
  if {$branch eq "core" || [lindex $branch 0] eq "capture"} {
    continue
  }
  set branches [list $branch]
  set capture [list capture [lindex $branch 1]]
  if {[lindex $branch 0] eq "tree" && [dict exists $members_of $capture]} {
    lappend branches $capture
    set members [concat $members [dict get $members_of $capture]]
  }
  set sum 0
  foreach flop $members {
    incr sum [lindex [center $flop] 0]
  }
  set place [expr {[lindex $branches end] eq "tx" ? "last" : ([llength $branches] == 1 ? "first" : "inside")}]
  lappend units [list [expr {$sum / [llength $members]}] [llength $members] $place $branches]
}
dict for {branch members} $members_of {
  if {[lindex $branch 0] eq "capture" && ![dict exists $members_of [list tree [lindex $branch 1]]]} {
    error "the capture flops of [lindex $branch 1] have no tree flops"
  }
}
if {[llength $units] > $scan_chains} {
  error "[llength $units] clock branches do not fit $scan_chains chains"
}

# chains of equal length in columns from west to east. each unit goes to the free column nearest its mean x,
# and the register tree fills the rest of each chain.
set ordered [lsort -integer -index 0 [lmap flop $flops {list [lindex [center $flop] 0] $flop}]]
set column_x {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  lappend column_x [expr {([lindex $ordered $first 0] + [lindex $ordered $last 0]) / 2}]
}
set unit_of [dict create]
foreach unit [lsort -integer -index 0 $units] {
  set x [lindex $unit 0]
  set best ""
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[dict exists $unit_of $chain]} {
      continue
    }
    set distance [expr {abs([lindex $column_x $chain] - $x)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $chain
      set best_distance $distance
    }
  }
  dict set unit_of $best $unit
}

set core [lsort -integer -index 0 [lmap flop [dict get $members_of core] {list [lindex [center $flop] 0] $flop}]]
set taken 0
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {($chain + 1) * $count / $scan_chains - $chain * $count / $scan_chains}]
  set segments {}
  set place first
  if {[dict exists $unit_of $chain]} {
    lassign [dict get $unit_of $chain] x size place branches
    incr length -$size
    foreach branch $branches {
      lappend segments [list $branch [segment [dict get $members_of $branch]]]
    }
  }
  if {$length < 0} {
    error "chain $chain is too short for its [lindex $branches 0] flops"
  }
  set column [lmap item [lrange $core $taken [expr {$taken + $length - 1}]] {lindex $item 1}]
  incr taken $length
  if {$place eq "first"} {
    lappend segments [list core [segment $column]]
  } elseif {$place eq "last"} {
    set segments [linsert $segments 0 [list core [segment $column]]]
  } else {
    # down the west half of the column to the lane, and back up the east half to the scan output
    set half [expr {[llength $column] / 2}]
    set down [list core [segment [lrange $column 0 [expr {$half - 1}]]]]
    set up [list core [lreverse [segment [lrange $column $half end]]]]
    set segments [concat [list $down] $segments [list $up]]
  }
  lappend chains $segments
}
if {$taken != [llength $core]} {
  error "[expr {[llength $core] - $taken}] flops of the register tree are left over"
}

# the chain ends on the flop of its last segment nearest its scan output that takes part in no crossing and
# has the clock edge of the segment's last flop
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set segments [lindex $chains $chain]
  lassign [lindex $segments end] branch members
  set pin [[$block findBTerm "scan_out\[$chain\]"] getBBox]
  set edge [dict exists $falling [[lindex $members end] getName]]
  set end ""
  foreach flop $members {
    if {[dict exists $crossing_flops [$flop getName]] || [dict exists $falling [$flop getName]] != $edge} {
      continue
    }
    lassign [center $flop] x y
    set distance [expr {abs($x - [$pin xCenter]) + abs($y - [$pin yCenter])}]
    if {$end eq "" || $distance < $nearest} {
      set nearest $distance
      set end $flop
    }
  }
  if {$end eq ""} {
    error "chain $chain has no flop to end on"
  }
  set members [concat [lsearch -all -inline -not -exact $members $end] [list $end]]
  lset chains $chain end [list $branch $members]
}

proc branch_name {branch} {
  switch -- [lindex $branch 0] {
    core {
      return "register tree"
    }
    tx {
      return "tx branch"
    }
    default {
      return "[regsub {\.u_mux$} [lindex $branch 1] {}] [lindex $branch 0]"
    }
  }
}

# a lockup latch, open while its clock is low and clocked with the flop before it, stands between two segments
# unless the second branch sees the clock earlier. it holds the bit for half a period, which covers the later
# clock, and it lets a falling-edge flop follow a rising-edge one. the tree builder puts the latch on the tree
# of the flop before it, so that flop is never a capture or tx flop.
set routes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set members {}
  set route {}
  set previous ""
  foreach item [lindex $chains $chain] {
    lassign $item branch segment
    if {$segment eq {}} {
      continue
    }
    if {$previous ne ""} {
      set last [[lindex $members end] getName]
      set first [[lindex $segment 0] getName]
      if {[rank $branch] >= [rank $previous] || ([dict exists $rising $last] && [dict exists $falling $first])} {
        if {$previous ne "core" && [lindex $previous 0] ne "tree"} {
          error "chain $chain needs a lockup latch after the [branch_name $previous]"
        }

        # a synchronizer's first stage may feed no latch, so the nearest flop of the segment that takes part in
        # no crossing, on the same edge, moves in front of the latch
        set tail [lindex $members end]
        if {[dict exists $crossing_flops [$tail getName]]} {
          set edge [dict exists $falling [$tail getName]]
          set moved ""
          for {set index [expr {[llength $members] - 2}]} {$index >= [llength $members] - $previous_length} {incr index -1} {
            set candidate [lindex $members $index]
            if {![dict exists $crossing_flops [$candidate getName]] && [dict exists $falling [$candidate getName]] == $edge} {
              set moved $candidate
              break
            }
          }
          if {$moved eq ""} {
            error "chain $chain has no flop to stand before its lockup latch after the [branch_name $previous]"
          }
          set members [concat [lreplace $members $index $index] [list $moved]]
        }
        lappend members lockup
        lappend route latch
      }
    }
    set members [concat $members $segment]
    lappend route [format "%s %d" [branch_name $branch] [llength $segment]]
    set previous $branch
    set previous_length [llength $segment]
  }
  lset chains $chain $members
  lappend routes [join $route ", "]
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
  set latches 0
  foreach flop $members {
    if {$flop eq "lockup"} {
      set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$latches"]
      incr latches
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
  puts $report [format "chain %2d  %4d flops  %3d falling  %d latches  first %s  last %s" $chain \
    [llength $members] $falling_count $latches \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  puts $report "          [lindex $routes $chain]"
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
# the clock gates' test enables join the tree, so that repair leaves the port net alone
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set enable [$inst findITerm SE]
    $enable disconnect
    lappend loads [concat [center $inst] [list $enable]]
  }
}
# the port net keeps its own inputs beside the tree's top level. where they would take the top past the fanout
# limit, they join the tree's loads instead, since a level more would leave one buffer driving the whole core on
# a net that the repairs may not touch
set tree_inputs [dict create]
foreach load $loads {
  dict set tree_inputs [lindex $load 2] 1
}
set port_inputs {}
foreach iterm [[port_net scan_en] getITerms] {
  if {[$iterm isInputSignal] && ![dict exists $tree_inputs $iterm]} {
    lappend port_inputs $iterm
  }
}
set top [llength $loads]
while {$top > $scan_en_fanout} {
  set top [expr {($top + $scan_en_fanout - 1) / $scan_en_fanout}]
}
if {$top + [llength $port_inputs] > $scan_en_fanout} {
  foreach iterm $port_inputs {
    $iterm disconnect
    lappend loads [concat [center [$iterm getInst]] [list $iterm]]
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
