name,figure,value
bdet,bench_cycles_per_subband,4
bdet,cell_area_um2,931665
bdet,core_area_um2,2.93437e+06
bdet,die_area_um2,3.01061e+06
bdet,excepted_endpoints,17622
bdet,exceptions,7
bdet,hold_slack_ns,0.105514
bdet,max_delays_ns,15
bdet,period_ns,7.2727
bdet,power_mw,76.8424
bdet,setup_slack_ns,0.822301
bdet,synth_cells,40416
bdet,timed_endpoints,55293
bdet,wire_length_um,3.94852e+06
