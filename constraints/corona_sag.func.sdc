# times in ps, loads in fF

# periods
# core_clk runs at 888.9 ps (1.125 GHz), or at the level's period in ps, which its make and its sign-off
# configuration give as CORE_PERIOD_PS. each figure below that follows from the period is computed from it.
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 888.9}]
# the rx lanes carry one bit a core_clk period on each edge of a forwarded clock of twice the period
set unit_interval $core_period
set lane_period [expr {2 * $unit_interval}]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]

# rx lane clocks
foreach lane {0 1 2 3 4 5 6 7} {
    create_clock -name rx${lane}_fclk -period $lane_period [get_ports rx${lane}_fclk]
}

# tx forwarded clocks
# the dividers toggle on the falling edge of core_clk, so each forwarded clock rises at edge 2 of core_clk.
# the clock is created on the output port, since one on the divider output stops the clock tree builder.
foreach lane {0 1} {
    create_generated_clock -name tx${lane}_fclk -source [get_ports core_clk] -master_clock core_clk \
        -edges {2 4 6} [get_ports tx${lane}_fclk]
}
# with ideal clocks a forwarded clock would switch at its pin with no delay, although it lags core_clk by the
# divider and the port buffer (about 110 and 60 ps at SS). this estimate stands in until the tree is built.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
    set_clock_latency -source 170 [get_clocks {tx0_fclk tx1_fclk}]
}

# reg_clk
create_clock -name reg_clk -period 20000 [get_ports reg_clk]

# uncertainty
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# functional mode
# test_mode at 0 selects each lane clock and reg_clk at their clock muxes
set_case_analysis 0 [get_ports test_mode]
# scan_en at 0 holds every scan flop on its functional input
set_case_analysis 0 [get_ports scan_en]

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
# every output is loaded like a tx pin, a 3 fF pin over 30 um of wire at 0.173 fF/um
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 8.2 [all_outputs]

source /opt/signoff/sdc.tcl

# rx lanes
# center-aligned ddr, valid before and after both rx_fclk edges at the pins for a window that keeps its share of
# the unit interval: 200 ps of 888.9 ps, 180 ps of 800 ps. data may change from the window's end to the unit
# interval less the window before the next edge, rounded up to a whole ps (689 ps of 888.9, 620 of 800).
set rx_window [expr {round(200.0 * $unit_interval / 888.9)}]
set rx_late [expr {int(ceil($unit_interval - $rx_window))}]
foreach lane {0 1 2 3 4 5 6 7} {
    set lane_inputs [get_ports [list rx${lane}_data[*] rx${lane}_frame]]
    set_input_delay -clock rx${lane}_fclk -max $rx_late $lane_inputs
    set_input_delay -clock rx${lane}_fclk -min $rx_window $lane_inputs
    set_input_delay -clock rx${lane}_fclk -clock_fall -add_delay -max $rx_late $lane_inputs
    set_input_delay -clock rx${lane}_fclk -clock_fall -add_delay -min $rx_window $lane_inputs
}

# tx lanes
# data and frame launch on the rising edge of core_clk and must be valid 330 ps each side of both tx_fclk edges
foreach lane {0 1} {
    set lane_outputs [get_ports [list tx${lane}_data[*] tx${lane}_frame]]
    set_output_delay -clock tx${lane}_fclk -max 330 $lane_outputs
    set_output_delay -clock tx${lane}_fclk -min -330 $lane_outputs
    set_output_delay -clock tx${lane}_fclk -clock_fall -add_delay -max 330 $lane_outputs
    set_output_delay -clock tx${lane}_fclk -clock_fall -add_delay -min -330 $lane_outputs
}

# register port
set outside [at_mean_arrival reg_clk]
set register_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$outside -max 10000 $register_inputs
set_input_delay {*}$outside -min 0 $register_inputs
set_output_delay {*}$outside -max 10000 $register_outputs
set_output_delay {*}$outside -min 0 $register_outputs

# scan ports
# the scan ports are idle in this mode, but are timed like any core_clk port at half the period, in whole ps
set scan_budget [expr {int($core_period / 2)}]
set outside [at_mean_arrival core_clk]
set_input_delay {*}$outside -max $scan_budget [get_ports {scan_in[*]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$outside -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]

# asynchronous inputs
set asynchronous_inputs [get_ports {xoff core_rst_n rx_rst_n reg_rst_n}]
# xoff and the resets are asynchronous, so each reaches its synchronizer within one core_clk period
set_max_delay $core_period -ignore_clock_latency -from $asynchronous_inputs
# the synchronizers resolve any hold miss on these inputs
set_false_path -hold -from $asynchronous_inputs

# rx lane crossings
foreach lane {0 1 2 3 4 5 6 7} {
    # gray pointers, ready flags and fifo words cross within one core_clk period, the shorter of the two periods
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks rx${lane}_fclk] -to [get_clocks core_clk]
    # the read pointer and read ready flag cross within one core_clk period
    set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx${lane}_fclk]
    # the lane clocks are asynchronous to core_clk, so there is no hold relation
    set_false_path -hold -from [get_clocks rx${lane}_fclk] -to [get_clocks core_clk]
    # the lane clocks are asynchronous to core_clk, so there is no hold relation
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx${lane}_fclk]
}

# register port crossings
# the request level and the held address and data cross within one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
# the acknowledge level and the held read data cross within one core_clk period
set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
# reg_clk is asynchronous to core_clk, so there is no hold relation
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
# reg_clk is asynchronous to core_clk, so there is no hold relation
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
