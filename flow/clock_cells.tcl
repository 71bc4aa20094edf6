# a new buffer at x y in um, from input_net to a new net. the net's name differs from the buffer's, since
# sign-off's parasitics lose nets whose names an instance shares.
proc add_buffer {master name x y input_net} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_output]
  [$inst findITerm Y] connect $output
  return $output
}

proc move_loads {iterms net} {
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
}

proc centroid {iterms} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x 0.0
  set y 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set x [expr {$x + [$box xCenter]}]
    set y [expr {$y + [$box yCenter]}]
  }
  set count [llength $iterms]
  return [list [expr {$x / $count / $dbu}] [expr {$y / $count / $dbu}]]
}

proc inputs_on {net} {
  set inputs {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "[$inst getName] has no output"
}

# halves of a group of sinks, split across the longer side of their box until each holds at most size sinks
proc split_sinks {iterms size} {
  if {[llength $iterms] <= $size} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set order [lsort -integer -indices [expr {$width >= $height ? $xs : $ys}]]
  set half [expr {[llength $iterms] / 2}]
  set first [lmap index [lrange $order 0 [expr {$half - 1}]] {lindex $iterms $index}]
  set second [lmap index [lrange $order $half end] {lindex $iterms $index}]
  return [concat [split_sinks $first $size] [split_sinks $second $size]]
}

proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

# a gate whose registers spread over a row of the array would need a tree of its own, which the whole register
# tree then waits for. such a gate is copied, each copy placed amid a cluster of its registers no wider than
# gate_cluster_span um (half perimeter), and the copies share the enable and the test enable.
proc span {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    lappend xs [$box xCenter]
    lappend ys [$box yCenter]
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - \
    [tcl::mathfunc::min {*}$ys]) / $dbu}]
}

proc split_gate {gate size} {
  global gate_cluster_span
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set net [output_net $gate]
  set loads [inputs_on $net]
  set clusters {}
  set pending [split_sinks $loads $size]
  while {$pending ne {}} {
    set cluster [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {[llength $cluster] > 1 && [span $cluster] > $gate_cluster_span} {
      lappend pending {*}[split_sinks $cluster [expr {([llength $cluster] + 1) / 2}]]
    } else {
      lappend clusters $cluster
    }
  }
  set copies [list $gate]
  set index 0
  foreach cluster $clusters {
    lassign [centroid $cluster] x y
    if {$index == 0} {
      set inst $gate
    } else {
      set inst [odb::dbInst_create $block [$gate getMaster] [$gate getName]_copy_$index]
      # the scan_en tree is dont_touch, so its net is freed while the copy joins it
      foreach pin {CLK ENA SE} {
        set input [[$gate findITerm $pin] getNet]
        set held [$input isDoNotTouch]
        $input setDoNotTouch 0
        [$inst findITerm $pin] connect $input
        $input setDoNotTouch $held
      }
      set output [odb::dbNet_create $block [$net getName]_copy_$index]
      [$inst findITerm GCLK] connect $output
      move_loads $cluster $output
      lappend copies $inst
    }
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    incr index
  }
  return $copies
}
