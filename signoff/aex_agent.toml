include = "signoff/aex_agent.limits.toml"
design = "designs/aex_agent.json"

[vars]
level = "build/aex_agent"

[files]
synth = "$level/synth/netlist.v"
def = "$level/final/aex_agent.def"
gds = "$level/final/aex_agent.gds"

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

# PORT BUDGETS
# The specification's measured budgets, from the release 1.4 hierarchy.
[[timing.port]]
name = ["*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in", "link_up", "req_credit", "rsp_valid", "rsp_data", "cmp_credit"]
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["core_rst_n", "part_id", "run_phase", "rb_req"]
modes = ["shift"]
input_ns = [0.033, 3.0]

[[timing.port]]
name = ["rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank", "trace_agent"]
modes = ["shift"]
input_ns = [0.085, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
input_ns = [0.0, 0.382]

[[timing.port]]
name = ["scan_out"]
output_ns = [0.0, 0.382]

[[timing.port]]
name = ["req_valid", "req_data", "rsp_credit"]
modes = ["func"]
output_ns = [-0.008, 0.384]

[[timing.port]]
name = ["init_done", "run_done", "drained", "readback_done", "ort_busy"]
modes = ["func"]
output_ns = [-0.003, 0.558]

[[timing.port]]
name = ["rb_ack", "rb_error", "rb_rdata"]
modes = ["func"]
output_ns = [0.0, 0.575]

[[timing.port]]
name = ["link_up", "req_credit", "rsp_valid", "rsp_data"]
modes = ["func"]
input_ns = [0.0, 0.219]

[[timing.port]]
name = ["core_rst_n", "part_id", "run_phase", "rb_req"]
modes = ["func"]
input_ns = [0.033, 0.344]

[[timing.port]]
name = ["rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank", "trace_agent"]
modes = ["func"]
input_ns = [0.085, 0.605]

[[timing.port]]
name = ["cmp_valid", "cmp_data"]
modes = ["func"]
output_ns = [0.0, 0.665]

[[timing.port]]
name = ["cmp_credit"]
modes = ["func"]
input_ns = [0.0, 0.57]

[[timing.port]]
name = ["ev_valid", "ev_data"]
modes = ["func"]
output_ns = [-0.041, 0.583]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rsp_data[0]", "rsp_data[1]", "rsp_data[2]"]
reason = "the response's opcode echo is not kept: each completion takes the opcode from its own outstanding-request entry"

[[allow]]
what = "unread_input"
names = ["trace_bank", "test_mode"]
reason = "bank retirements are traced by the checker, not the agents; the partition has no asynchronous reset or test bypass for test_mode to select"
