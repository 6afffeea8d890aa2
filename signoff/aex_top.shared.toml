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

# Each revision names its checker's folder: the ECO revision's checker carries the metal fix.
[[macro]]
name = "aex_checker"
lef = "$checker/aex_checker.lef"
gds = "$checker/aex_checker.gds"
lib = { slow = "$checker/aex_checker_slow.lib", fast = "$checker/aex_checker_fast.lib", typical = "$checker/aex_checker_typical.lib" }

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

# CROSSINGS
# The bridge and the register master exchange a toggle request and acknowledge, each through
# a two-flop synchronizer, and the held address, data and response are taken only when the
# synchronized toggle says they are stable.
[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_bridge.flush_q", "u_ahb_bridge.request_toggle_q", "u_register_master.acknowledge_toggle_q", "u_register_master.flush_acknowledge_q", "u_register_master.ready_count_q[4]", "u_run_controller.irq_request_q"]
reason = "handshake toggles, the flush handshake, the core-ready flag and the interrupt request, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_bridge.write_q", "u_ahb_bridge.wdata_q", "u_ahb_bridge.address_q"]
to = ["u_register_master.captured_write_q", "u_register_master.captured_wdata_q", "u_register_master.captured_address_q"]
reason = "held by the bridge from before the request toggle flips until the acknowledge returns; the core side loads them on the synchronized toggle's edge"

[[crossing]]
scheme = "qualified"
from = ["u_register_master.response_error_q", "u_register_master.response_rdata_q"]
to = ["u_ahb_bridge.hreadyout_q", "u_ahb_bridge.hresp_q", "u_ahb_bridge.state_q", "u_ahb_bridge.hrdata_q"]
reason = "held by the register master from before the acknowledge toggle flips until the next request; the bridge takes them on the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset_distribution.stage1_q", "u_reset_distribution.u_reset_sync.stage1_q"]
modes = ["func"]
reason = "the core reset pin is asynchronous; it enters through the reset synchronizer, and its test-mode bypass is held off in func"

[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_agent*.scan_in", "u_checker.scan_in"]
reason = "scan inputs shift only in shift mode; in func scan_en is 0, so every chain's first SI is unselected"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["ahb_hburst", "ahb_hprot", "ahb_htrans[0]"]
reason = "an AHB-Lite register slave answers every access alike whatever its burst and protection attributes, and tells a transfer from IDLE or BUSY by HTRANS[1] alone"
