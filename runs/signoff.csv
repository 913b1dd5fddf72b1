name,figure,value
rule_check_engine,bench_flag_latency_extra_cycles,8
rule_check_engine,bench_pixels_per_cycle,16
rule_check_engine,bench_runs_per_line,280
rule_check_engine,cell_area_um2,744779
rule_check_engine,core_area_um2,4.06804e+06
rule_check_engine,die_area_um2,4.1585e+06
rule_check_engine,excepted_endpoints,3552
rule_check_engine,exceptions,8
rule_check_engine,hold_slack_ns,0.099893
rule_check_engine,max_delays_ns,65.5
rule_check_engine,period_ns,8.5
rule_check_engine,power_mw,58.8347
rule_check_engine,setup_slack_ns,0.982238
rule_check_engine,synth_cells,31014
rule_check_engine,timed_endpoints,32852
rule_check_engine,wire_length_um,2.74547e+06
