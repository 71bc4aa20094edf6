source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/9_global_route.odb

set ::clock_tree_built 1
read_modes {func shift}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set_thread_count $route_threads
detailed_route -output_drc $report_dir/route_drc.rpt -top_routing_layer [lindex [split $signal_layers -] end]

write_db $layout_dir/10_route.odb
