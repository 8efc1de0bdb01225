name,figure,value
mtb,bench_lane_clocks_per_pixel_0,20.21
mtb,bench_lane_clocks_per_pixel_1,19.991
mtb,bench_lane_clocks_per_pixel_2,20.226
mtb,bench_lane_clocks_per_pixel_3,19.876
mtb,bench_lane_clocks_per_pixel_4,19.852
mtb,bench_pixels_per_clock,0.2551
mtb,cell_area_um2,2.56712e+06
mtb,core_area_um2,6.67123e+06
mtb,die_area_um2,6.80962e+06
mtb,excepted_endpoints,178
mtb,exceptions,14
mtb,hold_slack_ns,0.056682
mtb,max_delays_ns,30.163
mtb,period_ns,8.163
mtb,power_mw,97.1259
mtb,setup_slack_ns,0.421082
mtb,synth_cells,125181
mtb,timed_endpoints,115062
mtb,wire_length_um,8.58921e+06
mtb-135,bench_lane_clocks_per_pixel_0,20.21
mtb-135,bench_lane_clocks_per_pixel_1,19.991
mtb-135,bench_lane_clocks_per_pixel_2,20.226
mtb-135,bench_lane_clocks_per_pixel_3,19.876
mtb-135,bench_lane_clocks_per_pixel_4,19.852
mtb-135,bench_pixels_per_clock,0.2551
mtb-135,cell_area_um2,2.57061e+06
mtb-135,core_area_um2,6.67123e+06
mtb-135,die_area_um2,6.80962e+06
mtb-135,excepted_endpoints,178
mtb-135,exceptions,14
mtb-135,hold_slack_ns,0.100015
mtb-135,max_delays_ns,29.407
mtb-135,period_ns,7.407
mtb-135,power_mw,106.979
mtb-135,setup_slack_ns,0.300767
mtb-135,synth_cells,125181
mtb-135,timed_endpoints,115062
mtb-135,wire_length_um,8.59148e+06
mtb-eco,bench_lane_clocks_per_pixel_0,20.21
mtb-eco,bench_lane_clocks_per_pixel_1,19.991
mtb-eco,bench_lane_clocks_per_pixel_2,20.226
mtb-eco,bench_lane_clocks_per_pixel_3,19.876
mtb-eco,bench_lane_clocks_per_pixel_4,19.852
mtb-eco,bench_pixels_per_clock,0.2551
mtb-eco,cell_area_um2,2.57061e+06
mtb-eco,core_area_um2,6.67123e+06
mtb-eco,die_area_um2,6.80962e+06
mtb-eco,excepted_endpoints,178
mtb-eco,exceptions,14
mtb-eco,hold_slack_ns,0.100015
mtb-eco,max_delays_ns,29.843
mtb-eco,period_ns,7.843
mtb-eco,power_mw,101.071
mtb-eco,setup_slack_ns,0.300767
mtb-eco,synth_cells,125181
mtb-eco,timed_endpoints,115062
mtb-eco,wire_length_um,8.59148e+06
