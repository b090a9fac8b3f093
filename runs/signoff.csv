name,figure,value
ohp,bench_words_per_kcycle,1000
ohp,cell_area_um2,6505.68
ohp,core_area_um2,21092.6
ohp,die_area_um2,22376.8
ohp,excepted_endpoints,3191
ohp,exceptions,17
ohp,hold_slack_ns,0.005964
ohp,max_delays_ns,4.27778
ohp,period_ns,0.888889
ohp,power_mw,81.78
ohp,setup_slack_ns,0.068873
ohp,synth_cells,35789
ohp,timed_endpoints,54540
ohp,wire_length_um,341418
