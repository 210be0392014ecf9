name,figure,value
rdc_tile,cell_area_um2,2449.32
rdc_tile,core_area_um2,3541.04
rdc_tile,die_area_um2,3814.57
rdc_tile,excepted_endpoints,0
rdc_tile,exceptions,2
rdc_tile,hold_slack_ns,0.008578
rdc_tile,period_ns,0.68
rdc_tile,power_mw,12.6626
rdc_tile,setup_slack_ns,0.006113
rdc_tile,synth_cells,14630
rdc_tile,timed_endpoints,9936
rdc_tile,wire_length_um,66666.6
