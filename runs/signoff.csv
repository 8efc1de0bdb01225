name,figure,value
mtb,bench_pixels_per_clock,0.2377
mtb,cell_area_um2,2.51374e+06
mtb,core_area_um2,6.67123e+06
mtb,die_area_um2,6.80962e+06
mtb,excepted_endpoints,168
mtb,exceptions,14
mtb,hold_slack_ns,0.034224
mtb,max_delays_ns,30.163
mtb,period_ns,8.163
mtb,power_mw,163.396
mtb,setup_slack_ns,0.439938
mtb,synth_cells,131012
mtb,timed_endpoints,111440
mtb,wire_length_um,8.76039e+06
