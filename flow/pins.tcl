source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/1_floorplan.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax] - [$die xMin]) / $dbu}]
set die_height [expr {double([$die yMax] - [$die yMin]) / $dbu}]
set layer [[ord::get_db_tech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $layer]
set track_origin [expr {double([lindex [$track_grid getGridPatternX 0] 0]) / $dbu}]
set track_pitch [expr {double([lindex [$track_grid getGridPatternX 0] 2]) / $dbu}]
set pin_width [expr {double([$layer getWidth]) / $dbu}]

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\[0-9\]+)\\\])?\$" $name -> - index]} {
      lappend found [list [expr {$index eq "" ? -1 : $index}] $name]
    }
  }
  if {$found eq {}} {
    error "no port matches $pattern"
  }
  set names {}
  foreach item [lsort -integer -index 0 $found] {
    lappend names [lindex $item 1]
  }
  return $names
}

proc on_track {x} {
  global track_origin track_pitch
  return [expr {$track_origin + round(($x - $track_origin) / $track_pitch) * $track_pitch}]
}

proc place_row {names x0 pitch y} {
  global pin_layer pin_width pin_length
  set x $x0
  foreach name $names {
    place_pin -pin_name $name -layer $pin_layer -location [list [on_track $x] $y] \
      -pin_size [list $pin_width $pin_length] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

# south edge, one slot a group, frame and fclk at the center of their lane
set south_y [expr {$pin_length / 2.0}]
set slot [expr {$die_width / [llength $south_groups]}]
set lane_pitch_tracks [expr {int(($slot - $lane_gap) / 17.0 / $track_pitch)}]
set lane_pitch [expr {$lane_pitch_tracks * $track_pitch}]
set slot_left 0.0
foreach group $south_groups {
  set center [expr {$slot_left + $slot / 2.0}]
  if {$group eq "xoff"} {
    place_row [ports_matching xoff] $center 0 $south_y
  } else {
    set data [ports_matching ${group}_data]
    if {[llength $data] != 16} {
      error "$group has [llength $data] data ports"
    }
    set names [concat [lrange $data 0 7] [ports_matching ${group}_frame] \
      [ports_matching ${group}_fclk] [lrange $data 8 15]]
    place_row $names [expr {$center - 8.5 * $lane_pitch}] $lane_pitch $south_y
  }
  set slot_left [expr {$slot_left + $slot}]
}

# north edge, between the history srams
# core_clk goes to the east end, nearest the tx lanes, whose branch of the clock tree has the tightest
# insertion delay target
set north {}
foreach pattern {reg_rst_n reg_clk reg_req reg_we reg_addr reg_wdata reg_ack reg_rdata
                 test_mode scan_en scan_in scan_out rx_rst_n core_rst_n core_clk} {
  set north [concat $north [ports_matching $pattern]]
}
set sram_width [expr {double([[[ord::get_db] findMaster $history_sram] getWidth]) / $dbu}]
set keep_clear [expr {$core_margin + $sram_width + [lindex $macro_halo 0] + $north_margin}]
set north_pitch [expr {($die_width - 2.0 * $keep_clear) / ([llength $north] - 1)}]
set north_pitch [expr {floor($north_pitch / $track_pitch) * $track_pitch}]
set north_left [expr {$die_width / 2.0 - $north_pitch * ([llength $north] - 1) / 2.0}]
place_row $north $north_left $north_pitch [expr {$die_height - $pin_length / 2.0}]

# every port must be placed by now
set loose {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend loose [$bterm getName]
  }
}
if {$loose ne {}} {
  error "ports without a pin: $loose"
}

set report [open $report_dir/pins.txt w]
puts $report [format "south slot %.3f um, lane pin pitch %.3f um (%d tracks)" $slot $lane_pitch $lane_pitch_tracks]
puts $report [format "north pins %d at %.3f um from x = %.3f um" [llength $north] $north_pitch $north_left]
close $report

write_db $layout_dir/2_pins.odb
