name,figure,value
rx_timing,bench_cycles,4424
rx_timing,bench_idle_end_ns,2208.5
rx_timing,bench_idle_start_ns,710.5
rx_timing,bench_limit_recovery_cycles,9027
rx_timing,bench_limit_recovery_cycles_windup,10080
rx_timing,bench_load_end_ns,4394.5
rx_timing,bench_load_start_ns,336
rx_timing,bench_lock_acquire_cycles,6536
rx_timing,bench_samples_per_cycle,32
rx_timing,cell_area_um2,1443.96
rx_timing,core_area_um2,108836
rx_timing,die_area_um2,109372
rx_timing,excepted_endpoints,476
rx_timing,exceptions,8
rx_timing,hold_slack_ns,0.002477
rx_timing,max_delays_ns,1
rx_timing,period_ns,1
rx_timing,power_mw,283.646
rx_timing,setup_slack_ns,0.006825
rx_timing,synth_cells,6903
rx_timing,timed_endpoints,15180
rx_timing,wire_length_um,115462
rx_timing-eco,bench_cycles,4424
rx_timing-eco,bench_idle_end_ns,2208.5
rx_timing-eco,bench_idle_start_ns,710.5
rx_timing-eco,bench_limit_recovery_cycles,9027
rx_timing-eco,bench_limit_recovery_cycles_windup,10080
rx_timing-eco,bench_load_end_ns,4394.5
rx_timing-eco,bench_load_start_ns,336
rx_timing-eco,bench_lock_acquire_cycles,6536
rx_timing-eco,bench_samples_per_cycle,32
rx_timing-eco,cell_area_um2,1465.35
rx_timing-eco,core_area_um2,108836
rx_timing-eco,die_area_um2,109372
rx_timing-eco,excepted_endpoints,476
rx_timing-eco,exceptions,8
rx_timing-eco,hold_slack_ns,0.001825
rx_timing-eco,max_delays_ns,1
rx_timing-eco,period_ns,1
rx_timing-eco,power_mw,282.779
rx_timing-eco,setup_slack_ns,0.004409
rx_timing-eco,synth_cells,7089
rx_timing-eco,timed_endpoints,15177
rx_timing-eco,wire_length_um,128336
rx_timing_tile,bench_cycles,4424
rx_timing_tile,bench_idle_end_ns,2208.5
rx_timing_tile,bench_idle_start_ns,710.5
rx_timing_tile,bench_load_end_ns,4394.5
rx_timing_tile,bench_load_start_ns,336
rx_timing_tile,bench_lock_acquire_cycles,6536
rx_timing_tile,bench_samples_per_cycle,32
rx_timing_tile,cell_area_um2,3577.65
rx_timing_tile,core_area_um2,5285.89
rx_timing_tile,die_area_um2,5623.84
rx_timing_tile,excepted_endpoints,0
rx_timing_tile,exceptions,2
rx_timing_tile,hold_slack_ns,0.00295
rx_timing_tile,period_ns,1
rx_timing_tile,power_mw,17.3415
rx_timing_tile,setup_slack_ns,0.001313
rx_timing_tile,synth_cells,25630
rx_timing_tile,timed_endpoints,9236
rx_timing_tile,wire_length_um,130893
