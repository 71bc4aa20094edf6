source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/5_scan.odb

# constraints must read without a warning, so none of them matches nothing
proc read_constraints {path} {
  utl::redirectStringBegin
  read_sdc $path
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  if {[regexp -nocase {warning|error} $messages]} {
    error "$path does not read cleanly"
  }
}
read_constraints $::env(SDC)

source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# lane columns
# each lane's capture flops, fifo and clock mux are held to its column of the south band, one slot a pin group
# as in pins.tcl, so that the lane's clock tree stays beside its pins
set lane_regions {}
if {$lane_band > 0} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set slot [expr {double([[$block getDieArea] xMax]) / [llength $south_groups]}]
  for {set lane 0} {$lane < 8} {incr lane} {
    set region [odb::dbRegion_create $block lane_$lane]
    odb::dbBox_create $region [expr {max([$core xMin], round($lane * $slot))}] [$core yMin] \
      [expr {round(($lane + 1) * $slot)}] [expr {[$core yMin] + round($lane_band * $dbu)}]
    set group [odb::dbGroup_create $region lane_$lane]
    lappend lane_regions $group $region
    set prefixes [lmap unit {u_rx_capture u_rx_fifo u_clock_mux} {string cat "g_lane\\\[$lane\\\]." $unit .}]
    set members 0
    foreach inst [$block getInsts] {
      set name [$inst getName]
      foreach prefix $prefixes {
        if {[string first $prefix $name] == 0} {
          $group addInst $inst
          incr members
          break
        }
      }
    }
    if {$members == 0} {
      error "lane $lane has no capture, fifo or clock mux cells"
    }
    puts "lane $lane column holds $members cells"
  }
}

global_placement -timing_driven -density $place_density {*}$place_options

# the detailed placer keeps every other cell out of a region, port and clock buffers too, so the columns are
# dropped once the lanes have their places
foreach {group region} $lane_regions {
  odb::dbGroup_destroy $group
  odb::dbRegion_destroy $region
}

# clock gates
# copied by cluster of their registers once these have places, ahead of the scan_en tree, which takes the
# copies' test enables in
source [file join [file dirname [info script]] clock_cells.tcl]
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[is_gate $inst]} {
    lappend gates $inst
  }
}
foreach gate $gates {
  split_gate $gate $gate_cluster_size
}

source [file join [file dirname [info script]] scan_chains.tcl]
read_constraints $::env(SCAN_SDC)

estimate_parasitics -placement
repair_design
repair_timing -setup
global_connect
detailed_placement
optimize_mirroring
global_connect

source [file join [file dirname [info script]] place_checks.tcl]

# unit of an instance or pin, the first level below the top that is not a generate block
proc unit_of {name} {
  if {[string match */SI $name]} {
    return "(scan shift)"
  }
  if {[string first . [lindex [split $name /] 0]] < 0} {
    return "(top)"
  }
  set parts [lsearch -all -inline -not -regexp [split $name .] {^g_}]
  return [regsub -all {\[[0-9]+\]|\$.*|/.*} [lindex $parts 0] {}]
}

# local density of each unit's zone
# the core is cut into square bins, and a unit's zone is the bins in which it holds the most cell area. its
# density is the cell area over the free row area of those bins. cells of the top level, such as repair and scan
# buffers, count toward a bin's area but own no zone, and taps and srams count for neither.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set bin [expr {round($density_bin * $dbu)}]
set columns [expr {([$core dx] + $bin - 1) / $bin}]
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  for {set i [expr {([$box xMin] - [$core xMin]) / $bin}]} {$i < $columns} {incr i} {
    set left [expr {max([$box xMin], [$core xMin] + $i * $bin)}]
    set right [expr {min([$box xMax], [$core xMin] + ($i + 1) * $bin)}]
    if {$right <= $left} {
      break
    }
    set j [expr {([$box yMin] - [$core yMin]) / $bin}]
    dict incr free "$i $j" [expr {($right - $left) * [$box dy]}]
  }
}
set filled [dict create]
set unit_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  set box [$inst getBBox]
  set key "[expr {([$box xCenter] - [$core xMin]) / $bin}] [expr {([$box yCenter] - [$core yMin]) / $bin}]"
  set area [expr {[$master getWidth] * [$master getHeight]}]
  dict incr filled "$key (all)" $area
  set unit [unit_of [$inst getName]]
  if {$unit eq "(top)"} {
    continue
  }
  dict incr filled "$key $unit" $area
  dict incr unit_area $unit $area
}
set zones [dict create]
dict for {key area} $free {
  set owner ""
  set most 0
  foreach unit [dict keys $unit_area] {
    if {[dict exists $filled "$key $unit"] && [dict get $filled "$key $unit"] > $most} {
      set most [dict get $filled "$key $unit"]
      set owner $unit
    }
  }
  if {$owner ne ""} {
    set all [expr {[dict exists $filled "$key (all)"] ? [dict get $filled "$key (all)"] : 0}]
    dict lappend zones $owner [list $area $all [dict get $filled "$key $owner"]]
  }
}
set um2 [expr {double($dbu) * $dbu}]
set report [open $report_dir/place_zones.txt w]
puts $report [format "bins of %.2f um square" $density_bin]
puts $report [format "%-20s %10s %6s %10s %10s %10s %10s" unit "area um2" bins "zone um2" "in zone" density "peak bin"]
set array_density ""
foreach unit [lsort [dict keys $unit_area]] {
  set zone_free 0
  set zone_cells 0
  set zone_own 0
  set peak 0.0
  set count 0
  if {[dict exists $zones $unit]} {
    foreach item [dict get $zones $unit] {
      lassign $item area all own
      incr zone_free $area
      incr zone_cells $all
      incr zone_own $own
      set peak [expr {max($peak, double($all) / $area)}]
      incr count
    }
  }
  set density [expr {$zone_free ? double($zone_cells) / $zone_free : 0.0}]
  if {$unit eq $array_unit} {
    set array_density $density
  }
  puts $report [format "%-20s %10.1f %6d %10.1f %9.1f%% %9.1f%% %9.1f%%" $unit \
    [expr {[dict get $unit_area $unit] / $um2}] \
    $count [expr {$zone_free / $um2}] [expr {100.0 * $zone_own / [dict get $unit_area $unit]}] \
    [expr {100.0 * $density}] [expr {100.0 * $peak}]]
}
close $report
if {$array_density eq ""} {
  error "no cells of $array_unit"
}
if {$array_density > $array_density_limit} {
  error [format "the local density of %s is %.1f%%, over %.0f%%" $array_unit [expr {100.0 * $array_density}] \
    [expr {100.0 * $array_density_limit}]]
}

# timing at the slow corner with ideal clocks
estimate_parasitics -placement
report_worst_slack -max > $report_dir/place_wns.txt
report_tns > $report_dir/place_tns.txt
report_worst_slack -min > $report_dir/place_hold.txt
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} \
  -format full_clock_expanded > $report_dir/place_paths.txt
report_checks -path_delay min -group_path_count 3 -format end > $report_dir/place_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_drv.txt
report_design_area > $report_dir/place_area.txt

# worst paths by the units that hold their ends
# depth counts the cells between the launching register or port and the endpoint
proc logic_depth {path} {
  set points [get_property $path points]
  set first [expr {[get_property [get_property $path startpoint] is_port] ? 1 : 2}]
  set depth 0
  foreach point [lrange $points $first end] {
    if {[get_property [get_property $point pin] direction] eq "output"} {
      incr depth
    }
  }
  return $depth
}
set units [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                -slack_max $unit_report_slack] {
  set slack [get_property $path slack]
  set from [get_full_name [get_property $path startpoint]]
  set to [get_full_name [get_property $path endpoint]]
  set key [list [unit_of $from] [unit_of $to]]
  if {![dict exists $units $key]} {
    dict set units $key [list 0 0.0 $slack $path]
  }
  lassign [dict get $units $key] failing total worst worst_path
  if {$slack < 0} {
    incr failing
    set total [expr {$total + $slack}]
  }
  if {$slack < $worst} {
    set worst $slack
    set worst_path $path
  }
  dict set units $key [list $failing $total $worst $worst_path]
}
set report [open $report_dir/place_units.txt w]
puts $report [format "setup paths with less than %.0f ps of slack" $unit_report_slack]
puts $report [format "%-20s %-20s %8s %10s %9s %6s  %s" from to failing "tns (ps)" "wns (ps)" depth "worst path"]
foreach {key value} [lsort -stride 2 -real -index {1 2} $units] {
  lassign $value failing total worst path
  puts $report [format "%-20s %-20s %8d %10.1f %9.1f %6d  %s -> %s" {*}$key $failing $total $worst \
    [logic_depth $path] [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $report

# supply drop at the slow corner, an estimate with a flat input activity and no clock tree
set limits_file [open $::env(LIMITS)]
set limits [read $limits_file]
close $limits_file
if {![regexp {macro_mw\s*=\s*\{([^\}]*)\}} $limits -> macro_power]} {
  error "no macro power in $::env(LIMITS)"
}
foreach {master milliwatts} [string map {= " " , " "} $macro_power] {
  foreach inst [get_cells -quiet -filter "ref_name == $master"] {
    set_pdnsim_inst_power -inst [get_full_name $inst] -power [expr {$milliwatts / 1000.0}]
  }
}
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance
set_power_activity -input -activity $ir_input_activity
utl::redirectFileBegin $report_dir/place_ir.txt
analyze_power_grid -net VDD
analyze_power_grid -net VSS
utl::redirectFileEnd

write_db $layout_dir/$design.placed.odb
write_def $layout_dir/$design.placed.def
write_verilog -remove_cells [list $tap_master] $layout_dir/$design.placed.v
