name,figure,value
ulverston_crf,bench_cycles,30375
ulverston_crf,bench_pixels_per_lane_cycle,0.5394
ulverston_crf,cell_area_um2,13099.1
ulverston_crf,core_area_um2,40835
ulverston_crf,die_area_um2,41736.7
ulverston_crf,excepted_endpoints,7856
ulverston_crf,exceptions,18
ulverston_crf,hold_slack_ns,0.006078
ulverston_crf,max_delays_ns,16
ulverston_crf,period_ns,1
ulverston_crf,power_mw,73.3045
ulverston_crf,setup_slack_ns,0.027248
ulverston_crf,synth_cells,65050
ulverston_crf,timed_endpoints,81211
ulverston_crf,wire_length_um,552058
