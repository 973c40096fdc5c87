name,figure,value
fretwork_roe,bench_cycles,40276
fretwork_roe,bench_desc_per_kcycle,1000
fretwork_roe,bench_latency_cycles,6
fretwork_roe,cell_area_um2,9694.48
fretwork_roe,core_area_um2,41607.8
fretwork_roe,die_area_um2,43468.5
fretwork_roe,excepted_endpoints,3506
fretwork_roe,exceptions,14
fretwork_roe,hold_slack_ns,-0.029985
fretwork_roe,max_delays_ns,0.888889
fretwork_roe,period_ns,0.888889
fretwork_roe,power_mw,70.5307
fretwork_roe,setup_slack_ns,-4.45538
fretwork_roe,synth_cells,56582
fretwork_roe,timed_endpoints,42334
fretwork_roe,wire_length_um,746445
