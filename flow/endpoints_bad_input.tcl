source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/$design.placed.odb
read_sdc $::env(SDC)
read_sdc $::env(SCAN_SDC)

set report_dir $layout_dir/damaged_reports
file mkdir $report_dir
source [file join [file dirname [info script]] place_checks.tcl]
