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
detailed_placement
optimize_mirroring
global_connect
estimate_parasitics -placement

source [file join [file dirname [info script]] corner_report.tcl]
report_corners repair

write_db $layout_dir/7_repair.odb
