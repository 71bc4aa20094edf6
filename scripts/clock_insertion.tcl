source scripts/timing_setup.tcl

if {$clocks ne "propagated"} {
  error "insertion delay needs propagated clocks"
}

source scripts/link_budgets.tcl

set judged [expr {$corner eq "SS"}]

set lines {}
set failures {}

proc judge {name value limit} {
  global judged failures
  if {!$judged} {
    return "reported"
  }
  if {$value > $limit} {
    lappend failures [format "%s: %.1f ps, over %.0f ps" $name $value $limit]
    return FAIL
  }
  return pass
}

# late and early arrival at each register clock pin of a clock, from the clock's edge at its source
# all_registers does not apply case analysis, so it also names the lane flops behind the clock muxes for core_clk,
# and only pins that the clock reaches are kept
proc sink_latencies {clock} {
  set period [get_property $clock period]
  set name [get_name $clock]
  set latencies [dict create]
  foreach {edge offset} [list rise 0.0 fall [expr {$period / 2.0}]] {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      if {$name ni [lmap reaching [get_property $pin clocks] {get_name $reaching}]} {
        continue
      }
      set late [expr {[get_property $pin arrival_max_$edge] - $offset}]
      set early [expr {[get_property $pin arrival_min_$edge] - $offset}]
      dict set latencies [get_full_name $pin] [list $late $early]
    }
  }
  return $latencies
}

proc largest {latencies} {
  return [tcl::mathfunc::max {*}[lmap value [dict values $latencies] {lindex $value 0}]]
}

proc smallest {latencies} {
  return [tcl::mathfunc::min {*}[lmap value [dict values $latencies] {lindex $value 0}]]
}

# rx lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
  set clock [get_clocks rx${lane}_fclk]
  set latencies [sink_latencies $clock]
  if {[dict size $latencies] == 0} {
    lappend failures "rx${lane}_fclk: no sinks"
    continue
  }

  set capture [dict create]
  set inputs [get_ports [list rx${lane}_data[*] rx${lane}_frame]]
  set paths [find_timing_paths -from $inputs -path_delay max -group_path_count 200 -endpoint_path_count 1 \
    -unique_paths_to_endpoint]
  foreach path $paths {
    set cell [get_cells -of_objects [get_property $path endpoint]]
    foreach pin [get_pins -of_objects $cell -filter "is_clock"] {
      set name [get_full_name $pin]
      if {[dict exists $latencies $name]} {
        dict set capture $name [dict get $latencies $name]
      }
    }
  }
  if {[dict size $capture] == 0} {
    lappend failures "rx${lane}_fclk: no capture flops"
    continue
  }

  set all_late [largest $latencies]
  set capture_late [largest $capture]
  lappend lines [format "%-9s  %5d  %8.1f  %8.1f  %8.1f  %-8s  capture flops %d, latest %.1f ps: %s" \
    rx${lane}_fclk [dict size $latencies] $all_late [smallest $latencies] [expr {$all_late - [smallest $latencies]}] \
    [judge "rx${lane}_fclk sinks" $all_late $lane_limit] [dict size $capture] $capture_late \
    [judge "rx${lane}_fclk capture flops" $capture_late $capture_limit]]
}

# core_clk, with the tx beat flops and dividers shown apart
set latencies [sink_latencies [get_clocks core_clk]]
if {[dict size $latencies] == 0} {
  lappend failures "core_clk: no sinks"
} else {
  set tx_branch [dict filter $latencies key {u_tx_lane_*}]
  set late [largest $latencies]
  set skew [expr {$late - [smallest $latencies]}]
  lappend lines [format "%-9s  %5d  %8.1f  %8.1f  %8.1f  %-8s  skew: %s; tx flops %d, %.1f to %.1f ps" \
    core_clk [dict size $latencies] $late [smallest $latencies] $skew [judge "core_clk sinks" $late $core_limit] \
    [judge "core_clk skew" $skew $core_skew_limit] [dict size $tx_branch] \
    [expr {[dict size $tx_branch] ? [smallest $tx_branch] : 0}] [expr {[dict size $tx_branch] ? [largest $tx_branch] : 0}]]
  if {[dict size $tx_branch] == 0} {
    lappend failures "core_clk: no tx lane flops"
  }
}

# forwarded clocks at their pins, from the core_clk edge that makes each tx_fclk edge
foreach lane {0 1} {
  set clock [get_clocks tx${lane}_fclk]
  lassign [$clock waveform] rise_edge fall_edge
  set pin [sta::find_pin tx${lane}_fclk]
  set rise [expr {[get_property $pin arrival_max_rise] - [ps $rise_edge]}]
  set fall [expr {[get_property $pin arrival_max_fall] - [ps $fall_edge]}]
  set late [expr {max($rise, $fall)}]
  lappend lines [format "%-9s  %5s  %8.1f  %8s  %8s  %-8s  at the pin, rising %.1f ps, falling %.1f ps" \
    tx${lane}_fclk pin $late - - [judge "tx${lane}_fclk at the pin" $late $forwarded_limit] $rise $fall]
}

set report [open $report_file w]
puts $report "Clock insertion delay: $source_note"
puts $report [format "limits at SS: rx_fclk %.0f ps (capture flops %.0f ps), core_clk %.0f ps with %.0f ps skew, tx_fclk %.0f ps at the pins" \
  $lane_limit $capture_limit $core_limit $core_skew_limit $forwarded_limit]
puts $report "latest and earliest are the late arrivals at the sinks' clock pins\n"
puts $report "clock      sinks  latest_ps  earliest  spread    result"
foreach line $lines {
  puts $report $line
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL  $failure"
}
if {[llength $lines] != 11} {
  puts $report "FAIL  [llength $lines] of 11 clocks reported"
  lappend failures "missing clocks"
}
if {$failures eq {}} {
  puts $report [expr {$judged ? "PASS  every clock within its insertion delay" : "PASS  reported at $corner, not judged"}]
}
close $report

puts [read [open $report_file]]
exit [expr {$failures eq {} ? 0 : 1}]
