source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] libraries.tcl]
read_db $layout_dir/2_pins.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die_width [expr {[[$block getDieArea] xMax]}]
set row [lindex [$block getRows] 0]
set site_width [[$row getSite] getWidth]
set row_height [[$row getSite] getHeight]
set halo_x [expr {round([lindex $macro_halo 0] * $dbu)}]
set halo_y [expr {round([lindex $macro_halo 1] * $dbu)}]

# pin offset of a master against the tracks of its pin layer
proc pin_track_residue {master} {
  set block [ord::get_db_block]
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set layer [$box getTechLayer]
    set pattern [[$block findTrackGrid $layer] getGridPatternY 0]
    set center [expr {([$box yMin] + [$box yMax]) / 2}]
    return [list [expr {[lindex $pattern 0] - $center}] [lindex $pattern 2]]
  }
  error "[$master getName] has no signal pin"
}

# lowest row at or above y (or highest at or below) that puts the pins on track
proc aligned_y {master y direction} {
  global core row_height
  lassign [pin_track_residue $master] residue pitch
  set k [expr {($y - [$core yMin]) / $row_height}]
  if {$direction < 0 && [$core yMin] + $k * $row_height > $y} {
    incr k -1
  }
  if {$direction > 0 && [$core yMin] + $k * $row_height < $y} {
    incr k
  }
  for {set step 0} {$step < 64} {incr step} {
    set candidate [expr {[$core yMin] + $k * $row_height}]
    if {(($candidate - $residue) % $pitch + $pitch) % $pitch == 0} {
      return $candidate
    }
    incr k $direction
  }
  error "no row puts [$master getName] on its pin tracks"
}

proc site_x {x} {
  global core site_width
  return [expr {[$core xMin] + (($x - [$core xMin]) / $site_width) * $site_width}]
}

proc place_sram {inst x y orientation} {
  global halo_x halo_y dbu
  $inst setOrient $orientation
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_x $halo_y $halo_x $halo_y
  puts [format "%-40s %-16s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    $orientation [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return $found
}

# the sram first reached from a lane's data pins is that lane's map sram
proc nearest_sram {port_pattern master_name} {
  set block [ord::get_db_block]
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[string match $port_pattern [$bterm getName]]} {
      lappend frontier [$bterm getNet]
    }
  }
  set seen [dict create]
  for {set depth 0} {$depth < 64 && $frontier ne {}} {incr depth} {
    set next {}
    set hits {}
    foreach net $frontier {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[dict exists $seen $inst]} {
          continue
        }
        dict set seen $inst 1
        if {[[$inst getMaster] getName] eq $master_name} {
          lappend hits $inst
          continue
        }
        if {[[$inst getMaster] isBlock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    if {[llength [lsort -unique $hits]] == 1} {
      return [lindex $hits 0]
    }
    if {$hits ne {}} {
      error "$port_pattern reaches several srams at once"
    }
    set frontier $next
  }
  error "$port_pattern reaches no $master_name"
}

# map srams, one in each lane column
# the pins face west, so each sram sits at the east side of its column with the lookup to its west. odd
# lanes sit one level higher, which keeps the rows between neighboring srams long enough for taps.
set map_master [[ord::get_db] findMaster $map_sram]
set map_width [$map_master getWidth]
set maps [instances_of $map_sram]
if {[llength $maps] != 8} {
  error "expected 8 $map_sram, found [llength $maps]"
}
set slot [expr {$die_width / [llength $south_groups]}]
for {set lane 0} {$lane < 8} {incr lane} {
  set inst [nearest_sram "rx${lane}_data*" $map_sram]
  set column_right [expr {($lane + 1) * $slot}]
  set x [site_x [expr {$column_right - $map_width - round($map_sram_east_gap * $dbu)}]]
  set level [lindex $map_sram_levels [expr {$lane % 2}]]
  set y [aligned_y $map_master [expr {[$core yMin] + round($level * $dbu)}] 1]
  place_sram $inst $x $y R0
}

# history srams in the north corners, pins facing the center, the first by name to the west
set history_master [[ord::get_db] findMaster $history_sram]
set histories [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
  [instances_of $history_sram]]
if {[llength $histories] != 2} {
  error "expected 2 $history_sram, found [llength $histories]"
}
set y [aligned_y $history_master [expr {[$core yMax] - [$history_master getHeight]}] -1]
place_sram [lindex $histories 0] [$core xMin] $y MY
set x [site_x [expr {[$core xMax] - [$history_master getWidth]}]]
place_sram [lindex $histories 1] $x $y R0

# every block must be placed by now
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
}

# rows and taps around the srams
cut_rows -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x [lindex $macro_halo 0] -halo_width_y [lindex $macro_halo 1] \
  -row_min_width $row_min_width
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

write_db $layout_dir/3_macros.odb
