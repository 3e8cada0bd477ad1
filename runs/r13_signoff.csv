name,figure,value
dlt,bench_cycles_per_line,2
dlt,cell_area_um2,12294.8
dlt,core_area_um2,51626.7
dlt,die_area_um2,53625.4
dlt,excepted_endpoints,731
dlt,exceptions,13
dlt,hold_slack_ns,0.011118
dlt,max_delays_ns,12.188
dlt,period_ns,0.938
dlt,power_mw,167.506
dlt,setup_slack_ns,0.095745
dlt,synth_cells,58177
dlt,timed_endpoints,72204
dlt,wire_length_um,769404
dlt-eco1,bench_cycles_per_line,2
dlt-eco1,cell_area_um2,12377.2
dlt-eco1,core_area_um2,51626.7
dlt-eco1,die_area_um2,53625.4
dlt-eco1,excepted_endpoints,731
dlt-eco1,exceptions,13
dlt-eco1,hold_slack_ns,0.01051
dlt-eco1,max_delays_ns,12.188
dlt-eco1,period_ns,0.938
dlt-eco1,power_mw,167.421
dlt-eco1,setup_slack_ns,0.052011
dlt-eco1,synth_cells,59044
dlt-eco1,timed_endpoints,72372
dlt-eco1,wire_length_um,790513
