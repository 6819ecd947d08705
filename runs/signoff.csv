name,figure,value
ldc,bench_shared_pixels_per_cycle,1
ldc,bench_worst_row_pixels_per_cycle,0.9968
ldc,cell_area_um2,12494.3
ldc,core_area_um2,60664.8
ldc,die_area_um2,62855.3
ldc,excepted_endpoints,3424
ldc,exceptions,13
ldc,hold_slack_ns,0.013479
ldc,max_delays_ns,1
ldc,period_ns,1
ldc,power_mw,37.3498
ldc,setup_slack_ns,0.063827
ldc,synth_cells,53789
ldc,timed_endpoints,68359
ldc,wire_length_um,735681
ldc-1100,bench_shared_pixels_per_cycle,1
ldc-1100,bench_worst_row_pixels_per_cycle,0.9968
ldc-1100,cell_area_um2,12413.3
ldc-1100,core_area_um2,60664.8
ldc-1100,die_area_um2,62855.3
ldc-1100,excepted_endpoints,3424
ldc-1100,exceptions,13
ldc-1100,hold_slack_ns,0.012623
ldc-1100,max_delays_ns,0.909
ldc-1100,period_ns,0.909
ldc-1100,power_mw,39.8682
ldc-1100,setup_slack_ns,0.040631
ldc-1100,synth_cells,54726
ldc-1100,timed_endpoints,68359
ldc-1100,wire_length_um,752522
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
ldc-compact,cell_area_um2,12288.8
ldc-compact,core_area_um2,43138.8
ldc-compact,die_area_um2,48817.5
ldc-compact,excepted_endpoints,3424
ldc-compact,exceptions,13
ldc-compact,hold_slack_ns,0.010417
ldc-compact,max_delays_ns,1
ldc-compact,period_ns,1
ldc-compact,power_mw,36.9259
ldc-compact,setup_slack_ns,0.038304
ldc-compact,synth_cells,53789
ldc-compact,timed_endpoints,68317
ldc-compact,wire_length_um,738180
ldc-mask,bench_shared_pixels_per_cycle,1
ldc-mask,bench_worst_row_pixels_per_cycle,0.9968
ldc-mask,cell_area_um2,12494.3
ldc-mask,core_area_um2,60664.8
ldc-mask,die_area_um2,62855.3
ldc-mask,excepted_endpoints,3488
ldc-mask,exceptions,13
ldc-mask,hold_slack_ns,0.013479
ldc-mask,max_delays_ns,1
ldc-mask,period_ns,1
ldc-mask,power_mw,37.3306
ldc-mask,setup_slack_ns,0.063827
ldc-mask,synth_cells,53746
ldc-mask,timed_endpoints,68419
ldc-mask,wire_length_um,751474
ldc_array,cell_area_um2,0
ldc_array,core_area_um2,254284
ldc_array,die_area_um2,254284
ldc_array,excepted_endpoints,32
ldc_array,exceptions,8
ldc_array,hold_slack_ns,-0.156129
ldc_array,max_delays_ns,1
ldc_array,period_ns,1
ldc_array,power_mw,149.399
ldc_array,setup_slack_ns,-0.081784
ldc_array,synth_cells,0
ldc_array,timed_endpoints,1784
ldc_array,wire_length_um,854.368
ldc_array-1100,cell_area_um2,0
ldc_array-1100,core_area_um2,254284
ldc_array-1100,die_area_um2,254284
ldc_array-1100,excepted_endpoints,32
ldc_array-1100,exceptions,8
ldc_array-1100,hold_slack_ns,-0.152432
ldc_array-1100,max_delays_ns,0.909
ldc_array-1100,period_ns,0.909
ldc_array-1100,power_mw,159.473
ldc_array-1100,setup_slack_ns,-0.188248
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
ldc_array-compact,core_area_um2,197688
ldc_array-compact,die_area_um2,197688
ldc_array-compact,excepted_endpoints,32
ldc_array-compact,exceptions,8
ldc_array-compact,hold_slack_ns,-0.165512
ldc_array-compact,max_delays_ns,1
ldc_array-compact,period_ns,1
ldc_array-compact,power_mw,147.704
ldc_array-compact,setup_slack_ns,-0.164599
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
