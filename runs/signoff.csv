name,figure,value
fretwork_roe,bench_cycles,26952
fretwork_roe,bench_desc_per_kcycle,1000
fretwork_roe,bench_latency_cycles,6
fretwork_roe,cell_area_um2,9661.35
fretwork_roe,core_area_um2,41607.8
fretwork_roe,die_area_um2,43468.5
fretwork_roe,excepted_endpoints,604
fretwork_roe,exceptions,15
fretwork_roe,hold_slack_ns,0.002327
fretwork_roe,max_delays_ns,0.888889
fretwork_roe,period_ns,0.888889
fretwork_roe,power_mw,74.2458
fretwork_roe,setup_slack_ns,0.003224
fretwork_roe,synth_cells,55510
fretwork_roe,timed_endpoints,45818
fretwork_roe,wire_length_um,743747
fretwork_roe_b0,bench_cycles,26952
fretwork_roe_b0,bench_desc_per_kcycle,1000
fretwork_roe_b0,bench_latency_cycles,6
fretwork_roe_b0,cell_area_um2,10321.6
fretwork_roe_b0,core_area_um2,41607.8
fretwork_roe_b0,die_area_um2,43468.5
fretwork_roe_b0,excepted_endpoints,604
fretwork_roe_b0,exceptions,15
fretwork_roe_b0,hold_slack_ns,0.008002
fretwork_roe_b0,max_delays_ns,0.888889
fretwork_roe_b0,period_ns,0.888889
fretwork_roe_b0,power_mw,74.5607
fretwork_roe_b0,setup_slack_ns,0.002156
fretwork_roe_b0,synth_cells,68690
fretwork_roe_b0,timed_endpoints,45818
fretwork_roe_b0,wire_length_um,751822
