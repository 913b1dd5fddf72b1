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
rule_check_engine_133m,bench_flag_latency_extra_cycles,8
rule_check_engine_133m,bench_pixels_per_cycle,16
rule_check_engine_133m,bench_runs_per_line,280
rule_check_engine_133m,cell_area_um2,921198
rule_check_engine_133m,core_area_um2,4.06804e+06
rule_check_engine_133m,die_area_um2,4.1585e+06
rule_check_engine_133m,excepted_endpoints,4070
rule_check_engine_133m,exceptions,8
rule_check_engine_133m,hold_slack_ns,0.090535
rule_check_engine_133m,max_delays_ns,62.5
rule_check_engine_133m,period_ns,7.5
rule_check_engine_133m,power_mw,58.6121
rule_check_engine_133m,setup_slack_ns,0.278805
rule_check_engine_133m,synth_cells,33403
rule_check_engine_133m,timed_endpoints,39734
rule_check_engine_133m,wire_length_um,3.74402e+06
rule_check_engine_133m_timeout,bench_flag_latency_extra_cycles,8
rule_check_engine_133m_timeout,bench_pixel_latency_cycles,3815
rule_check_engine_133m_timeout,bench_pixels_per_cycle,16
rule_check_engine_133m_timeout,bench_runs_per_line,280
rule_check_engine_133m_timeout,cell_area_um2,1.0096e+06
rule_check_engine_133m_timeout,core_area_um2,4.06804e+06
rule_check_engine_133m_timeout,die_area_um2,4.1585e+06
rule_check_engine_133m_timeout,excepted_endpoints,4132
rule_check_engine_133m_timeout,exceptions,8
rule_check_engine_133m_timeout,hold_slack_ns,0.066172
rule_check_engine_133m_timeout,max_delays_ns,62.5
rule_check_engine_133m_timeout,period_ns,7.5
rule_check_engine_133m_timeout,power_mw,57.1529
rule_check_engine_133m_timeout,setup_slack_ns,0.283396
rule_check_engine_133m_timeout,synth_cells,33960
rule_check_engine_133m_timeout,timed_endpoints,39896
rule_check_engine_133m_timeout,wire_length_um,3.97785e+06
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
rule_check_engine_timeout,bench_flag_latency_extra_cycles,8
rule_check_engine_timeout,bench_pixels_per_cycle,16
rule_check_engine_timeout,bench_runs_per_line,280
rule_check_engine_timeout,cell_area_um2,998326
rule_check_engine_timeout,core_area_um2,4.06804e+06
rule_check_engine_timeout,die_area_um2,4.1585e+06
rule_check_engine_timeout,excepted_endpoints,4132
rule_check_engine_timeout,exceptions,8
rule_check_engine_timeout,hold_slack_ns,0.093952
rule_check_engine_timeout,max_delays_ns,65.5
rule_check_engine_timeout,period_ns,8.5
rule_check_engine_timeout,power_mw,52.1577
rule_check_engine_timeout,setup_slack_ns,0.658108
rule_check_engine_timeout,synth_cells,34083
rule_check_engine_timeout,timed_endpoints,39896
rule_check_engine_timeout,wire_length_um,3.82468e+06
