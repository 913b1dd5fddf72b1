name,figure,value
rule_check_engine,bench_flag_latency_extra_cycles,8
rule_check_engine,bench_pixels_per_cycle,16
rule_check_engine,bench_runs_per_line,280
rule_check_engine,cell_area_um2,877402
rule_check_engine,core_area_um2,4.06804e+06
rule_check_engine,die_area_um2,4.1585e+06
rule_check_engine,excepted_endpoints,4070
rule_check_engine,exceptions,8
rule_check_engine,hold_slack_ns,0.067699
rule_check_engine,max_delays_ns,65.5
rule_check_engine,period_ns,8.5
rule_check_engine,power_mw,50.2551
rule_check_engine,setup_slack_ns,0.989424
rule_check_engine,synth_cells,33447
rule_check_engine,timed_endpoints,39734
rule_check_engine,wire_length_um,3.60222e+06
rule_check_engine_eco,bench_flag_latency_extra_cycles,8
rule_check_engine_eco,bench_pixels_per_cycle,16
rule_check_engine_eco,bench_runs_per_line,280
rule_check_engine_eco,cell_area_um2,912574
rule_check_engine_eco,core_area_um2,4.06804e+06
rule_check_engine_eco,die_area_um2,4.1585e+06
rule_check_engine_eco,excepted_endpoints,4070
rule_check_engine_eco,exceptions,8
rule_check_engine_eco,hold_slack_ns,0.108807
rule_check_engine_eco,max_delays_ns,65.5
rule_check_engine_eco,period_ns,8.5
rule_check_engine_eco,power_mw,50.7598
rule_check_engine_eco,setup_slack_ns,0.871999
rule_check_engine_eco,synth_cells,33447
rule_check_engine_eco,timed_endpoints,39734
rule_check_engine_eco,wire_length_um,3.63295e+06
