name,figure,value
plcrx_lane,bench_cycles,110035
plcrx_lane,bench_sample_rate_msps,11.614
plcrx_lane,cell_area_um2,494424
plcrx_lane,core_area_um2,5.07994e+06
plcrx_lane,die_area_um2,5.18222e+06
plcrx_lane,excepted_endpoints,3670
plcrx_lane,exceptions,10
plcrx_lane,hold_slack_ns,0.101796
plcrx_lane,max_delays_ns,62.82
plcrx_lane,period_ns,12.82
plcrx_lane,power_mw,129.364
plcrx_lane,setup_slack_ns,0.264434
plcrx_lane,synth_cells,36084
plcrx_lane,timed_endpoints,35989
plcrx_lane,wire_length_um,2.51174e+06
