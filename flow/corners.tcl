# the sram views serve both corners
foreach lib $liberty_files {
  read_liberty $lib
}
foreach lib $fast_liberty_files {
  if {$lib ni $liberty_files} {
    read_liberty $lib
  }
}
set_thread_count $::env(LAYOUT_THREADS)
source [file join [file dirname [info script]] shift_mode.tcl]

# constraints must read without a warning, so none of them matches nothing. passed by are the fast corner's
# SIMPLE libraries, which lack a few XOR and XNOR arcs of the slow ones (STA-1122), and the note that a mode has
# two scenes (STA-1556), both of which the first timing update inside the constraints prints.
proc read_constraints {mode path} {
  utl::redirectStringBegin
  read_sdc -mode $mode $path
  set messages [utl::redirectStringEnd]
  puts -nonewline $messages
  set messages [join [lsearch -all -inline -not -regexp [split $messages "\n"] {STA-1122|STA-1556}] "\n"]
  if {[regexp -nocase {warning|error} $messages]} {
    error "$path does not read cleanly"
  }
}

# each mode is timed at the slow and the fast corner, one scene each
proc read_modes {modes} {
  global liberty_files fast_liberty_files
  foreach mode $modes {
    set_mode $mode
  }
  foreach mode $modes {
    define_scene ${mode}_slow -mode $mode -liberty $liberty_files
    define_scene ${mode}_fast -mode $mode -liberty $fast_liberty_files
  }
  foreach mode $modes {
    if {$mode eq "func"} {
      read_constraints func $::env(SDC)
      read_constraints func $::env(SCAN_SDC)
    } else {
      read_constraints shift $::env(SHIFT_SDC)
      set_mode shift
      hold_scan_enable_at_flops
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# nets from each tx data and frame flop to its port buffer, through the inverter between them and the delay cells
# of the outbound recentering where a level has them
proc tx_output_nets {} {
  global tx_data_delay_cells
  set nets {}
  foreach buffer [get_cells {port_buffer_tx*_data_* port_buffer_tx*_frame}] {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    lappend nets $net
    set level_nets [list $net]
    for {set level 0} {$level <= [llength $tx_data_delay_cells]} {incr level} {
      set inputs {}
      foreach net $level_nets {
        foreach driver [get_pins -of_objects $net -filter "direction == output"] {
          set cell [get_cells -of_objects $driver]
          if {![get_property $cell is_sequential]} {
            lappend inputs {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
          }
        }
      }
      lappend nets {*}$inputs
      set level_nets $inputs
    }
  }
  return $nets
}
