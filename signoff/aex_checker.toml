include = "signoff/aex_checker.limits.toml"
design = "designs/aex_checker.json"

[files]
synth = "build/aex_checker/synth/netlist.v"
def = "build/aex_checker/final/aex_checker.def"
gds = "build/aex_checker/final/aex_checker.gds"

[[mode]]
name = "func"
sdc = ["constraints/aex_checker.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/aex_checker.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after placement; in func scan_en and test_mode are 0"

# PORT BUDGETS
# Split from the top's budgets in the specification's port budget section.
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.382]
output_ns = [0.0, 0.382]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["cmp*_valid", "cmp*_data"]
modes = ["func"]
input_ns = [0.0, 0.68]

[[timing.port]]
name = ["cmp*_credit"]
modes = ["func"]
output_ns = [0.0, 0.68]

[[timing.port]]
name = ["ev_valid", "ev_data"]
modes = ["func"]
output_ns = [0.0, 0.409]
