source flow/settings.tcl

# the block's ports in the functional mode, flat from the netlist and its parasitics, or as the one cell of the
# Liberty abstract inside a wrapper of the same ports, one corner a session
set view $::env(VIEW)
set corner $::env(CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $views_dir/work
set constraints $work_dir/$design.func.$corner.model.sdc
if {$view ni {flat macro}} {
  error "the view must be flat or macro, not $view"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lib $liberty_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}

proc commands {text} {
  set found {}
  set command ""
  foreach line [split $text "\n"] {
    append command $line "\n"
    if {[info complete $command]} {
      lappend found [string trimright $command "\n"]
      set command ""
    }
  }
  return $found
}

if {$view eq "flat"} {
  read_verilog $views_dir/$design.v
  link_design $design
  read_sdc $constraints
  read_spef $views_dir/$design.$corner.spef
  with_output_to_variable annotation { report_parasitic_annotation }
  if {![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
    error "no parasitic annotation summary in:\n$annotation"
  }
  if {$partial > 0} {
    error "$partial drivers have pins missing from $views_dir/$design.$corner.spef"
  }
} else {
  read_lef $views_dir/$design.lef
  read_liberty $views_dir/$design.$corner.lib

  # wrapper with the netlist's port declarations
  set netlist [open $views_dir/$design.v]
  set declarations {}
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\w+);} $line -> direction range name]} {
      lappend declarations [list $direction [string trim $range] $name]
    } elseif {[regexp {^\s*(wire|assign)\s} $line]} {
      break
    }
  }
  close $netlist
  if {[llength $declarations] == 0} {
    error "no port declarations in $views_dir/$design.v"
  }
  set wrapper [open $work_dir/${design}_macro.v w]
  puts $wrapper "module ${design}_macro ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  foreach item $declarations {
    puts $wrapper "  [join [lsearch -all -inline -not [lrange $item 0 2] {}] { }];"
  }
  set connections [lmap item $declarations {format .%s(%s) [lindex $item 2] [lindex $item 2]}]
  puts $wrapper "  $design u_block ([join $connections {, }]);"
  puts $wrapper "endmodule"
  close $wrapper
  read_verilog $work_dir/${design}_macro.v
  link_design ${design}_macro

  # the reference registers of the port budgets are inside the block, so their clock arrivals in the flat
  # view, late for the setup and early for the hold checks, move into the delays
  set arrivals [dict create]
  set flat [open $work_dir/timing.flat.$corner.tsv]
  while {[gets $flat line] >= 0} {
    set fields [split $line "\t"]
    if {[lindex $fields 0] eq "reference"} {
      dict set arrivals [lindex $fields 1] [lrange $fields 2 3]
    }
  }
  close $flat
  foreach command {set_input_delay set_output_delay} {
    rename $command block_$command
    proc $command {args} [format {
      set index [lsearch -exact $args -reference_pin]
      if {$index < 0} {
        return [block_%1$s {*}$args]
      }
      set pin [lindex $args $index+1]
      set args [lreplace $args $index $index+1]
      set side [lsearch -inline -regexp $args {^-(max|min)$}]
      set at [expr {[lsearch -exact $args $side] + 1}]
      set arrival [lindex [dict get $::arrivals $pin] [expr {$side eq "-max" ? 0 : 1}]]
      set sign [expr {"%1$s" eq "set_input_delay" ? 1 : -1}]
      return [block_%1$s {*}[lreplace $args $at $at [expr {[lindex $args $at] + $sign * $arrival}]]]
    } $command]
  }

  # the block's constraints less what names its inside, such as the sram derates and the scan exceptions.
  # the abstract's setup and hold arcs carry the block's derates, while its clock-to-output arcs are written
  # without them and take the cell derates here, as any cell does.
  set dropped {}
  set kept {}
  foreach command [commands [read [open $constraints]]] {
    regsub -all {\-reference_pin \[get_pins \{([^\}]*)\}\]} $command {-reference_pin {\1}} command
    set names_inside [regexp {get_pins|get_cells|get_nets|get_lib_cells} $command]
    foreach name $dropped {
      if {[string first "\$$name" $command] >= 0} {
        set names_inside 1
      }
    }
    if {$names_inside} {
      if {[regexp {^set (\w+) } $command -> name]} {
        lappend dropped $name
      }
      continue
    }
    lappend kept $command
  }
  set macro_constraints $work_dir/$design.func.$corner.macro.sdc
  set output [open $macro_constraints w]
  puts $output [join $kept "\n"]
  close $output
  read_sdc $macro_constraints
}

# figures of the lanes and the register port, and the clock arrivals at the reference registers
# a flat path through an sram rests on its typical view, which serves every corner
proc through_sram {port} {
  set side [expr {[get_property $port direction] eq "input" ? "-from" : "-to"}]
  foreach delay {max min} {
    foreach path [find_timing_paths $side $port -path_delay $delay] {
      foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {[get_property $pin is_port]} {
          continue
        }
        if {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
          return 1
        }
      }
    }
  }
  return 0
}

set figures [open $::env(FIGURES) w]
puts $figures [join {port setup_ps hold_ps sram} "\t"]
set ports [get_ports {rx*_data[*] rx*_frame tx*_data[*] tx*_frame reg_req reg_we reg_addr[*] reg_wdata[*] reg_ack
  reg_rdata[*]}]
foreach port $ports {
  set sram [expr {$view eq "flat" ? [through_sram $port] : "-"}]
  puts $figures [join [list [get_full_name $port] [get_property $port slack_max] [get_property $port slack_min] \
    $sram] "\t"]
}
if {$view eq "flat"} {
  set references [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]*\}\]} [read [open $constraints]]]
  foreach reference [lsort -unique $references] {
    regexp {\{([^\}]*)\}} $reference -> pattern
    set pin [get_pins $pattern]
    if {[llength $pin] != 1} {
      error "the reference pin $pattern matches [llength $pin] pins"
    }
    puts $figures [join [list reference $pattern [get_property $pin arrival_max_rise] \
      [get_property $pin arrival_min_rise]] "\t"]
  }
}
close $figures
