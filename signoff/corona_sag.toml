include = "signoff/corona_sag.limits.toml"
design = "design.json"

[files]
synth = "build/synth/corona_sag.v"
def = "build/layout/corona_sag.final.def"
gds = "build/layout/corona_sag.gds"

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
