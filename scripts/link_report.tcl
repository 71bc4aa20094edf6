if {[llength $argv] != 3} {
  puts stderr "usage: tclsh scripts/link_report.tcl CHECKS_DIR DEF_NAME SPEF_NAME"
  exit 2
}
lassign $argv report_dir def_name spef_name
source [file join [file dirname [info script]] link_budgets.tcl]

set corners {SS FF}
set rx_lanes {0 1 2 3 4 5 6 7}
set tx_lanes {0 1}
set number {-?[0-9]+\.[0-9]+}
set figures [dict create]
set failures {}

# a note or a row of a report, whose figures go into $figures
# $rows holds triples of a pattern, a prefix and a list of figures. the prefix and the first group of the pattern
# name the row, and each later group gives the figure that the list names, or none for -
proc parse_row {name corner line notes rows} {
  global figures failures
  foreach prefix $notes {
    if {[string first $prefix $line] == 0} {
      return 1
    }
  }
  foreach {pattern prefix fields} $rows {
    set groups [regexp -inline -- $pattern $line]
    if {$groups eq {}} {
      continue
    }
    set row $prefix[lindex $groups 1]
    foreach field $fields value [lrange $groups 2 end] {
      if {$field eq "-"} {
        continue
      }
      if {[dict exists $figures $corner $row $field]} {
        lappend failures "$name gives $field of $row twice"
      }
      dict set figures $corner $row $field $value
    }
    return 1
  }
  return 0
}

# every line of a report must be its title, a note, its column line, a row, a result or blank
proc read_report {kind corner title notes columns rows} {
  global report_dir def_name spef_name failures
  set name ${kind}_$corner.txt
  set path [file join $report_dir $name]
  if {![file readable $path]} {
    lappend failures "$name is missing"
    return
  }
  set channel [open $path]
  set lines [split [string trimright [read $channel] "\n"] "\n"]
  close $channel

  set source "$def_name, $corner, clocks propagated, parasitics $spef_name"
  set result ""
  set line_number 0
  foreach line $lines {
    incr line_number
    if {$result ne ""} {
      lappend failures "$name line $line_number follows the result line: $line"
    } elseif {$line_number == 1} {
      if {$line ne "$title: $source"} {
        lappend failures "$name line 1 is not \"$title: $source\": $line"
      }
    } elseif {[string trim $line] eq ""} {
      continue
    } elseif {[regsub -all { +} [string trim $line] " "] eq $columns} {
      continue
    } elseif {[regexp {^FAIL  (.+)$} $line -> text]} {
      lappend failures "$name: $text"
    } elseif {[regexp {^PASS  } $line]} {
      set result $line
    } elseif {![parse_row $name $corner $line $notes $rows]} {
      lappend failures "$name line $line_number does not parse: $line"
    }
  }
  if {$result eq ""} {
    lappend failures "$name has no result line"
  }
}

# source reports
foreach corner $corners {
  read_report lane_skew $corner "Inbound lanes" {"spread limit "} \
    "lane rising falling clock_ps late_ps early_ps setup_ps hold_ps result" \
    [list "^ +(\[0-7\]) +\[0-9\]+ +\[0-9\]+ +$number +($number) +($number) +($number) +($number) +(pass|FAIL)\$" \
      rx {spread_late spread_early setup hold -}]
  read_report tx_pin_timing $corner "Outbound lanes" {"data and frame valid "} \
    "lane ports setup_ps hold_ps before_edge after_edge result" \
    [list "^ +(\[01\]) +\[0-9\]+ +$number +$number +($number) +($number) +(pass|FAIL)\$" tx {before after -}]
  read_report clock_insertion $corner "Clock insertion delay" {"limits at SS: " "latest and earliest "} \
    "clock sinks latest_ps earliest spread result" \
    [list "^rx(\[0-7\])_fclk +\[0-9\]+ +($number) +$number +$number +(pass|FAIL|reported) +capture flops \[0-9\]+, latest $number ps: (pass|FAIL|reported)\$" \
      rx {insertion - -} \
      "^(core_clk) +\[0-9\]+ +($number) +$number +($number) +(pass|FAIL|reported) +skew: (pass|FAIL|reported); tx flops \[0-9\]+, $number to $number ps\$" \
      {} {insertion skew - -} \
      "^tx(\[01\])_fclk +pin +($number) +- +- +(pass|FAIL|reported) +at the pin, rising $number ps, falling $number ps\$" \
      tx {insertion -}]
}

# a figure in ps, or - where none was read
proc figure {corner row field} {
  global figures
  if {[dict exists $figures $corner $row $field]} {
    return [dict get $figures $corner $row $field]
  }
  return -
}

set descriptions {
  spread_late "late data-minus-clock spread" spread_early "early data-minus-clock spread"
  setup "pin window setup slack" hold "pin window hold slack" insertion "insertion delay"
  before "valid time before the tx_fclk edge" after "valid time after the tx_fclk edge"
  skew "skew"
}

# $checks holds triples of a figure, max or min, and its budget
proc judge {corner row checks} {
  global failures descriptions
  set result pass
  foreach {field bound budget} $checks {
    set value [figure $corner $row $field]
    set description [dict get $descriptions $field]
    if {$value eq "-"} {
      lappend failures "$corner $row: no $description"
      set result FAIL
    } elseif {$bound eq "max" && $value > $budget} {
      lappend failures [format "%s %s: %s %.1f ps, over %.1f ps" $corner $row $description $value $budget]
      set result FAIL
    } elseif {$bound eq "min" && $value < $budget} {
      lappend failures [format "%s %s: %s %.1f ps, under %.1f ps" $corner $row $description $value $budget]
      set result FAIL
    }
  }
  return $result
}

set lines {}
lappend lines "Link report: $def_name, parasitics $spef_name, clocks propagated, at [join $corners { and }]"
lappend lines [format "inbound: data-minus-clock spread at most %.0f ps, setup and hold slack at the pin window at least 0, rx_fclk insertion at most %.0f ps" \
  $spread_limit $lane_limit]
lappend lines [format "outbound: data and frame valid at least %.0f ps before and after each tx_fclk edge, tx_fclk insertion at most %.0f ps" \
  $valid_ps $forwarded_limit]
lappend lines [format "core_clk: insertion at most %.0f ps with %.0f ps skew" $core_limit $core_skew_limit]

# inbound lanes
lappend lines "" [format "%-6s  %-4s  %14s  %15s  %8s  %7s  %10s  %s" corner lane spread_late_ps spread_early_ps \
  setup_ps hold_ps rx_fclk_ps result]
foreach corner $corners {
  foreach lane $rx_lanes {
    set result [judge $corner rx$lane [list spread_late max $spread_limit spread_early max $spread_limit \
      setup min 0.0 hold min 0.0 insertion max $lane_limit]]
    lappend lines [format "%-6s  %-4s  %14s  %15s  %8s  %7s  %10s  %s" $corner rx$lane \
      [figure $corner rx$lane spread_late] [figure $corner rx$lane spread_early] [figure $corner rx$lane setup] \
      [figure $corner rx$lane hold] [figure $corner rx$lane insertion] $result]
  }
}

# outbound lanes
lappend lines "" [format "%-6s  %-4s  %14s  %13s  %10s  %s" corner lane before_edge_ps after_edge_ps tx_fclk_ps result]
foreach corner $corners {
  foreach lane $tx_lanes {
    set result [judge $corner tx$lane [list before min $valid_ps after min $valid_ps \
      insertion max $forwarded_limit]]
    lappend lines [format "%-6s  %-4s  %14s  %13s  %10s  %s" $corner tx$lane [figure $corner tx$lane before] \
      [figure $corner tx$lane after] [figure $corner tx$lane insertion] $result]
  }
}

# core clock
lappend lines "" [format "%-6s  %-8s  %12s  %7s  %s" corner clock insertion_ps skew_ps result]
foreach corner $corners {
  set result [judge $corner core_clk [list insertion max $core_limit skew max $core_skew_limit]]
  lappend lines [format "%-6s  %-8s  %12s  %7s  %s" $corner core_clk [figure $corner core_clk insertion] \
    [figure $corner core_clk skew] $result]
}

lappend lines ""
foreach failure $failures {
  lappend lines "FAIL  $failure"
}
if {$failures eq {}} {
  lappend lines "PASS  every lane and core_clk within budget at [join $corners { and }]"
}
puts [join $lines "\n"]
exit [expr {$failures eq {} ? 0 : 1}]
