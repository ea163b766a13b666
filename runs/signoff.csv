name,figure,value
rcc,bench_busy_end_ns,15690.3
rcc,bench_busy_start_ns,4571.15
rcc,bench_cycles,16248
rcc,bench_idle_end_ns,18067.8
rcc,bench_idle_start_ns,15843.8
rcc,bench_requests_per_cycle,1
rcc,cell_area_um2,10529
rcc,core_area_um2,25854
rcc,die_area_um2,27856
rcc,excepted_endpoints,4
rcc,exceptions,6
rcc,hold_slack_ns,-0.006847
rcc,max_delays_ns,0.5
rcc,period_ns,1.111
rcc,power_mw,53.1093
rcc,setup_slack_ns,0.001041
rcc,synth_cells,60413
rcc,timed_endpoints,46824
rcc,wire_length_um,650374
