name,figure,value
pipsissewa,bench_shot_rate_msps,58.824
pipsissewa,cell_area_um2,606053
pipsissewa,core_area_um2,3.7244e+06
pipsissewa,die_area_um2,9.2856e+06
pipsissewa,excepted_endpoints,691
pipsissewa,exceptions,24
pipsissewa,hold_slack_ns,-0.539009
pipsissewa,max_delays_ns,13.5
pipsissewa,period_ns,8.5
pipsissewa,power_mw,41.0679
pipsissewa,setup_slack_ns,0.75158
pipsissewa,synth_cells,30152
pipsissewa,timed_endpoints,23097
pipsissewa,wire_length_um,2.61417e+06
