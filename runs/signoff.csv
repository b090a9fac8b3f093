name,figure,value
ohp,bench_words_per_kcycle,1000
ohp,cell_area_um2,6437.9
ohp,core_area_um2,21092.6
ohp,die_area_um2,22376.8
ohp,excepted_endpoints,3185
ohp,exceptions,13
ohp,hold_slack_ns,0.001751
ohp,max_delays_ns,4.27778
ohp,period_ns,0.888889
ohp,power_mw,81.268
ohp,setup_slack_ns,0.056214
ohp,synth_cells,35614
ohp,timed_endpoints,36318
ohp,wire_length_um,313891
