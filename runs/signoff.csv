name,figure,value
pipsissewa,bench_close_to_word_max_ns,344.2
pipsissewa,bench_close_to_word_min_ns,224.2
pipsissewa,bench_power_from_ns,201472
pipsissewa,bench_power_to_ns,232192
pipsissewa,bench_shot_rate_msps,66.667
pipsissewa,cell_area_um2,600617
pipsissewa,core_area_um2,3.7244e+06
pipsissewa,die_area_um2,9.2856e+06
pipsissewa,excepted_endpoints,68
pipsissewa,exceptions,24
pipsissewa,hold_slack_ns,0.175358
pipsissewa,max_delays_ns,12.85
pipsissewa,period_ns,7.5
pipsissewa,power_mw,61.8834
pipsissewa,setup_slack_ns,0.310686
pipsissewa,synth_cells,27914
pipsissewa,timed_endpoints,24519
pipsissewa,wire_length_um,2.51559e+06
