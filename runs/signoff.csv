name,figure,value
cme_engine,bench_pair_cycles,120
cme_engine,bench_pair_latency,134
cme_engine,cell_area_um2,5151.87
cme_engine,core_area_um2,12581.4
cme_engine,die_area_um2,13313.3
cme_engine,excepted_endpoints,0
cme_engine,exceptions,4
cme_engine,hold_slack_ns,-0.012722
cme_engine,period_ns,0.909
cme_engine,power_mw,23.2136
cme_engine,setup_slack_ns,0.02928
cme_engine,synth_cells,34951
cme_engine,timed_endpoints,21358
cme_engine,wire_length_um,178679
