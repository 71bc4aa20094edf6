source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/10_route.odb

set ::clock_tree_built 1
read_modes {func shift}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# timing on the extracted routes
set_thread_count $route_threads
set extract_arguments [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_arguments -for_timing
set_shift_hold_references
source [file join [file dirname [info script]] corner_report.tcl]
report_corners eco_before

# a level with outbound recentering keeps the tx data paths as its repair stage left them
if {[llength $tx_data_delay_cells] > 0} {
  set_dont_touch [tx_output_nets]
}

# repairs on the routed layout, each round routed and extracted again
repair_routed_timing -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin -extract_args $extract_arguments \
  -route_args [list -output_drc $report_dir/eco_drc.rpt]
report_corners eco

# fill and finish
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

write_db $layout_dir/$design.final.odb
write_def $layout_dir/$design.final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/$design.final.v
