name,figure,value
potoroo_seg,bench_latency_cycles,13331
potoroo_seg,bench_pixels_per_kcycle,1000
potoroo_seg,cell_area_um2,1.08736e+06
potoroo_seg,core_area_um2,5.45189e+06
potoroo_seg,die_area_um2,5.55663e+06
potoroo_seg,excepted_endpoints,5106
potoroo_seg,exceptions,7
potoroo_seg,hold_slack_ns,0.020731
potoroo_seg,max_delays_ns,68.474
potoroo_seg,period_ns,8.474
potoroo_seg,power_mw,74.1064
potoroo_seg,setup_slack_ns,0.072348
potoroo_seg,synth_cells,39136
potoroo_seg,timed_endpoints,42704
potoroo_seg,wire_length_um,2.94606e+06
