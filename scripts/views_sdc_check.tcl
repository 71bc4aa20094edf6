source flow/settings.tcl

# the written constraints of one mode and corner must read cleanly and give every port the slack that the
# project's constraints give it with sign-off's procedure
set mode $::env(MODE)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set written $views_dir/work/$design.$mode.$corner.sdc
set report_file $views_dir/work/$mode.$corner.sdc_check.txt

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_def $layout_dir/$design.final.def

# the fast libraries lack a few XOR and XNOR arcs of the slow ones (STA-1122), which the first timing update
# reports
utl::redirectStringBegin
read_sdc $written
set messages [utl::redirectStringEnd]
puts -nonewline $messages
set messages [lsearch -all -inline -not -regexp [split $messages "\n"] {STA-1122}]
set failures [lsearch -all -inline -regexp -nocase $messages {warning|error}]
read_spef $views_dir/$design.$corner.spef

set expected [dict create]
set slacks [open $views_dir/work/$mode.$corner.port_slack.tsv]
gets $slacks
while {[gets $slacks line] >= 0} {
  lassign [split $line "\t"] port setup hold
  dict set expected $port [list $setup $hold]
}
close $slacks

proc differs {a b} {
  if {$a eq "INF" || $b eq "INF"} {
    return [expr {$a ne $b}]
  }
  return [expr {abs($a - $b) > 0.01}]
}

set compared 0
set largest 0.0
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  set setup [get_property $port slack_max]
  set hold [get_property $port slack_min]
  if {![dict exists $expected $name]} {
    lappend failures "$name has no slack from the project's constraints"
    continue
  }
  lassign [dict get $expected $name] expected_setup expected_hold
  if {[differs $setup $expected_setup] || [differs $hold $expected_hold]} {
    lappend failures "$name: setup $setup and hold $hold ps, against $expected_setup and $expected_hold ps"
  }
  foreach {a b} [list $setup $expected_setup $hold $expected_hold] {
    if {$a ne "INF" && $b ne "INF"} {
      set largest [expr {max($largest, abs($a - $b))}]
    }
  }
  dict unset expected $name
  incr compared
}
foreach name [dict keys $expected] {
  lappend failures "$name is not in the layout"
}

set report [open $report_file w]
puts $report "[file tail $written] against the project's constraints, corner $corner: $compared ports,\
  largest difference [format %.4f $largest] ps"
foreach failure $failures {
  puts $report "FAIL  $failure"
}
if {$failures eq {} && $compared > 0} {
  puts $report "PASS  every port has the same setup and hold slack"
}
close $report
puts [read [open $report_file]]
exit [expr {$failures eq {} && $compared > 0 ? 0 : 1}]
