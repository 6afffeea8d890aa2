rtl/aex_pkg.sv
rtl/agent/aex_agent.sv
rtl/agent/aex_agent_cas_table.sv
rtl/agent/aex_agent_core.sv
rtl/agent/aex_agent_draw.sv
rtl/agent/aex_agent_lfsr.sv
rtl/agent/aex_agent_ort.sv
rtl/agent/aex_agent_regs.sv
rtl/agent/aex_agent_trace.sv
rtl/agent/aex_bank_credits.sv
rtl/agent/aex_completion_builder.sv
rtl/agent/aex_completion_ring.sv
rtl/agent/aex_hash_stage1.sv
rtl/agent/aex_hash_stage2.sv
rtl/agent/aex_request_arbiter.sv
rtl/agent/aex_response_buffer.sv
rtl/agent/aex_response_demux.sv
rtl/agent/aex_sram_ring64.sv
rtl/checker/aex_checker.sv
rtl/checker/aex_checker_arbiter.sv
rtl/checker/aex_checker_bank.sv
rtl/checker/aex_checker_clear.sv
rtl/checker/aex_checker_compare.sv
rtl/checker/aex_checker_failed.sv
rtl/checker/aex_checker_ingress.sv
rtl/checker/aex_checker_queue.sv
rtl/checker/aex_checker_regs.sv
rtl/checker/aex_checker_ring.sv
rtl/checker/aex_checker_router.sv
rtl/checker/aex_checker_trace.sv
rtl/checker/aex_sram_bank.sv
rtl/checker/aex_sram_ring.sv
rtl/common/aex_clock_gate.sv
rtl/common/aex_reset_sync.sv
rtl/common/aex_sync.sv
rtl/top/aex_ahb_bridge.sv
rtl/top/aex_link_layer.sv
rtl/top/aex_register_master.sv
rtl/top/aex_reset_distribution.sv
rtl/top/aex_run_controller.sv
rtl/top/aex_scan_gate.sv
rtl/top/aex_top.sv
rtl/top/aex_trace_filter.sv
macros/fakeram7_256x32.sv
macros/fakeram_256x64.sv
macros/fakeregfile_128x64.sv
tb/cells/ICGx1_ASAP7_75t_L.sv
tb/aex_tb_pkg.sv
tb/aex_tb_fabric.sv
tb/aex_tb_scoreboard.sv
tb/aex_tb_trace_monitor.sv
tb/aex_tb_ahb_master.sv
tb/aex_tb_watchdog.sv
tb/aex_tb.sv
