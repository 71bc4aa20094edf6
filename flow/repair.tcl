source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] corners.tcl]
read_db $layout_dir/6_cts.odb

# the constraints count port delays from the mean register clock arrival once the tree stands, and drop the
# estimate of the forwarded clocks' latency. shift mode puts every register on core_clk, the lane registers
# behind their clock muxes, so its hold is repaired together with the functional mode.
set ::clock_tree_built 1
read_modes {func shift}

source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

# the trees stay as built
set clock_cells [get_cells -quiet {clock_* clkbuf_* port_buffer_core_clk port_buffer_rx*_fclk port_buffer_reg_clk}]
set_dont_touch $clock_cells

# the inbound data paths stay as built, a pin, its port buffer and the capture flops, so that the bits of a lane
# keep matched delays
set inbound_buffers [get_cells {port_buffer_rx*_data_* port_buffer_rx*_frame}]
set_dont_touch $inbound_buffers
set_dont_touch [get_nets -of_objects [get_pins -of_objects $inbound_buffers]]

# every other port keeps the buffer that sign-off asks for. repair removed some of them as it rebuffered (xoff,
# the resets, tx data), which left xoff driving its synchronizer and a hold buffer driving each tx pin.
set_dont_touch [get_cells port_buffer_*]
estimate_parasitics -placement
set_shift_hold_references

# the scan_en port drives the first level of its buffer tree across the whole core, and repair leaves the
# nets of ports under case analysis alone unless told. it rebuilt that net with inverter pairs once the clock
# gates' test enables had joined the tree, which the scan-select check refuses, so inverters are barred meanwhile
# and the net is held again after.
unset_dont_touch [get_nets scan_en]
set inverters [get_lib_cells */INVx*]
set_dont_use $inverters
repair_design -case_ports
unset_dont_use $inverters
set_dont_use $dont_use
set_dont_touch [get_nets scan_en]

# repairs in both modes at both corners
# the tx data and frame paths are left to the eco stage for hold. on placement estimates they read about 20 ps
# worse at FF in shift mode than after extraction, and each buffer added early costs the tx window its delay.
set tx_output_nets [tx_output_nets]
set_dont_touch $tx_output_nets
repair_timing -setup -setup_margin $repair_setup_margin
repair_timing -hold -hold_margin $repair_hold_margin
unset_dont_touch $tx_output_nets

# outbound recentering
# a level may put delay cells ahead of the port buffer of each tx data and frame pin, so that the data change
# later against tx_fclk and its edges fall nearer the middle of the decoder's window. the cells are held like the
# port buffers, so that later repairs keep them.
if {[llength $tx_data_delay_cells] > 0} {
  source [file join [file dirname [info script]] clock_cells.tcl]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach buffer [get_cells {port_buffer_tx*_data_* port_buffer_tx*_frame}] {
    set inst [$block findInst [get_full_name $buffer]]
    set input [$inst findITerm A]
    set x [expr {double([[$inst getBBox] xCenter]) / $dbu}]
    set y [expr {double([[$inst getBBox] yCenter]) / $dbu}]
    set net [$input getNet]
    # the next scan flop and any other load of the beat flop's output move behind a buffer of their own, so that
    # hold repair of the scan hop pads that branch and not the path to the pin
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [[$driver getMaster] isSequential]} {
      error "the port buffer [$inst getName] is not driven through an inverter"
    }
    set beat_net [[$driver findITerm A] getNet]
    set others [lsearch -all -inline -not -exact [inputs_on $beat_net] [$driver findITerm A]]
    if {[llength $others] > 0} {
      lassign [centroid $others] side_x side_y
      move_loads $others [add_buffer $tx_scan_side_buffer tx_side_[$inst getName] $side_x $side_y $beat_net]
    }
    set index 0
    foreach cell $tx_data_delay_cells {
      set net [add_buffer $cell tx_delay_${index}_[$inst getName] $x $y $net]
      [$block findInst tx_delay_${index}_[$inst getName]] setDoNotTouch 1
      incr index
    }
    $inst setDoNotTouch 0
    move_loads [list $input] $net
    $inst setDoNotTouch 1
  }
  puts "outbound recentering: $tx_data_delay_cells ahead of [llength [get_cells {port_buffer_tx*_data_* port_buffer_tx*_frame}]] tx pins"
}
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

source [file join [file dirname [info script]] corner_report.tcl]
report_corners repair

write_db $layout_dir/7_repair.odb
