run,date,commit_or_change,stage,lanes,cells,utilization_pct,wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow_combiner,overflow_total,drc,area_um2,note
synth-lanes6,2026-12-23,LANES=6,synthesis,6,40319,,,,,,,,,1282545,first full synthesis; chosen (nearest 31000 cells)
synth-lanes8,2026-12-23,LANES=8,synthesis,8,41193,,,,,,,,,1299815,first full synthesis
synth-lanes10,2026-12-23,LANES=10,synthesis,10,42824,,,,,,,,,1325011,first full synthesis
place-00,2026-12-23,first flow,placement,8,49768,50.3,-3.958,-425.1,-0.496,-0.210,16304,61609,,928764,no repair_timing; combiner packed west; overflow along quad rows
