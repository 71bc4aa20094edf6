source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] eco_settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/1_eco_route.odb

set block [ord::get_db_block]
set ::clock_tree_built 1
read_modes {func shift}
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# timing on the extracted routes
set_thread_count $eco_route_threads
set extract_arguments [list -ext_model_file $platform/rcx_patterns.rules]
extract_parasitics {*}$extract_arguments -for_timing
set_shift_hold_references
source [file join [file dirname [info script]] corner_report.tcl]
report_corners eco_function_before

# repair where the patch misses
# every cell of release 1.1 is held, so repair may only size the new cells and buffer nets. each kind of repair
# runs only where that check misses, since the hold repair also pads paths of release 1.1 that meet hold by a
# few ps (52 buffers on a trial), and a round that changes nothing leaves the routes as they are.
set setup_misses 0
set hold_misses 0
foreach scene [lmap scene [get_scenes] {get_name $scene}] {
  lassign [slack_figures max $scene] setup
  lassign [slack_figures min $scene] hold
  puts "eco: $scene setup [format %.1f $setup] ps, hold [format %.1f $hold] ps"
  if {$setup < 0} {
    set setup_misses 1
  }
  if {$hold < 0} {
    set hold_misses 1
  }
}
if {$setup_misses || $hold_misses} {
  set new_names {}
  foreach line [split [read [open $layout_dir/eco_cells.txt]] "\n"] {
    if {$line ne ""} {
      dict set new_names $line 1
    }
  }
  set held {}
  foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [[$inst getMaster] getType] eq "CORE"} {
      lappend held $inst
      $inst setDoNotTouch true
    }
  }
  set before [llength [$block getInsts]]
  global_route -start_incremental
  if {$setup_misses} {
    repair_timing -setup -setup_margin $eco_setup_margin
  }
  if {$hold_misses} {
    repair_timing -hold -hold_margin $eco_hold_margin
  }
  foreach inst $held {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement -max_displacement $eco_max_displacement
  foreach inst $held {
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch false
  }
  global_route -end_incremental
  global_connect
  puts "eco: repair added [expr {[llength [$block getInsts]] - $before}] cells"
  detailed_route -output_drc $report_dir/eco_repair_drc.rpt -top_routing_layer [lindex [split $signal_layers -] end]
  extract_parasitics {*}$extract_arguments -for_timing
}
report_corners eco_function

# fill and finish
filler_placement $filler_cells
global_connect
check_placement
detailed_route -check_only -output_drc $report_dir/final_drc.rpt

write_db $layout_dir/$design.final.odb
write_def $layout_dir/$design.final.def
write_verilog -remove_cells [concat [list $tap_master] $filler_cells] $layout_dir/$design.final.v
