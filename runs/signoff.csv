name,figure,value
pipsissewa,bench_close_to_word_max_ns,391.2
pipsissewa,bench_close_to_word_min_ns,247.2
pipsissewa,bench_power_from_ns,204595
pipsissewa,bench_power_to_ns,239411
pipsissewa,bench_shot_rate_msps,58.824
pipsissewa,cell_area_um2,599091
pipsissewa,core_area_um2,3.7244e+06
pipsissewa,die_area_um2,9.2856e+06
pipsissewa,excepted_endpoints,68
pipsissewa,exceptions,24
pipsissewa,hold_slack_ns,0.132649
pipsissewa,max_delays_ns,13.85
pipsissewa,period_ns,8.5
pipsissewa,power_mw,56.2842
pipsissewa,setup_slack_ns,0.617133
pipsissewa,synth_cells,27046
pipsissewa,timed_endpoints,24519
pipsissewa,wire_length_um,2.50354e+06
