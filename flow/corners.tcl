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
      # the port budget counts from a register whose clock arrival is nearest the mean, and sign-off's at_mean_arrival procedure
      # picked one about 20 ps earlier than this flow's in shift mode. the shift inputs are therefore repaired
      # for hold with a margin. the rx pins are asynchronous inputs in this mode.
      if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_mode shift
        set_input_delay {*}[at_mean_arrival core_clk] -min [expr {-$::shift_input_hold_margin}] \
          [get_ports {scan_in[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
      }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
      set_mode $mode
      set_propagated_clock [all_clocks]
    }
  }
  set_mode [lindex $modes 0]
}
