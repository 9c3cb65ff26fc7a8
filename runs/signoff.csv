name,figure,value
ulverston_crf,bench_cycles,30375
ulverston_crf,bench_pixels_per_lane_cycle,0.5394
ulverston_crf,cell_area_um2,13171.3
ulverston_crf,core_area_um2,40835
ulverston_crf,die_area_um2,41736.7
ulverston_crf,excepted_endpoints,7874
ulverston_crf,exceptions,18
ulverston_crf,hold_slack_ns,0.008769
ulverston_crf,max_delays_ns,16
ulverston_crf,period_ns,1
ulverston_crf,power_mw,61.2227
ulverston_crf,setup_slack_ns,0.095274
ulverston_crf,synth_cells,67403
ulverston_crf,timed_endpoints,81364
ulverston_crf,wire_length_um,571342
ulverston_crf_1067,bench_cycles,30390
ulverston_crf_1067,bench_pixels_per_lane_cycle,0.5391
ulverston_crf_1067,cell_area_um2,13171.3
ulverston_crf_1067,core_area_um2,40835
ulverston_crf_1067,die_area_um2,41736.7
ulverston_crf_1067,excepted_endpoints,7874
ulverston_crf_1067,exceptions,18
ulverston_crf_1067,hold_slack_ns,0.008769
ulverston_crf_1067,max_delays_ns,16.9375
ulverston_crf_1067,period_ns,0.9375
ulverston_crf_1067,power_mw,64.6585
ulverston_crf_1067,setup_slack_ns,0.032774
ulverston_crf_1067,synth_cells,67403
ulverston_crf_1067,timed_endpoints,81364
ulverston_crf_1067,wire_length_um,571342
