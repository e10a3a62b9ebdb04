name,figure,value
lewes_ra,bench_fails_per_kcycle,2000
lewes_ra,bench_kill_latency_cycles,11
lewes_ra,bench_window_from_ns,20089
lewes_ra,bench_window_to_ns,50161
lewes_ra,cell_area_um2,585244
lewes_ra,core_area_um2,4.84581e+06
lewes_ra,die_area_um2,4.89829e+06
lewes_ra,excepted_endpoints,3382
lewes_ra,exceptions,21
lewes_ra,hold_slack_ns,0.069635
lewes_ra,max_delays_ns,107.518
lewes_ra,period_ns,7.518
lewes_ra,power_mw,127.556
lewes_ra,setup_slack_ns,0.807464
lewes_ra,synth_cells,18007
lewes_ra,timed_endpoints,43344
lewes_ra,wire_length_um,2.70052e+06
lewes_ra_150,bench_fails_per_kcycle,2000
lewes_ra_150,bench_kill_latency_cycles,11
lewes_ra_150,bench_window_from_ns,17833
lewes_ra_150,bench_window_to_ns,44497
lewes_ra_150,cell_area_um2,599403
lewes_ra_150,core_area_um2,4.84581e+06
lewes_ra_150,die_area_um2,4.89829e+06
lewes_ra_150,excepted_endpoints,3404
lewes_ra_150,exceptions,21
lewes_ra_150,hold_slack_ns,0.071013
lewes_ra_150,max_delays_ns,106.666
lewes_ra_150,period_ns,6.666
lewes_ra_150,power_mw,144.743
lewes_ra_150,setup_slack_ns,0.294996
lewes_ra_150,synth_cells,18042
lewes_ra_150,timed_endpoints,43449
lewes_ra_150,wire_length_um,2.66282e+06
lewes_ra_150_eco,bench_fails_per_kcycle,2000
lewes_ra_150_eco,bench_kill_latency_cycles,11
lewes_ra_150_eco,bench_window_from_ns,17833
lewes_ra_150_eco,bench_window_to_ns,44497
lewes_ra_150_eco,cell_area_um2,599403
lewes_ra_150_eco,core_area_um2,4.84581e+06
lewes_ra_150_eco,die_area_um2,4.89829e+06
lewes_ra_150_eco,excepted_endpoints,3406
lewes_ra_150_eco,exceptions,21
lewes_ra_150_eco,hold_slack_ns,0.070861
lewes_ra_150_eco,max_delays_ns,106.666
lewes_ra_150_eco,period_ns,6.666
lewes_ra_150_eco,power_mw,144.754
lewes_ra_150_eco,setup_slack_ns,0.294874
lewes_ra_150_eco,synth_cells,18118
lewes_ra_150_eco,timed_endpoints,43455
lewes_ra_150_eco,wire_length_um,2.66881e+06
lewes_ra_150b,bench_fails_per_kcycle,2000
lewes_ra_150b,bench_kill_latency_cycles,11
lewes_ra_150b,bench_window_from_ns,17833
lewes_ra_150b,bench_window_to_ns,44497
lewes_ra_150b,cell_area_um2,602355
lewes_ra_150b,core_area_um2,4.84581e+06
lewes_ra_150b,die_area_um2,4.89829e+06
lewes_ra_150b,excepted_endpoints,3406
lewes_ra_150b,exceptions,21
lewes_ra_150b,hold_slack_ns,0.068781
lewes_ra_150b,max_delays_ns,106.666
lewes_ra_150b,period_ns,6.666
lewes_ra_150b,power_mw,114.417
lewes_ra_150b,setup_slack_ns,0.326255
lewes_ra_150b,synth_cells,18083
lewes_ra_150b,timed_endpoints,43458
lewes_ra_150b,wire_length_um,2.72478e+06
lewes_ra_150b2,bench_fails_per_kcycle,2000
lewes_ra_150b2,bench_kill_latency_cycles,11
lewes_ra_150b2,bench_window_from_ns,17833
lewes_ra_150b2,bench_window_to_ns,44497
lewes_ra_150b2,cell_area_um2,605137
lewes_ra_150b2,core_area_um2,4.84581e+06
lewes_ra_150b2,die_area_um2,4.89829e+06
lewes_ra_150b2,excepted_endpoints,3408
lewes_ra_150b2,exceptions,21
lewes_ra_150b2,hold_slack_ns,0.072862
lewes_ra_150b2,max_delays_ns,106.666
lewes_ra_150b2,period_ns,6.666
lewes_ra_150b2,power_mw,115.046
lewes_ra_150b2,setup_slack_ns,0.355554
lewes_ra_150b2,synth_cells,18206
lewes_ra_150b2,timed_endpoints,43473
lewes_ra_150b2,wire_length_um,2.69341e+06
lewes_ra_150q,bench_fails_per_kcycle,2000
lewes_ra_150q,bench_kill_latency_cycles,11
lewes_ra_150q,bench_window_from_ns,17833
lewes_ra_150q,bench_window_to_ns,44497
lewes_ra_150q,cell_area_um2,604925
lewes_ra_150q,core_area_um2,4.19613e+06
lewes_ra_150q,die_area_um2,4.2457e+06
lewes_ra_150q,excepted_endpoints,3408
lewes_ra_150q,exceptions,21
lewes_ra_150q,hold_slack_ns,0.072187
lewes_ra_150q,max_delays_ns,106.666
lewes_ra_150q,period_ns,6.666
lewes_ra_150q,power_mw,113.285
lewes_ra_150q,setup_slack_ns,0.383526
lewes_ra_150q,synth_cells,18206
lewes_ra_150q,timed_endpoints,43473
lewes_ra_150q,wire_length_um,2.25857e+06
lewes_ra_150r2,bench_fails_per_kcycle,2000
lewes_ra_150r2,bench_kill_latency_cycles,11
lewes_ra_150r2,bench_window_from_ns,17833
lewes_ra_150r2,bench_window_to_ns,44497
lewes_ra_150r2,cell_area_um2,607579
lewes_ra_150r2,core_area_um2,3.39853e+06
lewes_ra_150r2,die_area_um2,3.44695e+06
lewes_ra_150r2,excepted_endpoints,3408
lewes_ra_150r2,exceptions,21
lewes_ra_150r2,hold_slack_ns,0.067336
lewes_ra_150r2,max_delays_ns,106.666
lewes_ra_150r2,period_ns,6.666
lewes_ra_150r2,power_mw,90.107
lewes_ra_150r2,setup_slack_ns,0.28285
lewes_ra_150r2,synth_cells,18128
lewes_ra_150r2,timed_endpoints,43473
lewes_ra_150r2,wire_length_um,2.47024e+06
lewes_ra_eco,bench_fails_per_kcycle,2000
lewes_ra_eco,bench_kill_latency_cycles,11
lewes_ra_eco,bench_window_from_ns,20089
lewes_ra_eco,bench_window_to_ns,50161
lewes_ra_eco,cell_area_um2,586897
lewes_ra_eco,core_area_um2,4.84581e+06
lewes_ra_eco,die_area_um2,4.89829e+06
lewes_ra_eco,excepted_endpoints,3404
lewes_ra_eco,exceptions,21
lewes_ra_eco,hold_slack_ns,0.069635
lewes_ra_eco,max_delays_ns,107.518
lewes_ra_eco,period_ns,7.518
lewes_ra_eco,power_mw,127.56
lewes_ra_eco,setup_slack_ns,0.473258
lewes_ra_eco,synth_cells,18092
lewes_ra_eco,timed_endpoints,43443
lewes_ra_eco,wire_length_um,2.73199e+06
ra_lane,bench_fails_per_kcycle,2000
ra_lane,bench_kill_latency_cycles,11
ra_lane,bench_window_from_ns,20089
ra_lane,bench_window_to_ns,50161
ra_lane,cell_area_um2,157196
ra_lane,core_area_um2,625311
ra_lane,die_area_um2,646478
ra_lane,excepted_endpoints,210
ra_lane,exceptions,9
ra_lane,hold_slack_ns,0.103071
ra_lane,max_delays_ns,41.518
ra_lane,period_ns,7.518
ra_lane,power_mw,26.4119
ra_lane,setup_slack_ns,0.725538
ra_lane,synth_cells,4787
ra_lane,timed_endpoints,10496
ra_lane,wire_length_um,687631
ra_lane_150,bench_fails_per_kcycle,2000
ra_lane_150,bench_kill_latency_cycles,11
ra_lane_150,bench_window_from_ns,17833
ra_lane_150,bench_window_to_ns,44497
ra_lane_150,cell_area_um2,163004
ra_lane_150,core_area_um2,625311
ra_lane_150,die_area_um2,646478
ra_lane_150,excepted_endpoints,210
ra_lane_150,exceptions,9
ra_lane_150,hold_slack_ns,0.095466
ra_lane_150,max_delays_ns,40.666
ra_lane_150,period_ns,6.666
ra_lane_150,power_mw,29.9213
ra_lane_150,setup_slack_ns,0.182282
ra_lane_150,synth_cells,4799
ra_lane_150,timed_endpoints,10500
ra_lane_150,wire_length_um,696504
ra_lane_150b,bench_fails_per_kcycle,2000
ra_lane_150b,bench_kill_latency_cycles,11
ra_lane_150b,bench_window_from_ns,17833
ra_lane_150b,bench_window_to_ns,44497
ra_lane_150b,cell_area_um2,169309
ra_lane_150b,core_area_um2,625311
ra_lane_150b,die_area_um2,646478
ra_lane_150b,excepted_endpoints,210
ra_lane_150b,exceptions,9
ra_lane_150b,hold_slack_ns,0.074095
ra_lane_150b,max_delays_ns,40.666
ra_lane_150b,period_ns,6.666
ra_lane_150b,power_mw,22.3761
ra_lane_150b,setup_slack_ns,0.180595
ra_lane_150b,synth_cells,5132
ra_lane_150b,timed_endpoints,11261
ra_lane_150b,wire_length_um,729857
ra_lane_150b2,bench_fails_per_kcycle,2000
ra_lane_150b2,bench_kill_latency_cycles,11
ra_lane_150b2,bench_window_from_ns,17833
ra_lane_150b2,bench_window_to_ns,44497
ra_lane_150b2,cell_area_um2,173914
ra_lane_150b2,core_area_um2,646560
ra_lane_150b2,die_area_um2,668234
ra_lane_150b2,excepted_endpoints,212
ra_lane_150b2,exceptions,9
ra_lane_150b2,hold_slack_ns,0.060946
ra_lane_150b2,max_delays_ns,40.666
ra_lane_150b2,period_ns,6.666
ra_lane_150b2,power_mw,22.3507
ra_lane_150b2,setup_slack_ns,0.42926
ra_lane_150b2,synth_cells,5137
ra_lane_150b2,timed_endpoints,11289
ra_lane_150b2,wire_length_um,659576
ra_lane_150r2,bench_fails_per_kcycle,2000
ra_lane_150r2,bench_kill_latency_cycles,11
ra_lane_150r2,bench_window_from_ns,17833
ra_lane_150r2,bench_window_to_ns,44497
ra_lane_150r2,cell_area_um2,136965
ra_lane_150r2,core_area_um2,458359
ra_lane_150r2,die_area_um2,475534
ra_lane_150r2,excepted_endpoints,198
ra_lane_150r2,exceptions,9
ra_lane_150r2,hold_slack_ns,0.072919
ra_lane_150r2,max_delays_ns,40.666
ra_lane_150r2,period_ns,6.666
ra_lane_150r2,power_mw,15.922
ra_lane_150r2,setup_slack_ns,0.548932
ra_lane_150r2,synth_cells,3941
ra_lane_150r2,timed_endpoints,9204
ra_lane_150r2,wire_length_um,477653
