name,figure,value
bdet,bench_cycles_per_subband,4
bdet,cell_area_um2,954021
bdet,core_area_um2,2.93437e+06
bdet,die_area_um2,3.01061e+06
bdet,excepted_endpoints,19322
bdet,exceptions,7
bdet,hold_slack_ns,0.073768
bdet,max_delays_ns,15
bdet,period_ns,7.2727
bdet,power_mw,58.9471
bdet,setup_slack_ns,0.906344
bdet,synth_cells,34986
bdet,timed_endpoints,60531
bdet,wire_length_um,4.26827e+06
