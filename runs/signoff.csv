name,figure,value
rdc_tile,cell_area_um2,2436.61
rdc_tile,core_area_um2,3541.04
rdc_tile,die_area_um2,3814.57
rdc_tile,excepted_endpoints,0
rdc_tile,exceptions,2
rdc_tile,hold_slack_ns,0.006641
rdc_tile,period_ns,0.68
rdc_tile,power_mw,10.8104
rdc_tile,setup_slack_ns,0.011268
rdc_tile,synth_cells,14240
rdc_tile,timed_endpoints,9974
rdc_tile,wire_length_um,68030.1
rdc_tile_1600,cell_area_um2,2501.64
rdc_tile_1600,core_area_um2,3541.04
rdc_tile_1600,die_area_um2,3814.57
rdc_tile_1600,excepted_endpoints,0
rdc_tile_1600,exceptions,2
rdc_tile_1600,hold_slack_ns,0.008282
rdc_tile_1600,period_ns,0.625
rdc_tile_1600,power_mw,11.9059
rdc_tile_1600,setup_slack_ns,0.014951
rdc_tile_1600,synth_cells,14821
rdc_tile_1600,timed_endpoints,9974
rdc_tile_1600,wire_length_um,70823.2
rdc_top,bench_loop_latency_cycles,15
rdc_top,bench_samples_per_cycle,12
rdc_top,cell_area_um2,4082.31
rdc_top,core_area_um2,77176.1
rdc_top,die_area_um2,78453.5
rdc_top,excepted_endpoints,0
rdc_top,exceptions,1
rdc_top,hold_slack_ns,0.008791
rdc_top,period_ns,0.68
rdc_top,power_mw,149.593
rdc_top,setup_slack_ns,0.007844
rdc_top,synth_cells,19157
rdc_top,timed_endpoints,27057
rdc_top,wire_length_um,372250
rdc_top_1600,bench_loop_latency_cycles,15
rdc_top_1600,bench_samples_per_cycle,12
rdc_top_1600,cell_area_um2,4376.22
rdc_top_1600,core_area_um2,77176.1
rdc_top_1600,die_area_um2,78453.5
rdc_top_1600,excepted_endpoints,0
rdc_top_1600,exceptions,1
rdc_top_1600,hold_slack_ns,0.007484
rdc_top_1600,period_ns,0.625
rdc_top_1600,power_mw,165.896
rdc_top_1600,setup_slack_ns,0.004923
rdc_top_1600,synth_cells,19193
rdc_top_1600,timed_endpoints,27057
rdc_top_1600,wire_length_um,374107
rdc_top_eco,bench_loop_latency_cycles,15
rdc_top_eco,bench_samples_per_cycle,12
rdc_top_eco,cell_area_um2,3961.36
rdc_top_eco,core_area_um2,77176.1
rdc_top_eco,die_area_um2,78453.5
rdc_top_eco,excepted_endpoints,0
rdc_top_eco,exceptions,1
rdc_top_eco,hold_slack_ns,0.008857
rdc_top_eco,period_ns,0.68
rdc_top_eco,power_mw,155.085
rdc_top_eco,setup_slack_ns,0.00907
rdc_top_eco,synth_cells,20496
rdc_top_eco,timed_endpoints,27335
rdc_top_eco,wire_length_um,347007
