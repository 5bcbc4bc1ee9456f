name,figure,value
acs_tile,cell_area_um2,2370.27
acs_tile,core_area_um2,3252.77
acs_tile,die_area_um2,3459.46
acs_tile,excepted_endpoints,0
acs_tile,exceptions,2
acs_tile,hold_slack_ns,0.002132
acs_tile,period_ns,0.952
acs_tile,power_mw,17.1242
acs_tile,setup_slack_ns,0.003613
acs_tile,synth_cells,11824
acs_tile,timed_endpoints,9780
acs_tile,wire_length_um,76693.2
acs_tile_1g16,cell_area_um2,2578.23
acs_tile_1g16,core_area_um2,3252.77
acs_tile_1g16,die_area_um2,3459.46
acs_tile_1g16,excepted_endpoints,0
acs_tile_1g16,exceptions,2
acs_tile_1g16,hold_slack_ns,0.002036
acs_tile_1g16,period_ns,0.86
acs_tile_1g16,power_mw,19.8847
acs_tile_1g16,setup_slack_ns,0.002522
acs_tile_1g16,synth_cells,11824
acs_tile_1g16,timed_endpoints,9780
acs_tile_1g16,wire_length_um,82246.1
motueka_tsd,bench_cycles,3295
motueka_tsd,bench_latency_cycles,267
motueka_tsd,bench_steady_end_ns,2988.8
motueka_tsd,bench_steady_start_ns,552.6
motueka_tsd,bench_steps_per_cycle,16
motueka_tsd,cell_area_um2,2624.14
motueka_tsd,core_area_um2,122225
motueka_tsd,die_area_um2,123002
motueka_tsd,excepted_endpoints,284
motueka_tsd,exceptions,14
motueka_tsd,hold_slack_ns,0.010463
motueka_tsd,max_delays_ns,0.952
motueka_tsd,period_ns,0.952
motueka_tsd,power_mw,373.254
motueka_tsd,setup_slack_ns,0.019595
motueka_tsd,synth_cells,11458
motueka_tsd,throughput_gbaud_eight_copies,134.454
motueka_tsd,timed_endpoints,44586
motueka_tsd,wire_length_um,1.74009e+06
motueka_tsd_1g16,bench_cycles,3314
motueka_tsd_1g16,bench_latency_cycles,267
motueka_tsd_1g16,bench_steady_end_ns,2703.4
motueka_tsd_1g16,bench_steady_start_ns,502.7
motueka_tsd_1g16,bench_steps_per_cycle,16
motueka_tsd_1g16,cell_area_um2,2955.66
motueka_tsd_1g16,core_area_um2,122225
motueka_tsd_1g16,die_area_um2,123002
motueka_tsd_1g16,excepted_endpoints,284
motueka_tsd_1g16,exceptions,14
motueka_tsd_1g16,hold_slack_ns,0.007733
motueka_tsd_1g16,max_delays_ns,0.86
motueka_tsd_1g16,period_ns,0.86
motueka_tsd_1g16,power_mw,429.309
motueka_tsd_1g16,power_mw_seven_copies,3005.16
motueka_tsd_1g16,setup_slack_ns,0.014529
motueka_tsd_1g16,synth_cells,11619
motueka_tsd_1g16,throughput_gbaud_seven_copies,130.233
motueka_tsd_1g16,timed_endpoints,44586
motueka_tsd_1g16,wire_length_um,1.80109e+06
