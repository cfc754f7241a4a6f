name,figure,value
cme_engine,bench_pair_cycles,120
cme_engine,bench_pair_latency,134
cme_engine,cell_area_um2,5257.3
cme_engine,core_area_um2,13027.5
cme_engine,die_area_um2,13768.2
cme_engine,excepted_endpoints,0
cme_engine,exceptions,4
cme_engine,hold_slack_ns,0.008221
cme_engine,period_ns,0.909
cme_engine,power_mw,23.3261
cme_engine,setup_slack_ns,0.027814
cme_engine,synth_cells,34845
cme_engine,timed_endpoints,21358
cme_engine,wire_length_um,187391
cme_engine_diffwtd,bench_pair_cycles,120
cme_engine_diffwtd,bench_pair_latency,135
cme_engine_diffwtd,cell_area_um2,5409.7
cme_engine_diffwtd,core_area_um2,13027.5
cme_engine_diffwtd,die_area_um2,13768.2
cme_engine_diffwtd,excepted_endpoints,0
cme_engine_diffwtd,exceptions,4
cme_engine_diffwtd,hold_slack_ns,0.007567
cme_engine_diffwtd,period_ns,0.909
cme_engine_diffwtd,power_mw,23.5811
cme_engine_diffwtd,setup_slack_ns,0.045967
cme_engine_diffwtd,synth_cells,36228
cme_engine_diffwtd,timed_endpoints,21830
cme_engine_diffwtd,wire_length_um,186884
cme_top,bench_block_cycles,1909
cme_top,bench_full_end_ns,14215
cme_top,bench_full_start_ns,324
cme_top,bench_idle_end_ns,17214
cme_top,bench_idle_start_ns,14488
cme_top,cell_area_um2,3952.29
cme_top,core_area_um2,139572
cme_top,die_area_um2,142936
cme_top,excepted_endpoints,302
cme_top,exceptions,12
cme_top,hold_slack_ns,0.00496
cme_top,max_delays_ns,10.909
cme_top,period_ns,0.909
cme_top,power_mw,193.769
cme_top,setup_slack_ns,0.005574
cme_top,synth_cells,16491
cme_top,timed_endpoints,20587
cme_top,wire_length_um,532610
