name,figure,value
eolienne,bench_block_cycles,3139
eolienne,bench_switch_cycles,2
eolienne,cell_area_um2,1.13412e+06
eolienne,core_area_um2,3.66225e+06
eolienne,die_area_um2,7.15562e+06
eolienne,excepted_endpoints,3720
eolienne,exceptions,18
eolienne,hold_slack_ns,0.044109
eolienne,max_delays_ns,57.142
eolienne,period_ns,7.142
eolienne,power_mw,100.909
eolienne,setup_slack_ns,0.164434
eolienne,synth_cells,109183
eolienne,timed_endpoints,54212
eolienne,wire_length_um,3.83066e+06
