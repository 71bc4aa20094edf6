source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/$design.placed.odb

utl::redirectStringBegin
read_sdc $::env(SHIFT_SDC)
set messages [utl::redirectStringEnd]
puts -nonewline $messages
if {[regexp -nocase {warning|error} $messages]} {
  error "$::env(SHIFT_SDC) does not read cleanly"
}
source [file join [file dirname [info script]] shift_mode.tcl]
hold_scan_enable_at_flops

# timing in shift mode at the slow corner with ideal clocks
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement
report_worst_slack -max > $report_dir/shift_wns.txt
report_tns > $report_dir/shift_tns.txt
report_worst_slack -min > $report_dir/shift_hold.txt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded > $report_dir/shift_paths.txt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/shift_hold_paths.txt
