include = "signoff/aex_agent.limits.toml"
design = "designs/aex_agent.json"

[files]
synth = "build/aex_agent/synth/netlist.v"
def = "build/aex_agent/final/aex_agent.def"
gds = "build/aex_agent/final/aex_agent.gds"

[[mode]]
name = "func"
sdc = ["constraints/aex_agent.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aex_agent.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; in func scan_en and test_mode are 0"
