source [file join [file dirname [info script]] settings.tcl]

# slack of the paths that the run records follow from release to release, on the routed layout, one mode and
# corner a session as in final_timing.tcl
set mode $::env(MODE)
set corner $::env(CORNER)
foreach lib [expr {$corner eq "fast" ? $fast_liberty_files : $liberty_files}] {
  read_liberty $lib
}
set_thread_count $::env(LAYOUT_THREADS)
read_db $layout_dir/$design.final.odb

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

# label, setup or hold, and the ends of the paths
if {$mode eq "func"} {
  set groups [list \
    [list "scatter, lookup result to assembly buffer" max \
      [get_cells -hierarchical *u_map_lookup.write_*] [get_pins u_stabilizer_array.slot_entry*/D]] \
    [list "array read, packer to array" max [get_cells u_event_packer.*] [get_cells u_stabilizer_array.*]]]
} else {
  set groups [list \
    [list "scan hop into a received-tone map" min {} [get_pins -hierarchical *tone_map*/SI]] \
    [list "tx1_data\[15\] output" min {} [get_ports {tx1_data[15]}]]]
}

set report [open $report_dir/thin_paths_${mode}_$corner.txt w]
puts $report "mode $mode, corner $corner, parasitics extracted from the routed layout"
foreach group $groups {
  lassign $group label delay from to
  set ends [list -to $to]
  if {$from ne {}} {
    lappend ends -from $from
  }
  set paths [find_timing_paths -path_delay $delay {*}$ends -sort_by_slack]
  if {$paths eq {}} {
    error "no path for $label"
  }
  set path [lindex $paths 0]
  puts $report [format "%-45s %-5s %8.1f ps  %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
    [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
close $report
