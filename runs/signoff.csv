name,figure,value
gpc_lane,bench_band_cycles,331776
gpc_lane,bench_content_end_ns,1.13215e+07
gpc_lane,bench_content_start_ns,8.53972e+06
gpc_lane,cell_area_um2,391275
gpc_lane,core_area_um2,1.22273e+06
gpc_lane,die_area_um2,1.24309e+06
gpc_lane,excepted_endpoints,8
gpc_lane,exceptions,6
gpc_lane,hold_slack_ns,0.030107
gpc_lane,max_delays_ns,8
gpc_lane,period_ns,8.372
gpc_lane,power_mw,13.474
gpc_lane,setup_slack_ns,0.8206
gpc_lane,synth_cells,12876
gpc_lane,timed_endpoints,15020
gpc_lane,wire_length_um,905673
gpc_top,bench_band_cycles,331776
gpc_top,bench_content_end_ns,1.13215e+07
gpc_top,bench_content_start_ns,8.53972e+06
gpc_top,cell_area_um2,987839
gpc_top,core_area_um2,8.70128e+06
gpc_top,die_area_um2,8.83331e+06
gpc_top,excepted_endpoints,324
gpc_top,exceptions,21
gpc_top,hold_slack_ns,0.046977
gpc_top,max_delays_ns,8
gpc_top,multicycles,3
gpc_top,period_ns,8.372
gpc_top,power_mw,124.003
gpc_top,setup_slack_ns,0.014238
gpc_top,synth_cells,48092
gpc_top,timed_endpoints,37582
gpc_top,wire_length_um,5.80088e+06
