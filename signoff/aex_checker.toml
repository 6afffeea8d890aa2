include = ["signoff/aex_checker.limits.toml", "signoff/aex_checker.shared.toml"]
design = "designs/aex_checker.json"

[vars]
level = "build/aex_checker"

[files]
synth = "$level/synth/netlist.v"
def = "$level/final/aex_checker.def"
gds = "$level/final/aex_checker.gds"
