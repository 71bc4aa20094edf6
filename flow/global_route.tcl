source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/7_repair.odb

set ::clock_tree_built 1
read_modes {func shift}

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# no gcell edge may end over its adjusted capacity, which the router accepts while the edge has free tracks.
# the router's own final table gives the count, and its report file lists the places.
proc route_and_check {args} {
  global report_dir
  file delete $report_dir/congestion.rpt
  utl::redirectStringBegin
  global_route {*}$args
  set output [utl::redirectStringEnd]
  puts -nonewline $output
  if {![regexp {\nTotal +[0-9]+ +[0-9]+ +[0-9.]+% +[0-9]+ / +[0-9]+ / +([0-9]+)} $output -> count]} {
    error "no final congestion table from the global router"
  }
  if {$count > 0} {
    error "$count gcell edges over their adjusted capacity, listed in $report_dir/congestion.rpt"
  }
}

route_and_check -congestion_report_file $report_dir/congestion.rpt -congestion_iterations $routing_iterations -verbose
estimate_parasitics -global_routing
set_shift_hold_references
source [file join [file dirname [info script]] corner_report.tcl]
report_corners global_route_before

# repairs on the global routes
# the tx data and frame paths are left to the eco stage for hold, as in the repair stage
set tx_output_nets [tx_output_nets]
set_dont_touch $tx_output_nets
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
unset_dont_touch $tx_output_nets
detailed_placement
global_connect
route_and_check -end_incremental -verbose
estimate_parasitics -global_routing
report_corners global_route

write_db $layout_dir/9_global_route.odb
