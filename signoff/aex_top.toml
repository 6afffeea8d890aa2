include = ["signoff/aex_top.limits.toml", "signoff/aex_top.shared.toml"]
design = "design.json"
patience = 3

[vars]
level = "build/aex_top"
checker = "build/aex_checker/final"

[files]
synth = "$level/synth/netlist.v"
def = "$level/final/aex_top.def"
gds = "$level/final/aex_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/aex_top.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aex_top.sdc"]
