source scripts/timing_setup.tcl
source scripts/link_budgets.tcl

set lines {}
set port_lines {}
set failures {}
lappend port_lines [join {lane port startpoint setup_slack_ps hold_slack_ps valid_before_ps valid_after_ps} "\t"]

foreach lane {0 1} {
  set clock_name tx${lane}_fclk
  set ports [list tx${lane}_frame]
  for {set bit 0} {$bit < 16} {incr bit} {
    lappend ports "tx${lane}_data\[$bit\]"
  }

  set setup_slack 1e9
  set hold_slack 1e9
  set checked 0
  foreach port_name $ports {
    set slack [dict create]
    set start ""
    foreach check {max min} {
      set paths [find_timing_paths -to [get_ports $port_name] -path_delay $check -group_path_count 1 \
        -endpoint_path_count 1]
      if {[llength $paths] != 1} {
        lappend failures "lane $lane: $port_name has no [expr {$check eq {max} ? {setup} : {hold}}] path"
        continue
      }
      set path [lindex $paths 0]
      if {[$path target_clk] eq "NULL" || [get_name [$path target_clk]] ne $clock_name} {
        lappend failures "lane $lane: $port_name is not timed against $clock_name"
        continue
      }
      dict set slack $check [get_property $path slack]
      set start [get_full_name [get_property $path startpoint]]
    }
    if {[dict size $slack] != 2} {
      continue
    }
    incr checked
    set setup [dict get $slack max]
    set hold [dict get $slack min]
    set setup_slack [expr {min($setup_slack, $setup)}]
    set hold_slack [expr {min($hold_slack, $hold)}]
    lappend port_lines [join [list $lane $port_name $start [format %.1f $setup] [format %.1f $hold] \
      [format %.1f [expr {$valid_ps + $setup}]] [format %.1f [expr {$valid_ps + $hold}]]] "\t"]
  }

  if {$checked == 0} {
    lappend lines [format "%4d  %s" $lane "no timed ports"]
    continue
  }
  set result pass
  if {$checked != [llength $ports]} {
    set result FAIL
  }
  if {$setup_slack < 0 || $hold_slack < 0} {
    lappend failures [format "lane %d: valid %.1f ps before and %.1f ps after the edge, %.0f ps needed" \
      $lane [expr {$valid_ps + $setup_slack}] [expr {$valid_ps + $hold_slack}] $valid_ps]
    set result FAIL
  }
  lappend lines [format "%4d  %5d  %8.1f  %8.1f  %12.1f  %11.1f  %s" $lane $checked $setup_slack $hold_slack \
    [expr {$valid_ps + $setup_slack}] [expr {$valid_ps + $hold_slack}] $result]
}

set report [open $report_file w]
puts $report "Outbound lanes: $source_note"
puts $report "data and frame valid $valid_ps ps before and after each tx_fclk edge at the pins, with uncertainty and derates\n"
puts $report "lane  ports  setup_ps   hold_ps  before_edge  after_edge  result"
foreach line $lines {
  puts $report $line
}
puts $report ""
foreach failure $failures {
  puts $report "FAIL  $failure"
}
if {[llength $lines] != 2} {
  puts $report "FAIL  [llength $lines] of 2 lanes reported"
  lappend failures "missing lanes"
}
if {$failures eq {}} {
  puts $report "PASS  every tx data and frame pin valid $valid_ps ps before and after each tx_fclk edge"
}
close $report

regsub {\.txt(\.run)?$} $report_file {} base
set port_report [open ${base}_ports.tsv w]
puts $port_report [join $port_lines "\n"]
close $port_report

puts [read [open $report_file]]
exit [expr {$failures eq {} ? 0 : 1}]
