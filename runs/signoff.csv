name,figure,value
bdet,bench_cycles_per_subband,4
bdet,cell_area_um2,999092
bdet,core_area_um2,2.93437e+06
bdet,die_area_um2,3.01061e+06
bdet,excepted_endpoints,19822
bdet,exceptions,7
bdet,hold_slack_ns,0.086966
bdet,max_delays_ns,15
bdet,period_ns,7.2727
bdet,power_mw,61.1189
bdet,setup_slack_ns,0.803653
bdet,synth_cells,35017
bdet,timed_endpoints,61527
bdet,wire_length_um,4.25072e+06
