name,figure,value
aex_agent,bench_atomics_per_cycle,3.064
aex_agent,bench_completion_to_trace_cycles,12
aex_agent,bench_completion_update_cycle_bound,8
aex_agent,bench_cycles,6182
aex_agent,bench_hot_word_completions_per_cycle,1
aex_agent,cell_area_um2,5269.55
aex_agent,core_area_um2,11179.9
aex_agent,die_area_um2,11643
aex_agent,excepted_endpoints,0
aex_agent,exceptions,4
aex_agent,hold_slack_ns,0.010657
aex_agent,period_ns,0.909
aex_agent,power_mw,9.47595
aex_agent,setup_slack_ns,0.027364
aex_agent,synth_cells,29145
aex_agent,timed_endpoints,27180
aex_agent,wire_length_um,217299
aex_checker,bench_atomics_per_cycle,3.064
aex_checker,bench_completion_to_trace_cycles,12
aex_checker,bench_completion_update_cycle_bound,8
aex_checker,bench_cycles,6182
aex_checker,bench_hot_word_completions_per_cycle,1
aex_checker,cell_area_um2,8151.63
aex_checker,core_area_um2,22674.8
aex_checker,die_area_um2,23393.3
aex_checker,excepted_endpoints,0
aex_checker,exceptions,4
aex_checker,hold_slack_ns,0.012142
aex_checker,period_ns,0.909
aex_checker,power_mw,51.9636
aex_checker,setup_slack_ns,0.016507
aex_checker,synth_cells,31129
aex_checker,timed_endpoints,59320
aex_checker,wire_length_um,455840
aex_checker_eco,bench_atomics_per_cycle,3.064
aex_checker_eco,bench_completion_to_trace_cycles,12
aex_checker_eco,bench_completion_update_cycle_bound,8
aex_checker_eco,bench_cycles,6182
aex_checker_eco,bench_hot_word_completions_per_cycle,1
aex_checker_eco,cell_area_um2,8151.63
aex_checker_eco,core_area_um2,22674.8
aex_checker_eco,die_area_um2,23393.3
aex_checker_eco,excepted_endpoints,0
aex_checker_eco,exceptions,4
aex_checker_eco,hold_slack_ns,0.012142
aex_checker_eco,period_ns,0.909
aex_checker_eco,power_mw,51.9638
aex_checker_eco,setup_slack_ns,0.016501
aex_checker_eco,synth_cells,31185
aex_checker_eco,timed_endpoints,59320
aex_checker_eco,wire_length_um,455967
aex_top,bench_atomics_per_cycle,3.064
aex_top,bench_completion_to_trace_cycles,12
aex_top,bench_completion_update_cycle_bound,8
aex_top,bench_cycles,6182
aex_top,bench_hot_word_completions_per_cycle,1
aex_top,cell_area_um2,3796.18
aex_top,core_area_um2,86164.3
aex_top,die_area_um2,88016.5
aex_top,excepted_endpoints,426
aex_top,exceptions,11
aex_top,hold_slack_ns,0.011087
aex_top,max_delays_ns,17.909
aex_top,period_ns,0.909
aex_top,power_mw,99.2544
aex_top,setup_slack_ns,0.024194
aex_top,synth_cells,8896
aex_top,timed_endpoints,18553
aex_top,wire_length_um,462315
aex_top_eco,bench_atomics_per_cycle,3.064
aex_top_eco,bench_completion_to_trace_cycles,12
aex_top_eco,bench_completion_update_cycle_bound,8
aex_top_eco,bench_cycles,6182
aex_top_eco,bench_hot_word_completions_per_cycle,1
aex_top_eco,cell_area_um2,3796.18
aex_top_eco,core_area_um2,86164.3
aex_top_eco,die_area_um2,88016.5
aex_top_eco,excepted_endpoints,426
aex_top_eco,exceptions,11
aex_top_eco,hold_slack_ns,0.011087
aex_top_eco,max_delays_ns,17.909
aex_top_eco,period_ns,0.909
aex_top_eco,power_mw,99.2507
aex_top_eco,setup_slack_ns,0.024194
aex_top_eco,synth_cells,8896
aex_top_eco,timed_endpoints,18553
aex_top_eco,wire_length_um,461995
