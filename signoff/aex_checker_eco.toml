include = ["signoff/aex_checker.limits.toml", "signoff/aex_checker.shared.toml"]
name = "aex_checker_eco"
design = "designs/aex_checker_eco.json"

[vars]
level = "build/aex_checker_eco"
base = "build/aex_checker"

# The metal fix is proved against the synthesis of the patched RTL.
[files]
synth = "build/patched/synth/netlist.v"
def = "$level/final/aex_checker.def"
gds = "$level/final/aex_checker.gds"

# TRACE_LOST BENCH
# The patch's checker bench drives losses in the cycle of a clearing write and either side.
[[extra_bench]]
top = "aex_checker_trace_lost_tb"
files = ["build/patched/tree/tb/aex_checker_trace_lost_tb.sv"]

# FROZEN BASE
[frozen]
start = "$base/final/aex_checker.def"
keep = ["base_layers", "placement", "clock_tree", "pins", "pin_order", "outline"]
reason = "the fix rewires spare cells that the base placed, so only metal and via layers change; the netlist gains the fix's connections"
