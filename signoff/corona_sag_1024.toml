include = "signoff/corona_sag_1024.limits.toml"
design = "build/corona_sag_1024/design.json"

[files]
synth = "build/corona_sag_1024/synth/corona_sag_1024.v"
def = "build/corona_sag_1024/layout/corona_sag_1024.final.def"
gds = "build/corona_sag_1024/layout/corona_sag_1024.gds"

# the scan constraints name the SI pins, which the netlist has only from the scan swap of the layout on
[[mode]]
name = "func"
sdc = ["constraints/corona_sag.func.sdc", "constraints/corona_sag.scan.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/corona_sag.shift.sdc"]

# every input is driven by a BUFx4, every output carries the tx pins' 8.2 fF
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 8.2

# scan ports are idle in func but timed against core_clk at half the period
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.444]
output_ns = [0.0, 0.444]

# in shift every data port is timed against core_clk at a quarter of the 10 ns period
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# the layout swaps the flops for scan flops and stitches them into chains from scan_in to scan_out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the layout after synthesis, and the RTL ties scan_out low"

[[macro]]
name = "fakeram7_64x28"
model = ["sim/fakeram7_64x28.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

# structure that is there by design
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches (DLLx1), open while the clock is low, where a scan chain enters a later clock branch or meets its falling-edge flops"

[[allow]]
what = "unread_input"
names = ["rx*_data[0]"]
reason = "bit 0 of a record is the spare bit, which the specification ignores, so synthesis removed its capture flops"

[[allow]]
what = "unread_input"
names = ["reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register or map word is wider than 28 bits, so write data bits 31 to 28 are ignored"

# workload run of the testbench for the activity
[power]
workload = "test=workload"

# asynchronous inputs
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["xoff"]
to = ["u_event_packer.u_xoff_sync.chain"]
reason = "xoff comes from the decoder with no clock and is taken by two core_clk flops"

# resets in functional mode
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n"]
to = ["u_core_reset_sync.chain", "g_lane[*].u_rx_fifo.u_write_reset.chain"]
reason = "core_rst_n is asserted at any time and released through the core_clk synchronizer and each lane's write side synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rx_rst_n"]
to = ["g_lane[*].u_rx_fifo.u_write_reset.chain"]
reason = "rx_rst_n is asserted at any time and released through each lane's write side synchronizer"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["reg_rst_n"]
to = ["u_reg_port.u_reg_reset.chain"]
reason = "reg_rst_n is asserted at any time and released through the reg_clk synchronizer"

# the read side takes rx_rst_n as a level through a plain two-flop synchronizer, so both of its edges are
# synchronous to core_clk
[[crossing]]
scheme = "synchroniser"
modes = ["func"]
from = ["rx_rst_n"]
to = ["g_lane[*].u_rx_fifo.u_rx_reset_sync.chain"]
reason = "rx_rst_n seen by the read side of each lane FIFO through two core_clk flops"

# lane fifos
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_fifo.write_gray", "g_lane[*].u_rx_fifo.read_gray"]
to = ["g_lane[*].u_rx_fifo.u_write_gray_sync.chain", "g_lane[*].u_rx_fifo.u_read_gray_sync.chain"]
reason = "4-bit Gray pointers, one bit changes per step, each through two flops of the reading clock"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_rx_fifo.u_write_reset.chain", "g_lane[*].u_rx_fifo.read_ready"]
to = ["g_lane[*].u_rx_fifo.u_write_ready_sync.chain", "g_lane[*].u_rx_fifo.u_read_ready_sync.chain"]
reason = "each side's ready flag is a level that the other side takes through two flops"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_rx_fifo.entries"]
to = ["g_lane[*].u_rx_fifo.rec_data", "g_lane[*].u_rx_fifo.rec_valid", "g_lane[*].u_rx_fifo.fall_beat"]
reason = "a FIFO word is read only after the synchronized write pointer shows it written, and is not rewritten until the synchronized read pointer has passed it"

# register port
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_port.acknowledge"]
to = ["u_reg_port.u_request_sync.chain", "u_reg_port.u_acknowledge_sync.chain"]
reason = "four-phase request and acknowledge levels, each through two flops of the other clock"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.hold_write", "u_reg_port.hold_address", "u_reg_port.hold_data"]
to = ["u_reg_port.access_write", "u_reg_port.access_addr", "u_reg_port.access_wdata"]
reason = "the access is held by the handshake from before the request rises until the acknowledge is seen, and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.read_hold"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held from before the acknowledge rises until the next access, and taken on the synchronized acknowledge"

# test controls
[[crossing]]
scheme = "static"
from = ["test_mode"]
reason = "test_mode is set before a test starts and held for its whole length, and is 0 in functional operation"

# shift mode
[[crossing]]
scheme = "other"
modes = ["shift"]
from = ["core_rst_n", "rx_rst_n", "reg_rst_n"]
reason = "no chain flop has an asynchronous reset, scan_en at 1 bypasses every synchronous reset, and every clock gate is open on scan_en, so a reset during shift moves only the reset synchronizers, which are in no chain"
