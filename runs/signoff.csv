name,figure,value
fri_engine,bench_cycles,6548
fri_engine,bench_fold_latency,9
fri_engine,bench_round_cycles,268
fri_engine,bench_workload_end_ns,22106
fri_engine,bench_workload_start_ns,16154
fri_engine,cell_area_um2,6388.2
fri_engine,core_area_um2,261798
fri_engine,die_area_um2,264148
fri_engine,excepted_endpoints,587
fri_engine,exceptions,22
fri_engine,hold_slack_ns,0.009941
fri_engine,max_delays_ns,0.909
fri_engine,period_ns,0.909
fri_engine,power_mw,460.02
fri_engine,setup_slack_ns,0.001725
fri_engine,synth_cells,22962
fri_engine,timed_endpoints,44145
fri_engine,wire_length_um,1.36221e+06
fri_lane,bench_cycles,6548
fri_lane,bench_fold_latency,9
fri_lane,bench_round_cycles,268
fri_lane,bench_workload_end_ns,22106
fri_lane,bench_workload_start_ns,16154
fri_lane,cell_area_um2,3903.98
fri_lane,core_area_um2,20207.9
fri_lane,die_area_um2,20345.7
fri_lane,excepted_endpoints,0
fri_lane,exceptions,0
fri_lane,hold_slack_ns,0.006751
fri_lane,period_ns,0.909
fri_lane,power_mw,54.654
fri_lane,setup_slack_ns,0.009302
fri_lane,synth_cells,22447
fri_lane,timed_endpoints,22116
fri_lane,wire_length_um,223623
