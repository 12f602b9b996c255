name,figure,value
pipsissewa,bench_close_to_word_max_ns,346.7
pipsissewa,bench_close_to_word_min_ns,221.7
pipsissewa,bench_power_from_ns,201472
pipsissewa,bench_power_to_ns,232192
pipsissewa,bench_shot_rate_msps,66.667
pipsissewa,cell_area_um2,559367
pipsissewa,core_area_um2,3.7244e+06
pipsissewa,die_area_um2,9.2856e+06
pipsissewa,excepted_endpoints,76
pipsissewa,exceptions,24
pipsissewa,hold_slack_ns,0.055189
pipsissewa,max_delays_ns,12.85
pipsissewa,period_ns,7.5
pipsissewa,power_mw,62.1167
pipsissewa,setup_slack_ns,0.426797
pipsissewa,synth_cells,28160
pipsissewa,timed_endpoints,24597
pipsissewa,wire_length_um,2.45766e+06
pipsissewa_lf,bench_alternate_rule_shot_rate_msps,57.891
pipsissewa_lf,bench_alternate_shot_rate_msps,57.891
pipsissewa_lf,bench_close_to_word_max_ns,344.2
pipsissewa_lf,bench_close_to_word_min_ns,224.2
pipsissewa_lf,bench_overflow_rule_shot_rate_msps,53.44
pipsissewa_lf,bench_overflow_shot_rate_msps,53.44
pipsissewa_lf,bench_power_from_ns,224512
pipsissewa_lf,bench_power_to_ns,285952
pipsissewa_lf,bench_shot_rate_msps,66.667
pipsissewa_lf,cell_area_um2,643635
pipsissewa_lf,core_area_um2,4.90271e+06
pipsissewa_lf,die_area_um2,9.2856e+06
pipsissewa_lf,excepted_endpoints,460
pipsissewa_lf,exceptions,26
pipsissewa_lf,hold_slack_ns,0.154842
pipsissewa_lf,max_delays_ns,12.85
pipsissewa_lf,multicycles,3
pipsissewa_lf,period_ns,7.5
pipsissewa_lf,power_mw,65.5618
pipsissewa_lf,setup_slack_ns,0.358202
pipsissewa_lf,synth_cells,29029
pipsissewa_lf,timed_endpoints,25956
pipsissewa_lf,wire_length_um,2.56189e+06
