name,figure,value
ldc,bench_shared_pixels_per_cycle,1
ldc,bench_worst_row_pixels_per_cycle,0.9968
ldc,cell_area_um2,12245.8
ldc,core_area_um2,60664.8
ldc,die_area_um2,62855.3
ldc,excepted_endpoints,3408
ldc,exceptions,13
ldc,hold_slack_ns,0.01065
ldc,max_delays_ns,1
ldc,period_ns,1
ldc,power_mw,37.4907
ldc,setup_slack_ns,0.029563
ldc,synth_cells,53682
ldc,timed_endpoints,68343
ldc,wire_length_um,734774
ldc-1100,bench_shared_pixels_per_cycle,1
ldc-1100,bench_worst_row_pixels_per_cycle,0.9968
ldc-1100,cell_area_um2,12089
ldc-1100,core_area_um2,60664.8
ldc-1100,die_area_um2,62855.3
ldc-1100,excepted_endpoints,3408
ldc-1100,exceptions,13
ldc-1100,hold_slack_ns,0.005581
ldc-1100,max_delays_ns,0.909
ldc-1100,period_ns,0.909
ldc-1100,power_mw,41.2261
ldc-1100,setup_slack_ns,0.030438
ldc-1100,synth_cells,53990
ldc-1100,timed_endpoints,68343
ldc-1100,wire_length_um,747480
ldc-1100-mask,bench_shared_pixels_per_cycle,1
ldc-1100-mask,bench_worst_row_pixels_per_cycle,0.9968
ldc-1100-mask,cell_area_um2,12089
ldc-1100-mask,core_area_um2,60664.8
ldc-1100-mask,die_area_um2,62855.3
ldc-1100-mask,excepted_endpoints,3472
ldc-1100-mask,exceptions,13
ldc-1100-mask,hold_slack_ns,0.005878
ldc-1100-mask,max_delays_ns,0.909
ldc-1100-mask,period_ns,0.909
ldc-1100-mask,power_mw,41.1938
ldc-1100-mask,setup_slack_ns,0.030677
ldc-1100-mask,synth_cells,54092
ldc-1100-mask,timed_endpoints,68403
ldc-1100-mask,wire_length_um,761465
ldc-compact,bench_shared_pixels_per_cycle,1
ldc-compact,bench_worst_row_pixels_per_cycle,0.9968
ldc-compact,cell_area_um2,12173.5
ldc-compact,core_area_um2,43159.1
ldc-compact,die_area_um2,48838.2
ldc-compact,excepted_endpoints,3408
ldc-compact,exceptions,13
ldc-compact,hold_slack_ns,0.00755
ldc-compact,max_delays_ns,1
ldc-compact,period_ns,1
ldc-compact,power_mw,37.5073
ldc-compact,setup_slack_ns,0.042949
ldc-compact,synth_cells,53682
ldc-compact,timed_endpoints,68301
ldc-compact,wire_length_um,724526
ldc-mask,bench_shared_pixels_per_cycle,1
ldc-mask,bench_worst_row_pixels_per_cycle,0.9968
ldc-mask,cell_area_um2,12245.8
ldc-mask,core_area_um2,60664.8
ldc-mask,die_area_um2,62855.3
ldc-mask,excepted_endpoints,3472
ldc-mask,exceptions,13
ldc-mask,hold_slack_ns,0.01073
ldc-mask,max_delays_ns,1
ldc-mask,period_ns,1
ldc-mask,power_mw,37.4598
ldc-mask,setup_slack_ns,0.029859
ldc-mask,synth_cells,54059
ldc-mask,timed_endpoints,68403
ldc-mask,wire_length_um,750354
ldc_array,cell_area_um2,0
ldc_array,core_area_um2,254284
ldc_array,die_area_um2,254284
ldc_array,excepted_endpoints,32
ldc_array,exceptions,8
ldc_array,hold_slack_ns,-0.173863
ldc_array,max_delays_ns,1
ldc_array,period_ns,1
ldc_array,power_mw,149.963
ldc_array,setup_slack_ns,-0.147777
ldc_array,synth_cells,0
ldc_array,timed_endpoints,1784
ldc_array,wire_length_um,854.368
ldc_array-1100,cell_area_um2,0
ldc_array-1100,core_area_um2,254284
ldc_array-1100,die_area_um2,254284
ldc_array-1100,excepted_endpoints,32
ldc_array-1100,exceptions,8
ldc_array-1100,hold_slack_ns,-0.159026
ldc_array-1100,max_delays_ns,0.909
ldc_array-1100,period_ns,0.909
ldc_array-1100,power_mw,164.905
ldc_array-1100,setup_slack_ns,-0.196051
ldc_array-1100,synth_cells,0
ldc_array-1100,timed_endpoints,1784
ldc_array-1100,wire_length_um,854.368
ldc_array-1100-mask,cell_area_um2,0
ldc_array-1100-mask,core_area_um2,254284
ldc_array-1100-mask,die_area_um2,254284
ldc_array-1100-mask,excepted_endpoints,32
ldc_array-1100-mask,exceptions,8
ldc_array-1100-mask,hold_slack_ns,-0.164816
ldc_array-1100-mask,max_delays_ns,0.909
ldc_array-1100-mask,period_ns,0.909
ldc_array-1100-mask,power_mw,164.775
ldc_array-1100-mask,setup_slack_ns,-0.201731
ldc_array-1100-mask,synth_cells,0
ldc_array-1100-mask,timed_endpoints,1784
ldc_array-1100-mask,wire_length_um,854.368
ldc_array-compact,cell_area_um2,0
ldc_array-compact,core_area_um2,197772
ldc_array-compact,die_area_um2,197772
ldc_array-compact,excepted_endpoints,32
ldc_array-compact,exceptions,8
ldc_array-compact,hold_slack_ns,-0.139177
ldc_array-compact,max_delays_ns,1
ldc_array-compact,period_ns,1
ldc_array-compact,power_mw,150.029
ldc_array-compact,setup_slack_ns,-0.12471
ldc_array-compact,synth_cells,0
ldc_array-compact,timed_endpoints,1784
ldc_array-compact,wire_length_um,854.368
ldc_array-mask,cell_area_um2,0
ldc_array-mask,core_area_um2,254284
ldc_array-mask,die_area_um2,254284
ldc_array-mask,excepted_endpoints,32
ldc_array-mask,exceptions,8
ldc_array-mask,hold_slack_ns,-0.174284
ldc_array-mask,max_delays_ns,1
ldc_array-mask,period_ns,1
ldc_array-mask,power_mw,149.839
ldc_array-mask,setup_slack_ns,-0.147927
ldc_array-mask,synth_cells,0
ldc_array-mask,timed_endpoints,1784
ldc_array-mask,wire_length_um,854.368
