name,figure,value
dlt,bench_cycles_per_line,2
dlt,cell_area_um2,11376.3
dlt,core_area_um2,51626.7
dlt,die_area_um2,53625.4
dlt,excepted_endpoints,731
dlt,exceptions,13
dlt,hold_slack_ns,0.008669
dlt,max_delays_ns,12.188
dlt,period_ns,0.938
dlt,power_mw,166.828
dlt,setup_slack_ns,0.074387
dlt,synth_cells,58177
dlt,timed_endpoints,72168
dlt,wire_length_um,724823
dlt-eco1,bench_cycles_per_line,2
dlt-eco1,cell_area_um2,11457.9
dlt-eco1,core_area_um2,51626.7
dlt-eco1,die_area_um2,53625.4
dlt-eco1,excepted_endpoints,731
dlt-eco1,exceptions,13
dlt-eco1,hold_slack_ns,0.007134
dlt-eco1,max_delays_ns,12.188
dlt-eco1,period_ns,0.938
dlt-eco1,power_mw,166.76
dlt-eco1,setup_slack_ns,0.047363
dlt-eco1,synth_cells,59044
dlt-eco1,timed_endpoints,72336
dlt-eco1,wire_length_um,746717
