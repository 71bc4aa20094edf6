source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
source [file join [file dirname [info script]] libraries.tcl]
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# area of the synthesized netlist
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$cell_area == 0.0 || $macro_area == 0.0} {
  error "netlist has no standard cells or no SRAMs"
}

# outline
# the core keeps the rows and sites that 46% utilization and the aspect ratio gave at RTL freeze, so the frozen
# outline holds while the netlist changes, and the utilization follows from the netlist
foreach lib [[ord::get_db] getLibs] {
  set found [$lib findSite $site]
  if {$found ne "NULL"} {
    set site_width [expr {double([$found getWidth]) / $dbu}]
    set row_height [expr {double([$found getHeight]) / $dbu}]
  }
}
set m $core_margin
set rows $core_rows
set sites $core_sites
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
set die_width [expr {$core_width + 2.0 * $m}]
set die_height [expr {$core_height + 2.0 * $m}]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set report [open $report_dir/floorplan.txt w]
puts $report [format "standard cells    %10.1f um2" $cell_area]
puts $report [format "srams             %10.1f um2" $macro_area]
puts $report [format "core              %10.1f um2 (%.3f x %.3f um)" [expr {$core_width * $core_height}] $core_width $core_height]
puts $report [format "die               %10.3f x %.3f um, aspect %.4f" $die_width $die_height [expr {$die_width / $die_height}]]
puts $report [format "utilization       %10.2f %%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $report

write_db $layout_dir/1_floorplan.odb
write_def $layout_dir/$design.floorplan.def
