source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/$design.placed.odb
read_modes func

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_cells.tcl]

# port buffers
# every port that switches gets a buffer of its own beside its pin. test_mode and scan_en are held by case
# analysis in both modes, and scan_en already drives its own buffer tree.
set core [$block getCoreArea]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $name in {test_mode scan_en}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double(min(max([$box xCenter], [$core xMin]), [$core xMax])) / $dbu}]
  set y [expr {double(min(max([$box yCenter], [$core yMin]), [$core yMax])) / $dbu}]
  set cell $port_buffer
  if {$name eq "core_clk"} {
    set cell $clock_root_buffer
  } elseif {[regexp {^(rx[0-7]_fclk|reg_clk)$} $name]} {
    set cell $clock_pin_buffer
  }
  set buffer_name port_buffer_[string map {[ _ ] _} $name]

  # a buffer that placement repair left alone on the port becomes its port buffer, so that the later repairs
  # know it and keep it
  set others [lmap iterm [$net getITerms] {$iterm getInst}]
  if {[llength $others] == 1 && [string match BUF* [[[lindex $others 0] getMaster] getName]]} {
    set inst [lindex $others 0]
    $inst rename $buffer_name
    $inst swapMaster [$db findMaster $cell]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set loads [inputs_on $net]
    move_loads $loads [add_buffer $cell $buffer_name $x $y $net]
  } else {
    # the port keeps a net of its own name, and the logic drives the buffer through the renamed net
    $net rename ${buffer_name}_in
    $bterm disconnect
    set outer [add_buffer $cell $buffer_name $x $y $net]
    $outer rename $name
    $bterm connect $outer
  }
}

# forwarded clocks
# each tx_fclk pin is driven from its divider through an inverter and the port buffer, the same depth as the path
# from a beat flop to its pin, so that its edges fall midway between the changes of the beat flops' data. the
# divider's other loads (its toggle feedback and the next scan flop) move behind a small buffer of their own.
set forwarded_cells {}
proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  error "[[$iterm getInst] getName] has no driver"
}
foreach lane {0 1} {
  set buffer [$block findInst port_buffer_tx${lane}_fclk]
  set inverter [driver_of [$buffer findITerm A]]
  set divider [driver_of [$inverter findITerm A]]
  $buffer swapMaster [$db findMaster $forwarded_port_buffer]
  $inverter swapMaster [$db findMaster $forwarded_inverter]
  $divider swapMaster [$db findMaster $forwarded_divider]
  set divider_net [[$inverter findITerm A] getNet]
  set others [lsearch -all -inline -not -exact [inputs_on $divider_net] [$inverter findITerm A]]
  lassign [centroid [list [$inverter findITerm A]]] x y
  move_loads $others [add_buffer $forwarded_side_buffer tx${lane}_divider_side $x $y $divider_net]
  lappend forwarded_cells $buffer $inverter $divider
}

# core_clk
# the root buffer feeds two branches: the tx lanes' own early branch, and the tree of every other register.
# the tree builder would put the srams on a macro tree of their own, so their clock pins are taken off here, as
# are the test clock inputs of the clock muxes, which are hung on the tree once it stands.
set root [$block findInst port_buffer_core_clk]
set root_net [output_net $root]
set root_x [expr {double([[$root getBBox] xCenter]) / $dbu}]
set root_y [expr {double([[$root getBBox] yCenter]) / $dbu}]
set hung {}
set tx_sinks {}
set core_sinks {}
foreach iterm [inputs_on $root_net] {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] ne "CLK"} {
    lappend hung $iterm
  } elseif {[string match $tx_sink_pattern [$inst getName]]} {
    lappend tx_sinks $iterm
  } else {
    lappend core_sinks $iterm
  }
}
foreach iterm $hung {
  $iterm disconnect
}

# tx branch
# a chain of buffers straight from the root buffer to the middle of the tx lanes' registers
lassign [centroid $tx_sinks] tx_x tx_y
set net $root_net
for {set stage 1} {$stage <= $tx_branch_stages} {incr stage} {
  set x [expr {$root_x + ($tx_x - $root_x) * $stage / $tx_branch_stages}]
  set y [expr {$root_y + ($tx_y - $root_y) * $stage / $tx_branch_stages}]
  set net [add_buffer $tx_branch_buffer clock_tx_$stage $x $y $net]
}
move_loads $tx_sinks $net
set tree_nets [list [$net getName]]

set main_net [add_buffer $clock_root_buffer clock_main $root_x $root_y $root_net]
move_loads $core_sinks $main_net
lappend tree_nets [$main_net getName]


# clock gates
# the tree builder leaves a gate's net as it stands and balances the gate by the time behind it, so each gate
# drives its registers itself, copied for them at placement and sized here.

# registers clocked from a net, through buffers and gates
proc registers_behind {net} {
  set registers {}
  set frontier [list $net]
  while {$frontier ne {}} {
    set next {}
    foreach net $frontier {
      foreach iterm [inputs_on $net] {
        set inst [$iterm getInst]
        if {[is_gate $inst] || [string match BUF* [[$inst getMaster] getName]]} {
          lappend next [output_net $inst]
        } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend registers $iterm
        }
      }
    }
    set frontier $next
  }
  return $registers
}

foreach iterm $core_sinks {
  if {[is_gate [$iterm getInst]]} {
    [$iterm getInst] swapMaster [$db findMaster $core_gate_cell]
  }
}

# srams
# each sram clock pin gets a buffer of its own beside it, which the tree builder takes for a gate and balances
# with its sram behind it against the registers
set srams {}
foreach iterm $hung {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set place [$iterm getBBox]
    set net [odb::dbNet_create $block clock_[string map {\\ {} [ _ ] _ . _} [$inst getName]]]
    $iterm connect $net
    set buffer [odb::dbInst_create $block [$db findMaster $clock_sram_buffer] [$net getName]_buffer]
    $buffer setLocation [$place xCenter] [$place yCenter]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $main_net
    [$buffer findITerm Y] connect $net
    lappend srams $iterm
  }
}


# lane clocks
# the capture flops hang on one buffer after the clock mux. the rest of the lane hangs on a trunk buffer beside
# the mux, a hub buffer amid the registers and a leaf buffer for each cluster of them, a level fewer than the tree
# builder gives. sign-off holds the capture flops within 5% of the lane clock's period of the lane's mean arrival,
# which these registers set, and a short delay ahead of the capture buffer closes the rest of the gap.
for {set lane 0} {$lane < 8} {incr lane} {
  set mux [[lindex [inputs_on [output_net [$block findInst port_buffer_rx${lane}_fclk]]] 0] getInst]
  set lane_net [output_net $mux]
  set capture {}
  set rest {}
  set gates {}
  foreach iterm [inputs_on $lane_net] {
    set name [[$iterm getInst] getName]
    set kind rest
    if {[is_gate [$iterm getInst]]} {
      set kind gates
    }
    foreach pattern $capture_sink_pattern {
      if {[string match $pattern $name]} {
        set kind capture
      }
    }
    lappend $kind $iterm
  }
  lassign [centroid $capture] x y
  set net $lane_net
  set stage 0
  foreach cell $capture_delay_cells {
    set net [add_buffer $cell clock_rx${lane}_capture_delay_$stage $x $y $net]
    incr stage
  }
  move_loads $capture [add_buffer $capture_buffer clock_rx${lane}_capture $x $y $net]
  lassign [centroid [list [$mux findITerm Y]]] x y
  set trunk_net [add_buffer $lane_trunk_buffer clock_rx${lane}_tree $x $y $lane_net]
  lassign [centroid $rest] x y
  set hub_net [add_buffer $lane_hub_buffer clock_rx${lane}_hub $x $y $trunk_net]
  # the lane's gates hang on a hub of their own amid them and take the place of leaves, so that their words
  # arrive with the rest wherever placement has drawn them
  foreach iterm $gates {
    [$iterm getInst] swapMaster [$db findMaster $lane_gate_cell]
  }
  if {$gates ne {}} {
    lassign [centroid $gates] x y
    move_loads $gates [add_buffer $lane_hub_buffer clock_rx${lane}_gates $x $y $trunk_net]
  }
  set leaf 0
  foreach cluster [split_sinks $rest $lane_cluster_size] {
    lassign [centroid $cluster] x y
    move_loads $cluster [add_buffer $lane_leaf_buffer clock_rx${lane}_leaf_$leaf $x $y $hub_net]
    incr leaf
  }
}

# reg_clk
set mux [[lindex [inputs_on [output_net [$block findInst port_buffer_reg_clk]]] 0] getInst]
lappend tree_nets [[output_net $mux] getName]

# outputs whose hold the tree builder leaves to the later stages: a level may name ports whose hold the repairs
# and the eco set, so that the tree is not delayed behind their registers to mend a hold miss that the estimate of
# the forwarded clocks' latency shows before the tree stands. this holds in this stage alone.
if {[llength $tree_hold_free_outputs] > 0} {
  set_false_path -hold -to [get_ports $tree_hold_free_outputs]
}

# the clock nets get no non-default rule, since the DEF would carry the wires of such nets without their vias
detailed_placement
clock_tree_synthesis -clk_nets $tree_nets -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size -apply_ndr none
estimate_parasitics -placement

# late arrival of the rising clock at a pin, at the slow corner
proc arrival {iterm} {
  return [get_property [sta::db_to_sta_pin $iterm] arrival_max_rise]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# every buffer that the tree builder placed behind the main buffer, with the late arrival at its output and its
# place. the trunk nets above are left out, since a new load there moves every register.
set tree {}
set frontier [list $main_net]
while {$frontier ne {}} {
  set next {}
  foreach net $frontier {
    foreach iterm [inputs_on $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "A" && [string match BUF* [[$inst getMaster] getName]]} {
        set output [$inst findITerm Y]
        set box [$inst getBBox]
        lappend tree [list [$output getNet] [arrival $output] [$box xCenter] [$box yCenter] $inst]
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}
set core_registers [registers_behind $main_net]
set core_mean [mean [lmap iterm $core_registers {arrival $iterm}]]

# tx branch length
# the tx lane flops are port registers of core_clk, which sign-off holds near the mean arrival of its registers,
# and the tree builder decides that mean. the branch gets more stages at its end while the tx flops arrive more
# than tx_branch_gap before it.
set tx_net [[[$block findInst clock_tx_$tx_branch_stages] findITerm Y] getNet]
set stage $tx_branch_stages
while {$stage < $tx_branch_stages + $tx_branch_extra_stages &&
       $core_mean - [mean [lmap iterm $tx_sinks {arrival $iterm}]] > $tx_branch_gap} {
  incr stage
  set loads [inputs_on $tx_net]
  lassign [centroid $loads] x y
  set tx_net [add_buffer $tx_branch_buffer clock_tx_$stage $x $y $tx_net]
  move_loads $loads $tx_net
  estimate_parasitics -placement
}
puts [format "tx branch of %d stages, tx flops %.1f ps before the register tree's mean" $stage \
  [expr {$core_mean - [mean [lmap iterm $tx_sinks {arrival $iterm}]]}]]

# delay of a leaf buffer of the register tree, from its input to its output
set leaf_delays {}
foreach item $tree {
  lassign $item net late x y inst
  if {[llength [lsearch -all -inline -exact [lmap iterm [inputs_on $net] {[$iterm getMTerm] getName}] CLK]] > 0} {
    lappend leaf_delays [expr {$late - [arrival [$inst findITerm A]]}]
  }
}
set leaf_delay [mean $leaf_delays]

# a pin taken off before the tree gets a buffer of its own, placed at the nearest pin of a register tree net
# within reach so that the tree carries no long new wire. the nets whose estimated arrival comes closest to the
# target are tried in turn, and the one whose arrival at the pin is nearest the target is kept.
proc hang {iterm target cell name} {
  global tree leaf_delay clock_hang_wire clock_hang_trials clock_hang_reach dbu
  set place [$iterm getBBox]
  set x [$place xCenter]
  set y [$place yCenter]
  set candidates {}
  foreach item $tree {
    lassign $item net late
    set nearest ""
    foreach other [$net getITerms] {
      set box [$other getBBox]
      set distance [expr {double(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / $dbu}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
        set at [list [expr {double([$box xCenter]) / $dbu}] [expr {double([$box yCenter]) / $dbu}]]
      }
    }
    if {$nearest <= $clock_hang_reach} {
      set guess [expr {abs($late + $leaf_delay + $clock_hang_wire * $nearest - $target)}]
      lappend candidates [list $guess $net $nearest {*}$at]
    }
  }
  set best ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 [expr {$clock_hang_trials - 1}]] {
    lassign $candidate guess net distance buffer_x buffer_y
    $iterm disconnect
    set output [add_buffer $cell $name $buffer_x $buffer_y $net]
    $iterm connect $output
    estimate_parasitics -placement
    set reached [arrival $iterm]
    $iterm disconnect
    odb::dbInst_destroy [[lindex [$output getITerms] 0] getInst]
    odb::dbNet_destroy $output
    if {$best eq "" || abs($reached - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $reached $distance $buffer_x $buffer_y]
    }
  }
  lassign $best net reached distance buffer_x buffer_y
  puts [format "%s on %s, %.1f um away, arrives at %.1f ps for %.1f" [[$iterm getInst] getName] [$net getName] \
    $distance $reached $target]
  $iterm connect [add_buffer $cell $name $buffer_x $buffer_y $net]
}

# test clock inputs of the clock muxes
# in shift mode core_clk reaches a lane's registers through its mux. the target brings the registers behind the
# mux in with the register tree on average, which the lanes far from the tree's early nets cannot reach, so
# these arrive later and shift hold is repaired after the tree.

foreach iterm $hung {
  set mux [$iterm getInst]
  if {[[$mux getMaster] isBlock]} {
    continue
  }
  set behind [mean [lmap register [registers_behind [output_net $mux]] {arrival $register}]]
  set target [expr {$core_mean - ($behind - [arrival [$mux findITerm B2]])}]
  hang $iterm $target $clock_hang_buffer clock_test_[string map {\\ {} [ _ ] _ . _} [$mux getName]]
}

detailed_placement
estimate_parasitics -placement

# capture delay
# the gated FIFO words set most of a lane's mean arrival, and where placement draws them toward the read side
# they arrive later than the lane's other registers. the capture flops must stay near that mean, so each lane's
# capture buffer gets more delay cells ahead of it while its flops arrive more than capture_gap before the mean.
for {set lane 0} {$lane < 8} {incr lane} {
  set mux [[lindex [inputs_on [output_net [$block findInst port_buffer_rx${lane}_fclk]]] 0] getInst]
  set capture_buffer [$block findInst clock_rx${lane}_capture]
  set capture [inputs_on [output_net $capture_buffer]]
  set lane_mean [mean [lmap iterm [registers_behind [output_net $mux]] {arrival $iterm}]]
  set stage [llength $capture_delay_cells]
  while {$stage < [llength $capture_delay_cells] + $capture_extra_stages &&
         $lane_mean - [mean [lmap iterm $capture {arrival $iterm}]] > $capture_gap} {
    set input [[$capture_buffer findITerm A] getNet]
    lassign [centroid [list [$capture_buffer findITerm A]]] x y
    set delayed [add_buffer [lindex $capture_delay_cells end] clock_rx${lane}_capture_delay_$stage $x $y $input]
    move_loads [list [$capture_buffer findITerm A]] $delayed
    estimate_parasitics -placement
    set lane_mean [mean [lmap iterm [registers_behind [output_net $mux]] {arrival $iterm}]]
    incr stage
  }
  puts [format "rx%d capture after %d delay cells, %.1f ps before the lane's mean" $lane $stage \
    [expr {$lane_mean - [mean [lmap iterm $capture {arrival $iterm}]]}]]
}
detailed_placement
estimate_parasitics -placement

# clock arrivals at the slow corner, late, by group of sinks
set groups [dict create]
foreach iterm $core_registers {
  dict lappend groups "core_clk tree" [arrival $iterm]
}
foreach iterm $tx_sinks {
  dict lappend groups "core_clk tx branch" [arrival $iterm]
}
foreach iterm $srams {
  dict lappend groups "core_clk srams" [arrival $iterm]
}
for {set lane 0} {$lane < 8} {incr lane} {
  set mux [[lindex [inputs_on [output_net [$block findInst port_buffer_rx${lane}_fclk]]] 0] getInst]
  foreach iterm [registers_behind [output_net $mux]] {
    set group "rx${lane}_fclk tree"
    foreach pattern $capture_sink_pattern {
      if {[string match $pattern [[$iterm getInst] getName]]} {
        set group "rx${lane}_fclk capture"
      }
    }
    dict lappend groups $group [arrival $iterm]
  }
}
set mux [[lindex [inputs_on [output_net [$block findInst port_buffer_reg_clk]]] 0] getInst]
dict set groups "reg_clk tree" [lmap iterm [registers_behind [output_net $mux]] {arrival $iterm}]
set report [open $report_dir/cts_arrivals.txt w]
puts $report "late clock arrival at the sinks at the slow corner, in ps, on placement estimates"
puts $report [format "%-22s %6s %8s %8s %8s" group sinks min mean max]
dict for {group values} $groups {
  set values [lsort -real $values]
  puts $report [format "%-22s %6d %8.1f %8.1f %8.1f" $group [llength $values] [lindex $values 0] [mean $values] \
    [lindex $values end]]
}
close $report
report_clock_latency > $report_dir/cts_latency.txt

# the forwarded clock paths stay as sized
foreach inst $forwarded_cells {
  $inst setDoNotTouch 1
}

write_db $layout_dir/6_cts.odb
