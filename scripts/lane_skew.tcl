source scripts/timing_setup.tcl
source scripts/link_budgets.tcl

# bit 0 of a record is the spare bit, which nothing reads, so it has no capture flops
set unread_bits {0}

set lines {}
set flop_lines {}
set failures {}
lappend flop_lines [join {lane port flop edge data_late_ps clock_late_ps difference_late_ps data_early_ps clock_early_ps difference_early_ps setup_slack_ps hold_slack_ps} "\t"]

foreach lane {0 1 2 3 4 5 6 7} {
  set flops [dict create]
  set unread_ports [lmap bit $unread_bits {format "rx%d_data\[%d\]" $lane $bit}]

  # worst setup and hold path from each pin of the lane to each flop that it reaches
  set ports [list rx${lane}_frame]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "rx${lane}_data\[$bit\]"
  }
  foreach port_name $ports {
    set reached {}
    foreach check {max min} {
      set paths [find_timing_paths -from [get_ports $port_name] -path_delay $check \
        -group_path_count 100 -endpoint_path_count 1 -unique_paths_to_endpoint]
      foreach path $paths {
        set endpoint [get_property $path endpoint]
        set flop [get_name [get_cells -of_objects $endpoint]]
        set points [get_property $path points]
        set data [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
        set transition [[$path target_clk_edge] transition]
        if {[$path target_clk] eq "NULL" || [get_name [$path target_clk]] ne "rx${lane}_fclk"} {
          lappend failures "lane $lane: $port_name reaches $flop, which is not clocked by rx${lane}_fclk"
          continue
        }
        dict set flops $flop port $port_name
        dict set flops $flop edge [expr {$transition eq "^" ? "rise" : "fall"}]
        dict set flops $flop data_$check $data
        # the timer takes the early capture clock for setup and the late one for hold
        dict set flops $flop clock_[expr {$check eq "max" ? "min" : "max"}] [ps [$path target_clk_delay]]
        dict set flops $flop slack_$check [get_property $path slack]
        lappend reached $flop
      }
    }
    set reached [lsort -unique $reached]
    if {[llength $reached] == 0 && $port_name in $unread_ports} {
      continue
    }
    set edges [lsort [lmap flop $reached {dict get $flops $flop edge}]]
    if {$edges ne {fall rise}} {
      lappend failures "lane $lane: $port_name reaches [llength $reached] flops ($edges), not one rising and one falling"
    }
  }

  if {[dict size $flops] == 0} {
    lappend failures "lane $lane: no capture flops found"
    lappend lines [format "%4d  %s" $lane "no capture flops"]
    continue
  }

  # clock arrival at each capture flop counts from the edge of the lane clock at its pin
  set rising 0
  set falling 0
  set late {}
  set early {}
  set clock_late_max 0.0
  set setup_slack 1e9
  set hold_slack 1e9
  foreach flop [dict keys $flops] {
    if {[dict get $flops $flop edge] eq "rise"} {
      incr rising
    } else {
      incr falling
    }
    set complete 1
    foreach key {data_max data_min slack_max slack_min clock_max clock_min} {
      if {![dict exists $flops $flop $key]} {
        lappend failures "lane $lane: $flop has no $key"
        set complete 0
      }
    }
    if {!$complete} {
      continue
    }
    set clock_max [dict get $flops $flop clock_max]
    set clock_min [dict get $flops $flop clock_min]
    set data_max [dict get $flops $flop data_max]
    set data_min [dict get $flops $flop data_min]
    lappend late [expr {$data_max - $clock_max}]
    lappend early [expr {$data_min - $clock_min}]
    set clock_late_max [expr {max($clock_late_max, $clock_max)}]
    set setup_slack [expr {min($setup_slack, [dict get $flops $flop slack_max])}]
    set hold_slack [expr {min($hold_slack, [dict get $flops $flop slack_min])}]
    lappend flop_lines [join [list $lane [dict get $flops $flop port] $flop [dict get $flops $flop edge] \
      [format %.1f $data_max] [format %.1f $clock_max] [format %.1f [expr {$data_max - $clock_max}]] \
      [format %.1f $data_min] [format %.1f $clock_min] [format %.1f [expr {$data_min - $clock_min}]] \
      [format %.1f [dict get $flops $flop slack_max]] [format %.1f [dict get $flops $flop slack_min]]] "\t"]
  }
  if {$late eq {}} {
    lappend lines [format "%4d  %s" $lane "no complete capture paths"]
    continue
  }

  set spread_late [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}]
  set spread_early [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]
  set result pass
  if {$spread_late > $spread_limit || $spread_early > $spread_limit} {
    lappend failures [format "lane %d: data-minus-clock spread %.1f ps late, %.1f ps early, over %.0f ps" \
      $lane $spread_late $spread_early $spread_limit]
    set result FAIL
  }
  if {$setup_slack < 0 || $hold_slack < 0} {
    lappend failures [format "lane %d: pin window missed, setup slack %.1f ps, hold slack %.1f ps" \
      $lane $setup_slack $hold_slack]
    set result FAIL
  }
  lappend lines [format "%4d  %5d  %5d  %8.1f  %8.1f  %8.1f  %8.1f  %8.1f  %s" $lane $rising $falling \
    $clock_late_max $spread_late $spread_early $setup_slack $hold_slack $result]
}

set report [open $report_file w]
puts $report "Inbound lanes: $source_note"
puts $report "spread limit $spread_limit ps, window $rx_window ps before and after each rx_fclk edge at the pins\n"
puts $report "lane  rising falling  clock_ps  late_ps  early_ps  setup_ps  hold_ps  result"
foreach line $lines {
  puts $report $line
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL  $failure"
}
if {[llength $lines] != 8} {
  puts $report "FAIL  [llength $lines] of 8 lanes reported"
  lappend failures "missing lanes"
}
if {$failures eq {}} {
  puts $report "PASS  every lane within $spread_limit ps with the pin window met"
}
close $report

regsub {\.txt(\.run)?$} $report_file {} base
set flop_report [open ${base}_flops.tsv w]
puts $flop_report [join $flop_lines "\n"]
close $flop_report

puts [read [open $report_file]]
exit [expr {$failures eq {} ? 0 : 1}]
