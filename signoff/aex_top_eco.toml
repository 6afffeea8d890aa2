include = ["signoff/aex_top.limits.toml", "signoff/aex_top.shared.toml"]
name = "aex_top_eco"
design = "designs/aex_top_eco.json"
patience = 3

[vars]
level = "build/aex_top_eco"
base = "build/aex_top"
checker = "build/aex_checker_eco/final"

# The ECO changes no logic, so its netlist is compared with the base's synthesis.
[files]
synth = "$base/synth/netlist.v"
def = "$level/final/aex_top.def"
gds = "$level/final/aex_top.gds"

[[mode]]
name = "func"
sdc = ["eco/aex_top_eco.sdc"]

[[mode]]
name = "shift"
sdc = ["eco/aex_top_eco.sdc"]

# ECO TARGETS
[[timing.port]]
name = ["mesh*"]
modes = ["func"]
input_ns = [0.0, 0.473]
output_ns = [0.0, 0.473]

# FROZEN BASE
[frozen]
start = "$base/final/aex_top.def"
keep = ["ports", "netlist", "logic", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
except = ["trace_valid", "trace_data*"]
reason = "the trace bus moves from the east edge to the east half of the south edge, so its 73 pins take new shapes and their nets new wires; every cell and the fill stay, so only metal and via layers change"
