# scan_en
# this timer passes no clock edge through a clock gate whose test enable is held at 1, which would leave the gated
# registers untimed in shift mode, while sign-off times them. the flow therefore holds scan_en at 1 on the scan
# flops' own SE pins, and the gates see it free.
proc hold_scan_enable_at_flops {} {
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  if {[llength $flops] > 0} {
    set_case_analysis 1 [get_pins -of_objects $flops -filter "name == SE"]
  }
}

# early and late arrival of the rising core_clk at each register, by scene ("" in a session of one corner)
proc shift_arrivals {scenes} {
  set head "(core_clk ^) r "
  set arrivals {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    foreach scene $scenes {
      set command [list report_arrival $pin]
      if {$scene ne ""} {
        lappend command -scene $scene
      }
      with_output_to_variable text $command
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin] in scene '$scene'"
      }
      dict set arrivals [get_full_name $pin] $scene [list $early $late]
    }
  }
  if {[dict size $arrivals] == 0} {
    error "no core_clk register in shift mode"
  }
  return $arrivals
}

# register nearest the mean of the midway arrivals in one scene, ties by name, as sign-off picks its reference
proc nearest_mean {arrivals scene {skip {}}} {
  set sum 0.0
  dict for {name times} $arrivals {
    lassign [dict get $times $scene] early late
    set sum [expr {$sum + ($early + $late) / 2}]
  }
  set mean [expr {$sum / [dict size $arrivals]}]
  set ranks {}
  dict for {name times} $arrivals {
    if {$skip ne "" && [string match $skip $name]} {
      continue
    }
    lassign [dict get $times $scene] early late
    lappend ranks [list [expr {abs(($early + $late) / 2 - $mean)}] $name]
  }
  return [lindex [lsort -real -index 0 [lsort -index 1 $ranks]] 0 1]
}

# shift port hold budgets
# sign-off reads the shift constraints on its extracted layout, one corner at a time, and times an output's hold
# against the early arrival at the register nearest the mean. this timer counts a reference pin's late arrival,
# and with several scenes the constraints pick one register for all. the outputs are therefore set again from a
# register off the tx branch, whose shared path this timer would credit against the tx data. the hold requirement
# falls by the minimum output delay, which brings that register's late arrival down to sign-off's reference in
# the scene where the two lie closest, and no further. the inputs count from the register whose midway arrival
# is nearest the mean over the scenes.
proc set_shift_hold_references {{scenes {shift_slow shift_fast}}} {
  global tx_sink_pattern
  if {[lindex $scenes 0] ne ""} {
    set_mode shift
  }
  set arrivals [shift_arrivals $scenes]
  set base [nearest_mean $arrivals [lindex $scenes end] $tx_sink_pattern]
  set offset ""
  foreach scene $scenes {
    set reference [nearest_mean $arrivals $scene]
    set early [lindex [dict get $arrivals $reference $scene] 0]
    set late [lindex [dict get $arrivals $base $scene] 1]
    if {$offset eq "" || $late - $early < $offset} {
      set offset [expr {$late - $early}]
    }
    puts [format "shift hold budgets, scene '%s': outputs from %s at %.1f ps early" $scene $reference $early]
  }

  foreach scene $scenes {
    set sum 0.0
    dict for {name times} $arrivals {
      lassign [dict get $times $scene] early late
      set sum [expr {$sum + ($early + $late) / 2}]
    }
    set mean($scene) [expr {$sum / [dict size $arrivals]}]
  }
  set input_ranks {}
  dict for {name times} $arrivals {
    set gap 0.0
    foreach scene $scenes {
      lassign [dict get $times $scene] early late
      set gap [expr {max($gap, abs(($early + $late) / 2 - $mean($scene)))}]
    }
    lappend input_ranks [list $gap $name]
  }
  set input_reference [lindex [lsort -real -index 0 [lsort -index 1 $input_ranks]] 0 1]
  puts [format "shift hold budgets: inputs from %s, outputs timed from %s with %.1f ps" $input_reference $base \
    $offset]

  set_input_delay -clock core_clk -reference_pin [get_pins $input_reference] -min 0 \
    [get_ports {scan_in[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_output_delay -clock core_clk -reference_pin [get_pins $base] -min $offset [all_outputs]
  if {[lindex $scenes 0] ne ""} {
    set_mode func
  }
}
