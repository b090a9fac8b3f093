name,figure,value
ohp,bench_words_per_kcycle,1000
ohp,cell_area_um2,6469.55
ohp,core_area_um2,21092.6
ohp,die_area_um2,22376.8
ohp,excepted_endpoints,3191
ohp,exceptions,17
ohp,hold_slack_ns,0.007316
ohp,max_delays_ns,4.27778
ohp,period_ns,0.888889
ohp,power_mw,81.4608
ohp,setup_slack_ns,0.066838
ohp,synth_cells,35758
ohp,timed_endpoints,54540
ohp,wire_length_um,334313
