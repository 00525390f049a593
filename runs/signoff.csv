name,figure,value
sme_engine,bench_pass_cycles,64
sme_engine,cell_area_um2,3579.71
sme_engine,core_area_um2,149348
sme_engine,die_area_um2,151415
sme_engine,excepted_endpoints,212
sme_engine,exceptions,18
sme_engine,hold_slack_ns,0.003527
sme_engine,max_delays_ns,1
sme_engine,period_ns,1
sme_engine,power_mw,177.286
sme_engine,setup_slack_ns,0.021097
sme_engine,synth_cells,15262
sme_engine,timed_endpoints,32391
sme_engine,wire_length_um,160591
sme_tile,bench_pass_cycles,64
sme_tile,cell_area_um2,3645.13
sme_tile,core_area_um2,6841.59
sme_tile,die_area_um2,7204.34
sme_tile,excepted_endpoints,0
sme_tile,exceptions,2
sme_tile,hold_slack_ns,0.005922
sme_tile,period_ns,1
sme_tile,power_mw,10.5951
sme_tile,setup_slack_ns,0.009281
sme_tile,synth_cells,24374
sme_tile,timed_endpoints,13436
sme_tile,wire_length_um,109886
