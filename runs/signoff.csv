name,figure,value
klang_tfp,bench_capture_cycles,5872
klang_tfp,bench_cycles,49173
klang_tfp,bench_window_end_ns,317263
klang_tfp,bench_window_start_ns,270667
klang_tfp,cell_area_um2,1.1383e+06
klang_tfp,core_area_um2,4.04553e+06
klang_tfp,die_area_um2,7.51751e+06
klang_tfp,excepted_endpoints,1726
klang_tfp,exceptions,27
klang_tfp,hold_slack_ns,0.061695
klang_tfp,max_delays_ns,48
klang_tfp,multicycles,5
klang_tfp,period_ns,8.333
klang_tfp,power_mw,27.2913
klang_tfp,setup_slack_ns,0
klang_tfp,synth_cells,41831
klang_tfp,timed_endpoints,103323
klang_tfp,wire_length_um,3.65744e+06
