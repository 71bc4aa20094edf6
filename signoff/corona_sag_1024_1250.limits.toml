# corona_sag_1024_1250, the derivative at 1,024 stabilizers closed at a 1.25 GHz core_clk, in its die and pins
kind = "block"
kit = "asap7"

# twice the estimate of 49,000 instances at the planned size, because synthesis settings alone move the count by half
cells = 98000

[limits]
ir_drop_pct = 3.0

# sram power for the drop analysis, scaled from 1.125 to 1.25 GHz
[power]
macro_mw = { fakeram_256x128 = 3.333, fakeram7_64x28 = 0.667 }

# signals on M1 to M7, power mesh on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# scan shift, every flop on the core_clk pin
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

# functional clocks at the slow corner, from a 5.0 GS/s sample clock divided by 4
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.8
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "rx*_fclk"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

# forwarded clocks and their dividers, core_clk divided by 2
[[timing.clock]]
name = "tx*"
modes = ["func"]
period_ns = 1.6
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.027]

# inbound lanes, center-aligned DDR with an 800 ps unit interval, valid 180 ps before and after each rx_fclk edge
# at the pins
[[timing.port]]
name = ["rx*_data*", "rx*_frame"]
modes = ["func"]
input_ns = [0.180, 0.620]
both_edges = true
against = "pin"

# outbound lanes, valid 330 ps before and after each tx_fclk edge at the pins, as at 1.125 GHz
# load is the 3 fF PHY pin and 30 um of wire at 0.173 fF/um
[[timing.port]]
name = ["tx*_data*", "tx*_frame"]
modes = ["func"]
output_ns = [-0.330, 0.330]
both_edges = true
against = "pin"
load_ff = 8.2

[[timing.port]]
name = "tx*_fclk"
modes = ["func"]
load_ff = 8.2

# register port, half the reg_clk period outside the block
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# throughput and latency from the testbench's workload run
[[goal]]
figure = "bench_lost_records"
max = 0

[[goal]]
figure = "round_in_excess_cycles"
value = "bench_round_in_cycles - bench_stabilizers / 8"
max = 0

[[goal]]
figure = "round_out_excess_cycles"
value = "bench_round_out_cycles - bench_stabilizers / 16"
max = 3

[[goal]]
figure = "bench_max_latency_cycles"
max = 16

# the derivative's frozen die, 214.272 by 133.920 um, so that the grade takes the same place on the chip
[[goal]]
figure = "die_area_um2"
max = 28695.4
