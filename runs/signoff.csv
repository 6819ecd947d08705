name,figure,value
ldc,bench_shared_pixels_per_cycle,1
ldc,bench_worst_row_pixels_per_cycle,0.9968
ldc,cell_area_um2,12191.2
ldc,core_area_um2,60664.8
ldc,die_area_um2,62855.3
ldc,excepted_endpoints,3410
ldc,exceptions,14
ldc,hold_slack_ns,0.00963
ldc,max_delays_ns,1
ldc,period_ns,1
ldc,power_mw,37.1798
ldc,setup_slack_ns,0.057203
ldc,synth_cells,53682
ldc,timed_endpoints,68069
ldc,wire_length_um,731102
