kind = "block"
kit = "asap7"
cells = 48000                       # twice the planned 24,000

[limits]
ir_drop_pct = 1.5                   # the partition's share of the 3% per rail; the top holds the other 1.5%

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]                             # the workload that power is judged on, fixed with the locked bench
workload = "test=workload"
mode = "func"
corner = "TT"

[power.macro_mw]
fakeregfile_128x64 = 3.0
fakeram7_256x32 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 235.44 x 99.36 um
max = 23394
