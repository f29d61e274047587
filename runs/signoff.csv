name,figure,value
klang_tfp,bench_capture_cycles,5872
klang_tfp,bench_cycles,48584
klang_tfp,bench_window_end_ns,286760
klang_tfp,bench_window_start_ns,240165
klang_tfp,cell_area_um2,1.08925e+06
klang_tfp,core_area_um2,4.04553e+06
klang_tfp,die_area_um2,7.51751e+06
klang_tfp,excepted_endpoints,1730
klang_tfp,exceptions,23
klang_tfp,hold_slack_ns,0.014066
klang_tfp,max_delays_ns,48
klang_tfp,multicycles,5
klang_tfp,period_ns,8.333
klang_tfp,power_mw,26.3637
klang_tfp,setup_slack_ns,0
klang_tfp,synth_cells,41149
klang_tfp,timed_endpoints,68497
klang_tfp,wire_length_um,3.50118e+06
