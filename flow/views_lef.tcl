source [file join [file dirname [info script]] settings.tcl]
read_db $layout_dir/$design.final.odb

set views_dir $::env(VIEWS_DIR)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set x0 [$die xMin]
set y0 [$die yMin]
set width [expr {[$die xMax] - $x0}]
set height [expr {[$die yMax] - $y0}]

proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

proc rect {x1 y1 x2 y2} {
  return "RECT [um $x1] [um $y1] [um $x2] [um $y2] ;"
}

# pins
set pins {}
set notches [dict create]
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  set use [$bterm getSigType]
  set lines [list "  PIN [$bterm getName]" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"]
  set shapes 0
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    set last_layer ""
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      if {[$layer getName] ne $last_layer} {
        lappend lines "      LAYER [$layer getName] ;"
        set last_layer [$layer getName]
      }
      set x1 [expr {[$box xMin] - $x0}]
      set y1 [expr {[$box yMin] - $y0}]
      set x2 [expr {[$box xMax] - $x0}]
      set y2 [expr {[$box yMax] - $y0}]
      lappend lines "        [rect $x1 $y1 $x2 $y2]"
      incr shapes
      if {$use in {POWER GROUND}} {
        continue
      }
      # a signal pin on the die edge keeps its own layer open over its width and one spacing either side, so
      # that a wire of the top reaches it from outside the outline
      set space [$layer getSpacing]
      if {$y1 == 0 || $y2 == $height} {
        set notch [list [expr {$x1 - $space}] $y1 [expr {$x2 + $space}] $y2]
      } elseif {$x1 == 0 || $x2 == $width} {
        set notch [list $x1 [expr {$y1 - $space}] $x2 [expr {$y2 + $space}]]
      } else {
        error "pin [$bterm getName] is not on the die edge"
      }
      dict lappend notches [$layer getName] $notch
    }
    lappend lines "    END"
  }
  if {$shapes == 0} {
    error "pin [$bterm getName] has no shape"
  }
  lappend lines "  END [$bterm getName]"
  lappend pins {*}$lines
}

# obstructions
# every layer under the supply pins, M8 with the block's straps too, is closed over the whole outline but for
# the notches of the pins, so that the top reaches the block's supply on M9 alone. the outline is cut into strips
# at each notch edge, and each strip is closed between the notches that cross it.
proc obstruction {notches} {
  global width height
  set ys [list 0 $height]
  foreach notch $notches {
    foreach y [list [lindex $notch 1] [lindex $notch 3]] {
      lappend ys [expr {min(max($y, 0), $height)}]
    }
  }
  set ys [lsort -integer -unique $ys]
  set rects {}
  foreach low [lrange $ys 0 end-1] high [lrange $ys 1 end] {
    set open {}
    foreach notch $notches {
      lassign $notch x1 y1 x2 y2
      if {$y1 <= $low && $y2 >= $high} {
        lappend open [list $x1 $x2]
      }
    }
    set at 0
    foreach span [lsort -integer -index 0 $open] {
      lassign $span from to
      if {$from > $at} {
        lappend rects [list $at $low $from $high]
      }
      set at [expr {max($at, $to)}]
    }
    if {$at < $width} {
      lappend rects [list $at $low $width $high]
    }
  }
  return $rects
}

set obstructions {}
set supply_level [[$tech findLayer $supply_pin_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} {
    continue
  }
  set name [$layer getName]
  lappend obstructions "    LAYER $name ;"
  set layer_notches [expr {[dict exists $notches $name] ? [dict get $notches $name] : {}}]
  foreach item [obstruction $layer_notches] {
    lassign $item x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
      lappend obstructions "      [rect $x1 $y1 $x2 $y2]"
    }
  }
}

set lef [open $views_dir/$design.lef w]
puts $lef "VERSION 5.8 ;
BUSBITCHARS \"\[\]\" ;
DIVIDERCHAR \"/\" ;
UNITS
  DATABASE MICRONS $dbu ;
END UNITS

MACRO $design
  CLASS BLOCK ;
  FOREIGN $design 0 0 ;
  ORIGIN 0 0 ;
  SIZE [um $width] BY [um $height] ;
  SYMMETRY X Y ;"
puts $lef [join $pins "\n"]
puts $lef "  OBS"
puts $lef [join $obstructions "\n"]
puts $lef "  END
END $design

END LIBRARY"
close $lef

# netlist with supply pins
write_verilog -include_pwr_gnd -remove_cells [concat [list $tap_master] $filler_cells] $views_dir/$design.supply.v
