kind = "block"
kit = "asap7"
cells = 20000                       # twice the top's own planned 10,000

[limits]
ir_drop_pct = 1.5                   # the top's share of the 3% per rail; partitions hold the other 1.5%

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]                             # the workload that power is judged on, fixed with the locked bench
workload = "test=workload"
mode = "func"
corner = "TT"

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.909
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["ahb_hclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.027]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.027]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]                     # the mesh links' budget, and the least that any port has in func
name = ["*"]
input_ns = [0.0, 0.382]
output_ns = [0.0, 0.382]

[[timing.port]]
name = ["trace_*"]
modes = ["func"]
output_ns = [0.0, 0.409]

[[timing.port]]
name = ["ahb_*", "irq"]
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]

[[goal]]
figure = "bench_atomics_per_cycle"  # FIGURE atomics_per_cycle of the workload run
min = 2.8

[[goal]]
figure = "die_area_um2"             # outline fixed at RTL freeze: 740.88 x 118.8 um
max = 88017

[[goal]]
figure = "power_mw"                 # the hierarchy's power on the workload at TT: 126.2 mW at release 1.0, less 10%
max = 113.0
