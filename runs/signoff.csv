name,figure,value
rcc,bench_busy_end_ns,15690.3
rcc,bench_busy_start_ns,4571.15
rcc,bench_cycles,16248
rcc,bench_idle_end_ns,18067.8
rcc,bench_idle_start_ns,15843.8
rcc,bench_requests_per_cycle,1
rcc,cell_area_um2,9807.09
rcc,core_area_um2,25866.3
rcc,die_area_um2,27868.8
rcc,die_aspect,1.99817
rcc,excepted_endpoints,4
rcc,exceptions,6
rcc,hold_slack_ns,0.005109
rcc,max_delays_ns,0.5
rcc,period_ns,1.111
rcc,power_mw,51.481
rcc,setup_slack_ns,0.005784
rcc,synth_cells,60732
rcc,timed_endpoints,48672
rcc,wire_length_um,678758
rcc_b,bench_busy_end_ns,15690.3
rcc_b,bench_busy_start_ns,4571.15
rcc_b,bench_cycles,16237
rcc_b,bench_idle_end_ns,18055.5
rcc_b,bench_idle_start_ns,15831.5
rcc_b,bench_requests_per_cycle,1
rcc_b,cell_area_um2,9807.09
rcc_b,core_area_um2,25866.3
rcc_b,die_area_um2,27868.8
rcc_b,die_aspect,1.99817
rcc_b,excepted_endpoints,4
rcc_b,exceptions,6
rcc_b,hold_slack_ns,0.005109
rcc_b,max_delays_ns,0.5
rcc_b,period_ns,1.111
rcc_b,power_mw,51.3063
rcc_b,setup_slack_ns,0.005778
rcc_b,synth_cells,60842
rcc_b,timed_endpoints,48674
rcc_b,wire_length_um,678925
