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
# The specification's measured budgets, from the release 1.4 hierarchy. Inputs that the top's
# registers reach late even at FF carry a hold budget.
[[timing.port]]
name = ["*"]
modes = ["shift"]
output_pct = [0.0, 30.0]

[[timing.port]]
name = ["scan_en", "test_mode", "scan_in"]
modes = ["shift"]
input_pct = [0.0, 30.0]

[[timing.port]]
name = ["core_rst_n", "run_phase", "rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank", "trace_agent"]
modes = ["shift"]
input_ns = [0.041, 3.0]

[[timing.port]]
name = ["rb_req"]
modes = ["shift"]
input_ns = [0.151, 3.0]

[[timing.port]]
name = ["cmp0_valid", "cmp0_data", "cmp3_valid", "cmp3_data"]
modes = ["shift"]
input_ns = [0.163, 3.0]

[[timing.port]]
name = ["cmp1_valid", "cmp1_data", "cmp2_valid", "cmp2_data"]
modes = ["shift"]
input_ns = [0.034, 3.0]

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
name = ["clear_done", "idle", "compare_done", "compare_pass"]
modes = ["func"]
output_ns = [0.0, 0.352]

[[timing.port]]
name = ["rb_ack", "rb_error", "rb_rdata"]
modes = ["func"]
output_ns = [0.0, 0.369]

[[timing.port]]
name = ["core_rst_n", "run_phase", "rb_write", "rb_addr", "rb_wdata", "trace_mode", "trace_bank", "trace_agent"]
modes = ["func"]
input_ns = [0.041, 0.302]

[[timing.port]]
name = ["rb_req"]
modes = ["func"]
input_ns = [0.151, 0.452]

[[timing.port]]
name = ["cmp0_valid", "cmp0_data", "cmp3_valid", "cmp3_data"]
modes = ["func"]
input_ns = [0.163, 0.712]

[[timing.port]]
name = ["cmp1_valid", "cmp1_data", "cmp2_valid", "cmp2_data"]
modes = ["func"]
input_ns = [0.034, 0.233]

[[timing.port]]
name = ["cmp*_credit"]
modes = ["func"]
output_ns = [0.0, 0.675]

[[timing.port]]
name = ["ev_valid", "ev_data"]
modes = ["func"]
output_ns = [0.0, 0.372]

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["rb_wdata[9]", "rb_wdata[10]", "rb_wdata[11]", "rb_wdata[12]", "rb_wdata[13]", "rb_wdata[14]", "rb_wdata[15]", "rb_wdata[16]", "rb_wdata[17]", "rb_wdata[18]", "rb_wdata[19]", "rb_wdata[20]", "rb_wdata[21]", "rb_wdata[22]", "rb_wdata[23]", "rb_wdata[24]", "rb_wdata[25]", "rb_wdata[26]", "rb_wdata[27]", "rb_wdata[28]", "rb_wdata[29]", "rb_wdata[30]", "rb_wdata[31]"]
reason = "the checker's only writable register, RING_INDEX, holds nine bits; the register bus is 32 bits wide at every block"

[[allow]]
what = "unread_input"
names = ["trace_agent", "test_mode"]
reason = "the checker traces bank retirements and its own errors, never one agent's issues; it has no asynchronous reset or test bypass for test_mode to select"
