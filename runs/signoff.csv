name,figure,value
cell_search,bench_hypotheses_per_half_frame,9600
cell_search,cell_area_um2,488681
cell_search,core_area_um2,1.39494e+07
cell_search,die_area_um2,1.40316e+07
cell_search,excepted_endpoints,397
cell_search,exceptions,19
cell_search,hold_slack_ns,0.029926
cell_search,max_delays_ns,51.0951
cell_search,period_ns,7.2993
cell_search,power_mw,151.563
cell_search,setup_slack_ns,0.376621
cell_search,synth_cells,23509
cell_search,timed_endpoints,22042
cell_search,wire_length_um,3.45024e+06
channel,bench_hypotheses_per_half_frame,9600
channel,cell_area_um2,543886
channel,core_area_um2,2.25233e+06
channel,die_area_um2,2.32026e+06
channel,excepted_endpoints,80
channel,exceptions,8
channel,hold_slack_ns,0.137203
channel,max_delays_ns,29.1972
channel,period_ns,7.2993
channel,power_mw,32.4441
channel,setup_slack_ns,0.550862
channel,synth_cells,29983
channel,timed_endpoints,21766
channel,wire_length_um,1.60123e+06
