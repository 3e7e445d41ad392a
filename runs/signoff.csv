name,figure,value
bdet,bench_cycles_per_subband,4
bdet,cell_area_um2,1.0037e+06
bdet,core_area_um2,2.93437e+06
bdet,die_area_um2,3.01061e+06
bdet,excepted_endpoints,19826
bdet,exceptions,7
bdet,hold_slack_ns,0.087924
bdet,max_delays_ns,15
bdet,period_ns,7.2727
bdet,power_mw,61.8028
bdet,setup_slack_ns,0.87122
bdet,synth_cells,34986
bdet,timed_endpoints,61539
bdet,wire_length_um,4.46996e+06
