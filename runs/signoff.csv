name,figure,value
plcrx_lane,bench_ahb_read_max_hclk_cycles,9
plcrx_lane,bench_ahb_read_min_hclk_cycles,8
plcrx_lane,bench_ahb_write_max_hclk_cycles,9
plcrx_lane,bench_ahb_write_min_hclk_cycles,8
plcrx_lane,bench_cycles,110103
plcrx_lane,bench_g3_frame_cycles,9033
plcrx_lane,bench_sample_rate_msps,11.607
plcrx_lane,cell_area_um2,582456
plcrx_lane,core_area_um2,5.07994e+06
plcrx_lane,die_area_um2,5.18222e+06
plcrx_lane,excepted_endpoints,3772
plcrx_lane,exceptions,10
plcrx_lane,hold_slack_ns,0.050571
plcrx_lane,logic_power_mw,13.6177
plcrx_lane,max_delays_ns,62.82
plcrx_lane,period_ns,12.82
plcrx_lane,power_mw,123.589
plcrx_lane,setup_slack_ns,0.159959
plcrx_lane,synth_cells,37956
plcrx_lane,timed_endpoints,40437
plcrx_lane,wire_length_um,2.69961e+06
plcrx_lane_eco,bench_ahb_read_max_hclk_cycles,9
plcrx_lane_eco,bench_ahb_read_min_hclk_cycles,8
plcrx_lane_eco,bench_ahb_write_max_hclk_cycles,9
plcrx_lane_eco,bench_ahb_write_min_hclk_cycles,8
plcrx_lane_eco,bench_cycles,110103
plcrx_lane_eco,bench_g3_frame_cycles,9033
plcrx_lane_eco,bench_sample_rate_msps,11.607
plcrx_lane_eco,cell_area_um2,610952
plcrx_lane_eco,core_area_um2,5.07994e+06
plcrx_lane_eco,die_area_um2,5.18222e+06
plcrx_lane_eco,excepted_endpoints,3774
plcrx_lane_eco,exceptions,10
plcrx_lane_eco,hold_slack_ns,0.063862
plcrx_lane_eco,logic_power_mw,14.7174
plcrx_lane_eco,max_delays_ns,62.82
plcrx_lane_eco,period_ns,12.82
plcrx_lane_eco,power_mw,124.701
plcrx_lane_eco,setup_slack_ns,0.612402
plcrx_lane_eco,synth_cells,37740
plcrx_lane_eco,timed_endpoints,40437
plcrx_lane_eco,wire_length_um,2.72871e+06
