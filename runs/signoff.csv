name,figure,value
eolienne,bench_block_cycles,3139
eolienne,bench_switch_cycles,2
eolienne,cell_area_um2,1.12666e+06
eolienne,core_area_um2,3.66225e+06
eolienne,die_area_um2,7.15562e+06
eolienne,excepted_endpoints,4118
eolienne,exceptions,16
eolienne,hold_slack_ns,0.047199
eolienne,max_delays_ns,57.142
eolienne,period_ns,7.142
eolienne,power_mw,57.7759
eolienne,setup_slack_ns,0.151879
eolienne,synth_cells,109559
eolienne,timed_endpoints,55895
eolienne,wire_length_um,3.98827e+06
eolienne_eco,bench_block_cycles,3139
eolienne_eco,bench_switch_cycles,2
eolienne_eco,cell_area_um2,1.14158e+06
eolienne_eco,core_area_um2,3.66225e+06
eolienne_eco,die_area_um2,7.15562e+06
eolienne_eco,excepted_endpoints,4092
eolienne_eco,exceptions,16
eolienne_eco,hold_slack_ns,0.040638
eolienne_eco,max_delays_ns,57.142
eolienne_eco,period_ns,7.142
eolienne_eco,power_mw,62.6379
eolienne_eco,setup_slack_ns,0.145294
eolienne_eco,synth_cells,110243
eolienne_eco,timed_endpoints,55831
eolienne_eco,wire_length_um,4.01169e+06
