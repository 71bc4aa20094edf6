# times in ps, loads in fF

# the functional core_clk period in ps, which bounds the asynchronous inputs as in functional mode
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 888.9}]

# core_clk
create_clock -name core_clk -period 10000 [get_ports core_clk]

# lane clocks and reg_clk
# these clocks are defined so that their ports are constrained, but the clock muxes do not pass them in shift mode
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx${lane}_fclk -period 10000 [get_ports rx${lane}_fclk]
}
create_clock -name reg_clk -period 10000 [get_ports reg_clk]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# shift mode
# test_mode at 1 puts every flop on core_clk through the lane and register port clock muxes
set_case_analysis 1 [get_ports test_mode]
# scan_en at 1 holds every scan flop on its scan input
set_case_analysis 1 [get_ports scan_en]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the sram macros have a typical view only, so they get twice the derate of the cells
set sram_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_64x28}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.2 [all_outputs]

source /opt/signoff/sdc.tcl

# ports
# every flop is on core_clk, so every data port is timed against it. the budget is a quarter of the period,
# because the tx dividers and the falling-edge lane flops launch half a period late.
set outside [at_mean_arrival core_clk]
set data_inputs [get_ports {scan_in[*] reg_req reg_we reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$outside -max 2500 $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs
set_output_delay {*}$outside -max 2500 [all_outputs]
set_output_delay {*}$outside -min 0 [all_outputs]

# asynchronous inputs
set asynchronous_inputs [get_ports {xoff core_rst_n rx_rst_n reg_rst_n}]
# xoff and the resets are asynchronous, so each reaches its synchronizer within one functional core_clk period,
# as in functional mode
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
# the synchronizers resolve any hold miss on these inputs
set_false_path -hold -from $asynchronous_inputs

# lane capture inputs
# in shift mode the readout chips' lanes have no timing relation to core_clk, and with scan_en at 1 every capture
# flop takes its scan input (the kit's SDFH and SDFL cells hold !SI when SE is 1), so the rx pins are asynchronous
# inputs here and get the same bound as the others. make check_scan_select proves on the final layout that the scan
# enable of each capture flop is scan_en through buffers alone.
set lane_inputs [get_ports {rx*_data[*] rx*_frame}]
set_max_delay $core_period -ignore_clock_latency -from $lane_inputs
# scan_en keeps every capture flop on its scan input, so no rx pin value is taken in this mode
set_false_path -hold -from $lane_inputs
