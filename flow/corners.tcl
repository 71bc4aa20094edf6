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
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}

# shift port hold budgets
# the shift constraints pick the core_clk register nearest the mean arrival as they are read, before the stage has
# parasitics and over the functional scenes too, so the hold side of the shift port budgets is set again here from
# the shift scenes alone. sign-off times an output's hold against the early arrival at that register and this timer
# against the late one, so the outputs count from the register whose late arrival is nearest the mean early arrival,
# the tx beat flops aside, whose shared branch this timer would credit against the tx data.
proc set_shift_hold_references {} {
  global tx_sink_pattern
  set_mode shift
  set scenes {shift_slow shift_fast}
  set head "(core_clk ^) r "
  set arrivals {}
  set pins {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    if {[get_property [get_cells -of_objects $pin] is_memory]} {
      continue
    }
    foreach scene $scenes {
      with_output_to_variable text [list report_arrival -scene $scene $pin]
      set at [string first $head $text]
      if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
        error "no core_clk arrival at [get_full_name $pin] in $scene"
      }
      dict set arrivals [get_full_name $pin] $scene [list $early $late]
    }
    dict set pins [get_full_name $pin] $pin
  }

  # means of each scene
  foreach scene $scenes {
    set early_sum 0.0
    set middle_sum 0.0
    dict for {name times} $arrivals {
      lassign [dict get $times $scene] early late
      set early_sum [expr {$early_sum + $early}]
      set middle_sum [expr {$middle_sum + ($early + $late) / 2}]
    }
    set count [dict size $arrivals]
    set mean_early($scene) [expr {$early_sum / $count}]
    set mean_middle($scene) [expr {$middle_sum / $count}]
  }

  # largest distance from the mean over both scenes
  set input_ranks {}
  set output_ranks {}
  dict for {name times} $arrivals {
    set input_gap 0.0
    set output_gap 0.0
    foreach scene $scenes {
      lassign [dict get $times $scene] early late
      set input_gap [expr {max($input_gap, abs(($early + $late) / 2 - $mean_middle($scene)))}]
      set output_gap [expr {max($output_gap, abs($late - $mean_early($scene)))}]
    }
    lappend input_ranks [list $input_gap $name]
    if {![string match $tx_sink_pattern $name]} {
      lappend output_ranks [list $output_gap $name]
    }
  }
  set input_reference [lindex [lsort -real -index 0 [lsort -index 1 $input_ranks]] 0 1]
  set output_reference [lindex [lsort -real -index 0 [lsort -index 1 $output_ranks]] 0 1]
  puts "shift hold budgets: inputs from $input_reference, outputs from $output_reference"

  set_input_delay -clock core_clk -reference_pin [dict get $pins $input_reference] -min 0 \
    [get_ports {scan_in[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
  set_output_delay -clock core_clk -reference_pin [dict get $pins $output_reference] -min 0 [all_outputs]
  set_mode func
}

# nets from each tx data and frame flop to its port buffer, through the inverter between them
proc tx_output_nets {} {
  set nets {}
  foreach buffer [get_cells {port_buffer_tx*_data_* port_buffer_tx*_frame}] {
    set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == input"]]
    lappend nets $net
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      set cell [get_cells -of_objects $driver]
      if {![get_property $cell is_sequential]} {
        lappend nets {*}[get_nets -of_objects [get_pins -of_objects $cell -filter "direction == input"]]
      }
    }
  }
  return $nets
}
