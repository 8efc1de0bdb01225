name,figure,value
mtb,bench_lane_clocks_per_pixel_0,20.21
mtb,bench_lane_clocks_per_pixel_1,19.991
mtb,bench_lane_clocks_per_pixel_2,20.226
mtb,bench_lane_clocks_per_pixel_3,19.876
mtb,bench_lane_clocks_per_pixel_4,19.852
mtb,bench_pixels_per_clock,0.2551
mtb,cell_area_um2,2.53627e+06
mtb,core_area_um2,6.67123e+06
mtb,die_area_um2,6.80962e+06
mtb,excepted_endpoints,178
mtb,exceptions,14
mtb,hold_slack_ns,0.071644
mtb,max_delays_ns,30.163
mtb,period_ns,8.163
mtb,power_mw,93.2023
mtb,setup_slack_ns,0.440949
mtb,synth_cells,124352
mtb,timed_endpoints,114368
mtb,wire_length_um,8.5917e+06
mtb-eco,bench_lane_clocks_per_pixel_0,20.21
mtb-eco,bench_lane_clocks_per_pixel_1,19.991
mtb-eco,bench_lane_clocks_per_pixel_2,20.226
mtb-eco,bench_lane_clocks_per_pixel_3,19.876
mtb-eco,bench_lane_clocks_per_pixel_4,19.852
mtb-eco,bench_pixels_per_clock,0.2551
mtb-eco,cell_area_um2,2.54248e+06
mtb-eco,core_area_um2,6.67123e+06
mtb-eco,die_area_um2,6.80962e+06
mtb-eco,excepted_endpoints,178
mtb-eco,exceptions,14
mtb-eco,hold_slack_ns,0.10221
mtb-eco,max_delays_ns,29.843
mtb-eco,period_ns,7.843
mtb-eco,power_mw,96.9943
mtb-eco,setup_slack_ns,0.359497
mtb-eco,synth_cells,124352
mtb-eco,timed_endpoints,114368
mtb-eco,wire_length_um,8.59565e+06
