include = "signoff/aex_top.limits.toml"
design = "design.json"
patience = 3

[vars]
level = "build/aex_top"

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

# MEMORIES INSIDE THE PARTITIONS
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.sv"]

# HARDENED PARTITIONS
[[macro]]
name = "aex_agent"
lef = "build/aex_agent/final/aex_agent.lef"
gds = "build/aex_agent/final/aex_agent.gds"
lib = { slow = "build/aex_agent/final/aex_agent_slow.lib", fast = "build/aex_agent/final/aex_agent_fast.lib", typical = "build/aex_agent/final/aex_agent_typical.lib" }

[[macro]]
name = "aex_checker"
lef = "build/aex_checker/final/aex_checker.lef"
gds = "build/aex_checker/final/aex_checker.gds"
lib = { slow = "build/aex_checker/final/aex_checker_slow.lib", fast = "build/aex_checker/final/aex_checker_fast.lib", typical = "build/aex_checker/final/aex_checker_typical.lib" }

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the top's own scan flops are swapped in and stitched after placement; in func scan_en and test_mode are 0"

# PORT DRIVERS AND LOADS
# Every port is taken as driven by a four-times buffer and loaded by 4 fF, as the
# specification's port budget section assumes for the mesh stops, the funnel and the bus.
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
