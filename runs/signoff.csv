name,figure,value
channel,bench_hypotheses_per_half_frame,9600
channel,cell_area_um2,718584
channel,core_area_um2,2.24153e+06
channel,die_area_um2,2.30774e+06
channel,excepted_endpoints,80
channel,exceptions,8
channel,hold_slack_ns,0.010569
channel,max_delays_ns,29.1972
channel,period_ns,7.2993
channel,power_mw,38.4358
channel,setup_slack_ns,0.847831
channel,synth_cells,38037
channel,timed_endpoints,31282
channel,wire_length_um,2.0564e+06
