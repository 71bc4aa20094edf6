# functional mode, read after the scan chains are stitched

# core_clk period in ps, as in the functional constraints
set core_period [expr {[info exists ::env(CORE_PERIOD_PS)] ? $::env(CORE_PERIOD_PS) : 888.9}]

# scan inputs of the scan flops
# the timer applies the setup and hold checks of SI on the ASAP7 scan flops whatever SE holds, so every chain
# hop would be timed as a functional path although scan_en is 0 by case analysis in this mode. the paths are
# false because with scan_en at 0 every scan flop takes D: sign-off's equivalence check proves the final netlist
# against the RTL with scan_en held at 0, and the sequential equivalence check (make seq_equivalence) proves the
# placed netlist against the synthesized one with scan_en and test_mode held at 0. a hop can join two clocks,
# such as reg_clk and a lane clock, which have no period in common, so each SI path keeps a bound of one core_clk
# period in place of its setup check, and its hold check is dropped.
set scan_inputs [get_pins -hierarchical */SI]
set_max_delay $core_period -ignore_clock_latency -to $scan_inputs
set_false_path -hold -to $scan_inputs

# scan inputs from the scan_in ports
# the first hop of each chain starts at its scan_in port, whose delay counts from a register's clock arrival once
# the tree stands, and -ignore_clock_latency leaves that arrival in. the bound of these hops therefore adds the
# specification's 350 ps of core_clk insertion to the one core_clk period.
set_max_delay [expr {$core_period + 350}] -ignore_clock_latency -from [get_ports {scan_in[*]}] -to $scan_inputs
