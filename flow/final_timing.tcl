source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corner_report.tcl]

# one corner and one mode in each session, as sign-off times them
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}] {
  read_liberty $lib
}
set_thread_count $::env(LAYOUT_THREADS)
read_db $layout_dir/$design.final.odb

# parasitics come before the constraints, as at sign-off, since the port budgets follow the tree
source $platform/setRC.tcl
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set ::clock_tree_built 1
if {$mode eq "func"} {
  read_sdc $::env(SDC)
  read_sdc $::env(SCAN_SDC)
} else {
  read_sdc $::env(SHIFT_SDC)
}
set_propagated_clock [all_clocks]
if {$mode ne "func"} {
  source [file join [file dirname [info script]] shift_mode.tcl]
  hold_scan_enable_at_flops
  set_shift_hold_references {""}
}

# slack
set stem $report_dir/timing_${mode}_${corner}
set report [open $stem.txt w]
puts $report "mode $mode, corner $corner, parasitics extracted from the routed layout"
puts $report [format "setup wns %.1f ps, tns %.1f ps" {*}[slack_figures max]]
puts $report [format "hold wns %.1f ps, tns %.1f ps" {*}[slack_figures min]]
close $report
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -format full_clock_expanded \
  > ${stem}_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > ${stem}_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${stem}_drv.txt
report_clock_latency > ${stem}_latency.txt
report_clock_skew > ${stem}_skew.txt
report_clock_skew -hold >> ${stem}_skew.txt
if {$mode ne "func"} {
  exit
}

proc mean {values} {
  return [expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}]
}

# latency of the active clock edge at a register or sram clock pin, late or early
# the asap7 falling-edge flops are the DFFL and SDFL cells, and every clock falls at half its period
proc latency {pin side} {
  set falling [regexp {^S?DFFL|^SDFL} [get_property [get_cells -of_objects $pin] ref_name]]
  set time [get_property $pin arrival_${side}_[expr {$falling ? "fall" : "rise"}]]
  if {$falling} {
    set time [expr {$time - [get_property [lindex [get_property $pin clocks] 0] period] / 2.0}]
  }
  return $time
}

# clock arrivals by group of sinks
set groups [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {$clocks eq ""} {
    continue
  }
  set clock [get_name [lindex $clocks 0]]
  set name [get_full_name $pin]
  set group "$clock tree"
  if {[string match $tx_sink_pattern $name]} {
    set group "$clock tx branch"
  }
  foreach pattern $capture_sink_pattern {
    if {[string match $pattern $name]} {
      set group "$clock capture"
    }
  }
  dict lappend groups $group [list [latency $pin max] [latency $pin min]]
}
set srams [get_cells -hierarchical -filter "is_memory == 1 || is_macro == 1"]
foreach pin [get_pins -of_objects $srams -filter "name == clk"] {
  dict lappend groups "core_clk srams" [list [latency $pin max] [latency $pin min]]
}

# forwarded clocks at their pins, from the capture clock of the tx data checks: early for setup, late for hold
proc network_delay {path_delay port} {
  with_output_to_variable text {report_checks -to [get_ports $port] -path_delay $path_delay -format full_clock_expanded}
  set delays [regexp -all -inline {([-0-9.]+) +[-0-9.]+ +clock network delay \(propagated\)} $text]
  if {[llength $delays] == 0} {
    error "no propagated clock network delay at $port"
  }
  return [lindex $delays end]
}
set forwarded [dict create]
foreach lane {0 1} {
  dict set forwarded tx${lane}_fclk [list [network_delay min tx${lane}_data[0]] [network_delay max tx${lane}_data[0]]]
}

set report [open ${stem}_clocks.txt w]
puts $report "clock latency at the sinks, mode $mode, corner $corner, in ps: late and early, with derates"
puts $report [format "%-22s %6s %9s %9s %9s %9s" group sinks "late min" "late max" "early min" "spread"]
set figures [dict create]
foreach group [lsort [dict keys $groups]] {
  set late [lmap item [dict get $groups $group] {lindex $item 0}]
  set early [lmap item [dict get $groups $group] {lindex $item 1}]
  set late_min [tcl::mathfunc::min {*}$late]
  set late_max [tcl::mathfunc::max {*}$late]
  dict set figures $group [list $late_min $late_max]
  puts $report [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $late] $late_min $late_max \
    [tcl::mathfunc::min {*}$early] [expr {$late_max - $late_min}]]
}
dict for {clock delays} $forwarded {
  puts $report [format "%-22s %6s %9.1f %19s %9.1f" "$clock at its pin" "" [lindex $delays 0] "" [lindex $delays 1]]
}
close $report

# inbound lanes
# for each capture flop, data arrival at D less the input delay, and clock latency at CLK; the spread of the
# difference over a lane's capture flops, late and early, and the worst setup and hold slack from its pins
set report [open ${stem}_lanes.txt w]
puts $report "inbound lanes, mode $mode, corner $corner, in ps"
puts $report [format "%-5s %6s %9s %9s %9s %9s %9s %9s" lane flops "clock" "data" "spread" "spread" "setup" "hold"]
puts $report [format "%-5s %6s %9s %9s %9s %9s %9s %9s" "" "" "late max" "late max" late early slack slack]
proc port_arrival {path} {
  return [get_property [lindex [get_property $path points] 0] arrival]
}
set lane_spread [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
  set late_gaps {}
  set early_gaps {}
  set clock_max 0.0
  set data_max 0.0
  set setup ""
  set hold ""
  set count 0
  foreach pattern $capture_sink_pattern {
    foreach pin [get_pins -hierarchical "g_lane\\\[$lane\\\]$pattern/D"] {
      set clock_pin [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK]
      set max_path [lindex [find_timing_paths -to $pin -path_delay max] 0]
      set min_path [lindex [find_timing_paths -to $pin -path_delay min] 0]
      set data_late [expr {[get_property $max_path arrival] - [port_arrival $max_path]}]
      set data_early [expr {[get_property $min_path arrival] - [port_arrival $min_path]}]
      set clock_late [latency $clock_pin max]
      set clock_early [latency $clock_pin min]
      lappend late_gaps [expr {$data_late - $clock_late}]
      lappend early_gaps [expr {$data_early - $clock_early}]
      set clock_max [expr {max($clock_max, $clock_late)}]
      set data_max [expr {max($data_max, $data_late)}]
      set setup [expr {$setup eq "" ? [get_property $max_path slack] : min($setup, [get_property $max_path slack])}]
      set hold [expr {$hold eq "" ? [get_property $min_path slack] : min($hold, [get_property $min_path slack])}]
      incr count
    }
  }
  if {$count == 0} {
    error "no capture flops in lane $lane"
  }
  set late_spread [expr {[tcl::mathfunc::max {*}$late_gaps] - [tcl::mathfunc::min {*}$late_gaps]}]
  set early_spread [expr {[tcl::mathfunc::max {*}$early_gaps] - [tcl::mathfunc::min {*}$early_gaps]}]
  dict set lane_spread $lane [list [expr {max($late_spread, $early_spread)}] $setup $hold]
  puts $report [format "rx%-3d %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $lane $count $clock_max $data_max \
    $late_spread $early_spread $setup $hold]
}
close $report

# the specification's figures
set checks {}
proc check {name value limit {sense max}} {
  upvar checks checks
  set pass [expr {$sense eq "max" ? $value <= $limit : $value >= $limit}]
  lappend checks [format "%-4s %-40s %8.1f %s %6.1f" [expr {$pass ? "PASS" : "FAIL"}] $name $value \
    [expr {$sense eq "max" ? "<=" : ">="}] $limit]
}
if {$corner eq "slow"} {
  set core_late {}
  foreach group {"core_clk tree" "core_clk tx branch" "core_clk srams"} {
    lappend core_late {*}[dict get $figures $group]
  }
  check "core_clk tx branch latency" [lindex [dict get $figures "core_clk tx branch"] 1] $tx_branch_limit
  check "core_clk latency" [tcl::mathfunc::max {*}$core_late] $core_sink_limit
  check "core_clk skew" [expr {[tcl::mathfunc::max {*}$core_late] - [tcl::mathfunc::min {*}$core_late]}] \
    $core_skew_limit
  dict for {clock delays} $forwarded {
    check "$clock at its pin" [lindex $delays 0] $tx_pin_limit
  }
  for {set lane 0} {$lane < 8} {incr lane} {
    check "rx${lane}_fclk capture latency" [lindex [dict get $figures "rx${lane}_fclk capture"] 1] $capture_limit
    check "rx${lane}_fclk latency" [lindex [dict get $figures "rx${lane}_fclk tree"] 1] $lane_sink_limit
  }
}
dict for {lane values} $lane_spread {
  lassign $values spread setup hold
  check "rx$lane data minus clock spread" $spread $lane_spread_limit
  check "rx$lane capture setup slack" $setup 0.0 min
  check "rx$lane capture hold slack" $hold 0.0 min
}
set report [open ${stem}_targets.txt w]
puts $report [join $checks "\n"]
close $report
