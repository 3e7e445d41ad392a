run,date,commit_or_change,stage,lanes,cells,utilization_pct,wns_ns,tns_ns,hold_slow_ns,hold_fast_ns,overflow_combiner,overflow_total,drc,area_um2,note
synth-lanes6,2026-12-23,LANES=6,synthesis,6,40319,,,,,,,,,1282545,first full synthesis; chosen (nearest 31000 cells)
synth-lanes8,2026-12-23,LANES=8,synthesis,8,41193,,,,,,,,,1299815,first full synthesis
synth-lanes10,2026-12-23,LANES=10,synthesis,10,42824,,,,,,,,,1325011,first full synthesis
place-00,2026-12-23,first flow,placement,8,49768,50.3,-3.958,-425.1,-0.496,-0.210,16304,61609,,928764,no repair_timing; combiner packed west; overflow along quad rows
place-01,2026-12-23,LANES=6 on the first flow,placement,6,48652,50.3,-7.608,-477.7,-0.502,-0.212,14641,48446,,906349,combiner gates outside the region; buffer chains on read_pending
place-02,2026-12-23,module paths in cell names; region takes all combiner cells; padding; routability-driven placement; repair_timing; SRAM straps at 38 um,placement,6,47086,49.8,-2.653,-152.0,-0.487,-0.206,389,2629,,890665,repair buffers legalized out of the region
place-03,2026-12-23,new cells inside the region join its group before legalization,placement,6,47086,49.8,-0.400,-0.4,-0.487,-0.206,195,2070,,890665,overflow in the 60 um quad channel
place-04,2026-12-23,quad channel 120 um; channelizer share 0.30; second repair pass,placement,6,46747,49.6,0.715,0.0,-0.528,-0.223,430,2530,,886325,cells placed in the wider channel
place-05,2026-12-23,placement blockage over the quad channels,placement,6,46609,49.6,0.838,0.0,-0.508,-0.215,0,145,,884850,chosen; rest of overflow in the lower-row channel
place-06,2026-12-23,quad channel 150 um,placement,6,46693,49.6,0.792,0.0,-0.481,-0.204,1,70,,885465,one gcell edge over at the region's lower edge; not taken
place-lanes10,2026-12-23,LANES=10 with the place-05 flow,placement,10,49956,49.8,0.678,0.000,-0.439,-0.187,0,110,,938504,DR-07 check at 10 lanes (4 threads)
place-07,2026-12-23,buffer on every port; scan_out driver chain removed,placement,6,47143,49.7,0.761,0.000,-0.508,-0.215,0,154,,889192,placement of the signed-off layout (8 threads)
route-01,2026-12-23,clock trees; routing; ECO at 0.03 ns hold margin,eco,6,51312,52.5,0.013,0.000,0.181,0.072,,,0,971239,flow figures after the ECO; setup before the ECO -0.401 on scan_en paths that sign-off holds
signoff-01,2026-12-23,first full sign-off (place-05 layout),signoff,6,51885,52.9,0.442,0.000,0.229,0.079,,,0,983320,FAIL: structure; electrical; rtl; record
signoff-02,2026-12-23,after the signoff-01 fixes (route-01 layout),signoff,6,51312,52.5,0.665,0.000,0.273,0.087,,,0,971239,SIGNOFF PASS
pdn-01,2026-12-23,Metal5 straps over the rows on rails of their own net,floorplan,6,,,,,,,,,,,failed: the grid generator could not repair the channels around the straps; not taken
signoff-03,2026-12-23,make signoff from a clean clone of 0da1cfc,signoff,6,51312,52.5,0.665,0.000,0.273,0.087,,,0,971239,SIGNOFF PASS with record; own gate-level checks pass
rtl-01,2026-12-23,cluster flags as vectors; retimed entry removed,rtl check,6,,,,,,,,,,,PASS without the retimed entry (40 registers failed with it removed and single-bit arrays)
place-08,2026-12-23,buffer census in placement,placement,6,47143,49.7,0.761,0.000,-0.508,-0.215,0,154,,889192,fanout limit of 8 needs 3100 of the 6727 added cells
place-09,2026-12-23,no set_max_fanout in the constraints,placement,6,46982,49.7,0.751,0.000,-0.500,-0.212,1,95,,889101,the Liberty's limit of 8 still holds every net
place-10,2026-12-23,set_max_fanout 1000,placement,6,46982,49.7,0.751,0.000,-0.500,-0.212,1,95,,889101,same as place-09
handoff-01,2026-12-23,hand-off views in one folder with stand-alone SDC; abstract and boundary checks,handoff,6,51312,52.5,0.724,0.000,0.282,0.076,,,0,971239,route-01 layout; slack columns are the worst port slack from the views (boundary check)
pdn-02,2026-12-23,0a630eb: Metal5 straps in the middle of the rows joined to TopMetal1,eco,6,51163,52.5,0.044,0.000,0.115,0.055,0,82,0,971531,chosen; overflow and setup +0.746 at placement; static drop 0.37% VDD and 0.23% VSS; sign-off setup +0.409; electrical fails on one pin (301.1 of 300 fF)
pdn-03,2026-12-23,Metal5 straps on rails of their own net with single-cut Metal1 to Metal5 stacks every 15.12 um,placement,6,47724,49.9,0.790,0.000,-0.489,-0.208,57,1404,,893773,failed: overflow where the quad channels meet the combiner region; Metal2 and Metal4 lose 0.66% of their resources; not taken
cts-01,2026-12-23,98eba13 designed clock trees on the place-07 placement,eco,6,49537,50.6,0.569,0.000,0.231,0.088,,,0,915505,sign-off slack and clocks pass (setup +0.797 hold +0.097); clk 1.66 ns slow; 305 hold buffers; electrical fails slew on one BIST read net; SRAM advance short at slow on two SRAMs
cts-02,2026-12-23,e5ef942 SRAM advance with 0.10 ns over the specification at the tree stage,eco,6,49340,50.6,0.713,0.000,0.305,0.089,,,0,913707,sign-off slack and clocks pass (setup +0.751 hold +0.092); clk 1.67 ns slow; axil_clk within 0.09 ns; 138 hold buffers; 76.5 mW; electrical fails slew on the same BIST read net
decks-01,2026-12-23,kit's extra DRC rules and density rules on the route-01 GDS,drc,6,51312,52.5,,,,,,,0,971239,extra rules: 0 markers; density: 71 markers of an unfilled block (Activ 32.5% global)
route-02,2026-12-23,Metal5 core straps and designed trees; ECO design repair with 15% margins,eco,6,,49.7,0.069,0.000,0.286,0.092,0,82,0,,FAIL in sign-off: an ECO buffer 330 um from its SRAM pin (112 of 64 fF); reset recovery -0.131 ns
route-03,2026-12-23,design repair margins at placement (35% slew; 20% load),placement,6,47905,49.9,0.544,0.000,,,47,1139,,,not taken: combiner overflow
route-04,2026-12-23,a49db37 margins of 15% in design repair on global routes; ECO without,eco,6,,49.7,0.788,0.000,0.293,0.092,0,82,0,,taken; sign-off quick check passes (setup +0.881; hold +0.107)
handoff-02,2026-12-23,4239fef views of route-04 (Metal5 core straps; designed clock trees); checks unchanged,handoff,6,49736,50.8,0.760,0.000,0.260,0.066,,,0,919605,route-04 layout; slack columns are the worst port slack from the views (boundary check); both checks pass and reject their bad inputs; scan flush and reset state pass on the final netlist
decks-02,2026-12-23,kit's extra DRC rules and density rules on the route-04 GDS,drc,6,49736,50.8,,,,,,,0,919605,extra rules: 0 markers; density: 71 markers of an unfilled block (Activ 32.1% global)
signoff-04,2026-12-23,route-04 (Metal5 core straps; designed clock trees; no retimed entry),signoff,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS (30 checks); 76.7 mW; IR 0.10%
signoff-05,2026-12-23,make signoff from a clean clone of ec9cc7b,signoff,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS with record (31 checks); own checks and view checks pass; views equal the committed ones
release-01,2026-12-23,signoff --release on route-04 (commit ec9cc7b),release,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS (31 checks); extra DRC rules and density left out by the release bars (run decks-02)
handoff-03,2026-12-23,f9fbfab views extracted as sign-off extracts; shift-mode models; clock pins USE CLOCK,handoff,6,49736,50.8,0.777,0.000,0.251,0.043,,,0,919605,route-04 layout; every net's R and C equal sign-off's; mean clock arrival within 5.5 ps; boundary check passes in func and shift mode
trial-01,2026-12-23,f9fbfab test top from the committed abstract and timing models,trial,6,,,,,,,,,0,,views of 4239fef: fails on clk and axil_clk USE SIGNAL; views of f9fbfab: passes (56 of 56 straps; 0 router violations; 440 of 440 pins)
signoff-06,2026-12-23,28c1b23 route-04 with the views of handoff-03 and the integration trial,signoff,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS (30 checks); rebuilt 7 of 7; figures equal signoff-04; internal paths of each unit (correlator +1.040 ns first); parasitics check passes
fill-01,2026-12-23,route-04 with the router's metal fill (platform rules; grounded; extracted and timed as sign-off),fill,6,49736,50.8,0.854,0.000,0.317,0.104,,,,919605,setup -27 ps func and -110 ps shift at slow; hold -3 ps at fast; the extractor does not see floating fill; Metal2 and Metal3 windows stay under 25% even with the kit's fill shapes
signoff-07,2026-12-23,make signoff and make handoff from a clean clone of 0518725,signoff,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS with record (31 checks); own checks; view checks; trial and parasitics check pass; views equal the committed ones
release-02,2026-12-23,signoff --release on route-04 (commit 0518725),release,6,49736,50.8,0.881,0.000,0.341,0.107,,,0,919605,SIGNOFF PASS (31 checks); extra DRC rules and density left out by the release bars (run decks-02)
rc-01,2026-12-23,own RC settings fitted to sign-off (flow/rc.tcl); platform Liberty; stages read SPEF per corner,eco,6,47051,49.7,0.822,0.000,0.291,0.106,0,45,0,,sign-off timing only (8 of 8 pass); flow vs sign-off: arrivals within 7 ps and hold within 9 ps; setup at slow 79 ps low from the router's extraction (was 92 ps and clk 138 ps early); layout not taken
mutants-01,2026-12-23,clock gate bench tb/clock_gate_tb.sv as an extra bench,mutants,6,,,,,,,,,,,30 of 30 and 20 of 20 caught (28 of 30 by the design's bench alone); survivors 11 and 12 caught by clock_gate_tb.seed=1; coverage 94.2% and 95.6% unchanged; mutant check 472 s
handoff-04,2026-12-23,e9c0ca6 views of the signoff-08 layout (own RC settings; own fill); checks unchanged,handoff,6,50977,51.2,1.116,0.000,0.287,0.085,,,0,931729,signoff-08 layout; slack columns are the worst port slack from the views (boundary check); every net's R and C equal sign-off's (51604 nets); mean clock arrival within 2.9 ps; boundary check passes in func and shift mode; abstract check passes
trial-02,2026-12-23,e9c0ca6 test top from the committed abstract and timing models,trial,6,,,,,,,,,0,,views of e9c0ca6: passes (56 of 56 straps; 0 router violations; 440 of 440 pins); routing as in trial-01
fill-02,2026-12-23,7158f2f block fill after the ECO (flow/fill.py) on the rc-01 layout; density rules and grounded-fill timing,fill,6,50977,51.2,0.383,0.000,0.297,0.093,,,0,931729,density deck on the filled GDS: only TM2.c (TopMetal2 is the chip's); Activ 36.5% and Metal1 to 5 39.0 to 46.5%; lowest window 34.3%; capacitance +13.6% grounded; setup -439 ps func and -336 ps shift at slow; hold -13 ps at fast
signoff-08,2026-12-23,7158f2f filled GDS; rc-01 layout; views rebuilt and committed,signoff,6,50977,51.2,0.822,0.000,0.291,0.106,0,45,0,931729,SIGNOFF PASS with record (30 checks); DRC and LVS on the filled GDS; mutants 30 of 30 and 20 of 20; IR 0.087%; 76.84 mW
release-03,2026-12-23,7158f2f signoff --release on the signoff-08 layout,release,6,50977,51.2,0.822,0.000,0.291,0.106,,,,931729,void: drc and lvs stopped on an empty build/eco/bdet.gds because a concurrent make in the same folder rewrote the GDS during the run; rerun as release-04
release-04,2026-12-23,7158f2f signoff --release on the signoff-08 layout,release,6,50977,51.2,0.822,0.000,0.291,0.106,,,0,931729,SIGNOFF PASS (31 checks); mutants 11 and 12 survive at a release (extra benches not counted); extra DRC rules and density left out by the release bars (run fill-02)
signoff-09,2026-12-23,make signoff and make handoff from a clean clone of da21cd0,signoff,6,50977,51.2,0.822,0.000,0.291,0.106,0,45,0,931729,SIGNOFF PASS with record (31 checks); density only TM2.c; scan flush; reset state; views equal the committed ones; DEF and GDS byte-equal to signoff-08; fill timing and every bad input; 48 min
decks-03,2026-12-23,7158f2f the kit's extra DRC rules on the filled GDS (make drc-extra on two cores),drc,6,50977,51.2,,,,,,,0,931729,862 rules and no marker; fill width and fill spacing rules included; 8375 s
fill-03,2026-12-24,c109e5e fill timing bounded (unfilled parasitics -min and grounded fill -max) on the signoff-08 layout and fill-02 fill; 6e3c3e3 fill power,fill,6,50977,51.2,0.339,0.000,0.162,0.053,,,,931729,bounded slacks in func and shift at slow and fast all positive (grounded alone +0.383 and +0.093); hold -53 ps at fast against unfilled; workload power 76.843 mW unfilled (sign-off 76.843) and 78.073 mW with grounded fill; 3 min 42 s
handoff-05,2026-12-24,be0d621 views of the signoff-08 layout bounding the fill (unfilled -min and grounded fill -max; both SPEF files delivered),handoff,6,50977,51.2,0.859,0.000,0.131,0.021,,,0,931729,slack columns are the worst port slack from the views (boundary check); handoff-04 without fill gave +1.116 +0.287 +0.085; boundary check passes in both modes at every corner; trial passes; parasitics check passes on both SPEF kinds; rebuilt 7 of 7
rc-02,2026-12-24,6e0d0e8 routed stages timed on openroad's extraction of their DEF; ECO repairs on the final DEF's extraction,signoff,6,50972,51.2,0.822,0.000,0.291,0.106,0,45,0,931665,SIGNOFF PASS with record (31 checks) on the new ECO layout; flow vs sign-off: setup 0.3 ps and hold 4.5 ps (ECO) and arrivals 1.3 ps; ECO 12 cells new or resized (was 19); routing byte-equal to signoff-08; second build byte-equal; own checks; fill timing; density only TM2.c; rc_setup closed
fill-04,2026-12-24,18c7552 designed fill (flow/fill.py) on the rc-01 layout; fill cost measurement; attempts a b c; c2 in 3349e51,fill,6,50977,51.2,0.687,0.000,0.297,0.109,,,0,931729,attempt b: density deck only TM2.c; Metal1 to 5 36.3 to 37.1%; capacitance +8.23% grounded (clock +3.40%); setup -136 ps func and -132 ps shift; attempt c2 met 7.37% and 2.66% with Metal4 at 35.7% and became the delivered fill (built and density-checked in signoff-10)
signoff-10,2026-12-24,3349e51 make signoff: rc-02 layout with the designed fill (fill-04 c2); 01a74c3 views committed and signoff --record,signoff,6,50972,51.2,0.822,0.000,0.291,0.106,0,45,0,931665,SIGNOFF PASS with --record (30 checks); DRC and LVS on the filled GDS; density only TM2.c; fill capacitance +7.37% (clock +2.67%); setup loss 134 ps func and 78 ps shift; bounded setup +0.679 and hold +0.100; power 76.84 mW and 77.32 mW with grounded fill; 49 min
handoff-06,2026-12-24,01a74c3 views of the release 1.3 layout (rc-02 ECO and fill-04 attempt c2 fill) bounding the fill; built in signoff-10's build,handoff,6,50972,51.2,1.026,0.000,0.274,0.077,,,0,931665,slack columns are the worst port slack from the views (boundary check); handoff-04 without fill gave +1.116 +0.287 +0.085 and handoff-05 +0.859 +0.131 +0.021; boundary check passes in both modes at every corner; trial passes; parasitics check passes on both SPEF kinds (arrivals within 2.9 ps); sign-off's rebuilt check passes on the committed views (signoff-10 with record; 7 of 7)
release-05,2026-12-24,d5d20b7 signoff --release on the signoff-10 layout,release,6,50972,51.2,0.822,0.000,0.291,0.106,,,0,931665,SIGNOFF PASS (31 checks); mutants 11 and 12 survive at a release (extra benches not counted); extra DRC rules and density left out by the release bars (runs signoff-10 and decks-04)
signoff-11,2026-12-24,make signoff and make handoff from a clean clone of d5d20b7,signoff,6,50972,51.2,0.822,0.000,0.291,0.106,0,45,0,931665,SIGNOFF PASS with record (31 checks); density only TM2.c; fill capacitance timing setup loss and power checks; scan flush; reset state; boundary; trial; parasitics; every bad input; DEF GDS and netlist byte-equal to signoff-10; views equal the committed ones; 49 min
decks-04,2026-12-24,3349e51 the kit's extra DRC rules on a copy of signoff-10's filled GDS (signoff --only drc with extra_rules on two cores),drc,6,50972,51.2,,,,,,,0,931665,862 rules and no marker; fill width and fill spacing rules included; 4828 s
gating-01,2026-12-24,gated RTL of the unit branches (f82af23 but the CFAR rows read gate),route,6,40950,46.0,-2.054,-84.937,0.298,0.063,155,2478,,1225764,first gated layout; 95 gates and 6834 gated registers; combiner overflow 155 at placement; setup at slow lost after routing; not signed off
power-01,2026-12-24,2cbb7e2 power by group and unit and register census on the release 1.3 layout (clean clone of d5d20b7 with its make signoff build),power,6,50972,51.2,,,,,,,,931665,76.844 mW at typical against sign-off 76.842 (+0.002%); clock network 12.59 registers 40.80 (30.89 on clock pins) combinational 8.93 SRAMs 14.53; 8601 registers: 3183 gated 59 on axil_clk 5359 on clk; 4069 with feedback through at most 3 cells (3522 held and 547 counting); SRAM clock pins 22.24 mW with one request a cycle against the timer's 13.87 (estimate); cells added by layout 13485 taking 15.87 mW
arc-01,2026-12-24,548b948 make arc-compare and arc-compare-bad on release 1.3's views (build of d5d20b7),views,6,50972,51.2,,,,,,,,931665,ARC CHECK PASSED at slow and fast; pair model equal to the delivered one but area and supply pins; setup and hold at least the larger single model by 0.14 and 0.13 ps (slow) and 0.04 ps (fast); ports within 3.6 ps of the layout with the 5% derate on delay arcs; typical fails by 0.17 ps of hold (not in the default); 28 s
gating-02,2026-12-24,f156a85 gated RTL with 1.3's pins and band; BIST region; store read-back select; reset tree from the loads' places; routability at 80%; gated branches balanced; SRAM input diodes,route,6,40973,48.4,0.846,0.000,0.329,0.094,0,19,0,850114,flow's own figures after the ECO (func); overflow 54 at routing; worst gated branch +0.060 ns; 94 gates; 6770 gated registers
signoff-12,2026-12-24,cbb9a58 make signoff at f156a85 then signoff run --record with the views committed,signoff,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,SIGNOFF PASS 30 checks; power 58.133 mW (goal 65.0; grounded fill 58.524); fill +7.36% and clock nets +2.20%; loss 50/58 ps; density fails M4.j (Metal4 32.5%) and M4Fil.h besides TM2.c; IR 0.121%
signoff-13,2026-12-24,make signoff and make handoff from a clean clone of cbb9a58; signoff run again on e1d5da7,signoff,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,DEF and GDS byte-equal to signoff-12; views equal to the committed ones; own checks pass; density fails on Metal4; record failed at cbb9a58 and passed at e1d5da7 (SIGNOFF PASS 30 checks); 46 min
release-06,2026-12-24,signoff run --release on the layout of signoff-12 (figures of e1d5da7),release,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,SIGNOFF PASS 31 checks; 16 min; mutant survivors 12 and 16 (caught by the clock gate bench) and 92 (control set; no catching test)
mutants-02,2026-12-24,b7aee8f reset-state bench checks every storage cell in reset; signoff run --only lock design bench coverage mutants,mutants,6,,,,,,,,,,,30 of 30 and 19 of 20 caught (1 set aside); survivor 92 unchanged since no port or cell pin of the flat netlist shows it; coverage 94.4% and 95.4% unchanged; gate-level reset check holds 8602 cells at each of 2 resets and catches 92's netlist form (16 cell checks); make span-proof proves the stale span is never read; 489 s
fill-05,2026-12-24,712ca84 Metal4 fill cut in rows with memory-test gaps of 0.8 um beside and none above and below (trials on signoff-12's unfilled GDS; first make signoff pass),fill,6,44213,49.7,0.846,0.000,,0.094,,,56391,887360,Metal4 37.0% (32.5% before) and lowest window 29.1% (22.3%); DRC failed on 56391 Metal4 fill shapes off the 5 nm grid; fill capacitance +8.04% over the 8% limit; fixed in 52d929d
signoff-14,2026-12-25,52d929d make signoff on the layout of signoff-12 with the new Metal4 fill; d15451e views committed and signoff run --record,signoff,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,SIGNOFF PASS 31 checks; density only TM2.c (Metal4 36.0% and lowest window 29.1%); fill capacitance +7.95% and clock nets +2.29%; loss 52/68 ps; bounded +0.784/+1.012 and hold +0.093; 58.133 mW and 58.547 mW with grounded fill; own checks pass; 42 min
arc-02,2026-12-25,d15451e make arc-compare and arc-compare-bad on release 1.4's views and ARC_CORNERS=typ,views,6,44213,49.7,,,,,,,,887360,ARC CHECK PASSED at slow typical and fast; setup and hold at least the larger single model by 1.33/1.05 ps (slow) 0.70/0.55 ps (typ) 0.41/0.31 ps (fast); eight ports within 2.9 ps of the derated model; every bad model rejected
decks-05,2026-12-25,52d929d the kit's extra DRC rules on a copy of signoff-14's filled GDS (signoff --only drc with extra_rules on two cores),drc,6,44213,49.7,,,,,,,0,887360,862 rules and no marker; Metal4 fill width spacing and fill to TRANS rules included; 4074 s
signoff-15,2026-12-25,make signoff and make handoff from a clean clone of d15451e,signoff,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,SIGNOFF PASS with record (30 checks; lock not applicable); density only TM2.c; fill capacitance timing setup loss and power checks; scan flush; reset state with its hidden fault; span proof; boundary; trial; parasitics; every bad input; netlists DEF and GDS byte-equal to signoff-14; views equal the committed ones; 44 min
release-07,2026-12-25,signoff run --release on the layout of signoff-14 (commit fbb752d with release 1.4's flow and views),release,6,44213,49.7,0.846,0.000,,0.094,,,0,887360,SIGNOFF PASS 31 checks; 14 min; mutant survivors 12 and 16 (caught by the clock gate bench) and 92 (control set; reachable by no bench of sign-off; caught at gate level by the reset-state bench)
power-02,2026-12-25,8ce15a4 make sram-count and sram-power on the layouts of signoff-14 (release 1.4) and signoff-10 (release 1.3); signoff run --only power ir goals with the additions,power,6,44213,49.7,,,,,,,,887360,SRAM accesses counted: 22.892 mW against sign-off's 14.500 (+8.392); release 1.4 66.525 mW and release 1.3 85.23 mW on the corrected figure; IR 0.121% with the additions; committed additions equal the recount and the raised one is rejected
cfar-01,2026-12-25,4fda443 running column sums in a gated 16-stage store with one rebuilt group per row,place,6,42668,50.5,0.546,0.000,-0.575,-0.247,0,33,,910729,synthesized cells 34971 (9444 registers 98 gates); scan netlist utilization 48.01% against 48.5%; outline and floorplan checks pass; no clock tree or routing
cfar-02,2026-12-25,cc06ba6 running column sums through clock tree routing and ECO (fill stopped),eco,6,,,0.922,0.000,,0.097,,,0,,sign-off power 50.86 mW at typical (release 1.4 58.13 mW) with SRAMs 8.45 mW (14.53); power slack clocks electrical pass; worst gated branch +0.080 ns; no fill DRC LVS or IR
bist-01,2026-12-25,b256d2c memory-test registers behind a clock gate (bist_hold_next & clk_reset_n); layout through make build/eco/bdet.odb and signoff run --only slack clocks electrical power; release 1.4 rebuilt the same way for comparison,eco,6,40618,48.2,0.565,0.000,0.302,0.089,0,25,0,843402,"power 56.131 mW against 58.133 (release 1.4 on the same flow); u_bist 1.365 to 0.510 mW; scan netlist 46.07%; 33808 synthesized cells; setup set by bist_en to the new gate (+0.565 func, +0.772 shift on A_BIST_EN); bench, four-state sim, clock gate bench, release compare 3 seeds and sign-off function pass; survivor 92 only; no fill, GDS or full sign-off"
signoff-16,2026-12-25,f4b19ad RTL with the fill gap of 6da8017; make eco and make signoff SIGNOFF_OPTIONS=--record; views at 3ce8771,signoff,6,46300,50.3,0.820,0.000,,0.074,0,23,0,953914,SIGNOFF PASS 30 checks with record; 58.94 mW with SRAMs counted; fill capacitance +8.09% and setup loss 207 ps failed their limits; every other own check passed
signoff-17,2026-12-25,e8e28f2 make eco (ECO functional margin; fill with critical nets and new targets) and make signoff SIGNOFF_OPTIONS=--record; views at 672d23b,signoff,6,46300,50.3,0.906,0.000,,0.074,0,23,0,954021,SIGNOFF PASS 30 checks with record; 58.95 mW and 59.36 mW with grounded fill; fill capacitance +7.96% clock +2.34%; loss 65/101 ps; bounded +0.836/+1.172 and hold +0.067; density TM2.c only; IR 0.080%; own checks pass; rc-compare fails on the routing stage (83 ps)
power-03,2026-12-25,e8e28f2 make sram-power on the layouts of cfar-02 bist-01 and signoff-17; make power-units on signoff-14 and signoff-17,power,6,46300,50.3,,,,,,,,954021,SRAMs counted: release 1.4 66.52 mW; CFAR sums alone 60.19; memory-test gate alone 64.52; both 58.95 mW (goal 65.0)
arc-03,2026-12-25,672d23b make arc-compare and ARC_CORNERS=typ on release 1.5's views,views,6,46300,50.3,,,,,,,,954021,ARC CHECK PASSED at typ; fast keeps every rule; slow FAILED on bist_dout[45] (1.17 ps early and 1.26 ps late against 1 ps)
release-08,2026-12-25,3fea9ce signoff run --release on the layout of signoff-17,release,6,46300,50.3,0.906,0.000,,0.074,,,0,954021,SIGNOFF PASS 31 checks; 13.5 min; mutant survivors 12 and 16 (caught by the clock gate bench) and 91 (cluster row span; reachable by no bench of sign-off)
signoff-18,2026-12-25,make signoff and make handoff from a clean clone of 3fea9ce,signoff,6,46300,50.3,0.906,0.000,,0.074,0,23,0,954021,SIGNOFF PASS with record (30 checks; lock not applicable); density only TM2.c; fill limits held; SRAM additions equal the recount; scan flush; reset state 9444 cells; boundary; trial; parasitics; every bad input rejected; netlists DEF and GDS byte-equal to signoff-17; views equal the committed ones; 41 min
decks-06,2026-12-25,e8e28f2 the kit's extra DRC rules on signoff-17's filled GDS (signoff --only drc with extra_rules on two cores),drc,6,46300,50.3,,,,,,,0,954021,862 rules and no marker; 3677 s
reset-01,2026-12-25,a933a56 make reset-reach on the layout and sign-off extraction of release 1.5 (3fea9ce; the layout of signoff-17),timing,6,46300,50.3,,,,,,,,954021,"reset assertion with clear arcs, func mode: rst_n 4.482 ns at slow to u_cluster.g_entry[7].metric[8] (margin +0.518 ns against 5 ns), 2.767 typical, 1.811 fast; axil_rst_n 2.309 ns at slow; all 9444 reset pins reached; estimate was about 4.9 ns; reset-reach-bad rejects its three bad inputs"
rc-03,2026-12-25,1ab6dad make rc-compare on release 1.5 (3fea9ce): route and final DEFs timed by signoff --only timing in folders of their own,route,6,,,0.820,0.000,0.283,0.065,,,,,"timing figures are sign-off's of the route DEF (the final DEF gives the same); RC CHECK PASSED with each stage against sign-off on its own DEF: route and final setup +3.3 ps (0.8230 against 0.8197), hold +0.5 ps; ECO +2.7 and +0.2 ps; arrivals within 0.4 ps; the 83 ps route miss of signoff-17 was the ECO repair (86.6 ps by sign-off); rc-compare-bad rejects the bad reports and the other layout"
arc-04,2026-12-25,44940c5 make arc-models arc-compare and arc-compare-bad and ARC_CORNERS=typ on release 1.5's views of 672d23b,views,6,46300,50.3,,,,,,,,954021,ARC CHECK PASSED at slow typ and fast; bist_dout[45] and [51] lie 1.17 and 1.26 ps beyond their single models on the safe side because the timer bounds their registers' fall slews by both extractions (2.55 and 2.75 ps); every bad model rejected
eco-patch-01,2026-12-25,fifo_full_seen trial against release 1.5 (flow/patch.py),metal-only patch,6,6,,,,,,,,,92.5,"changed s_axil_rdata[0] and new fifo_full_seen only; 5 gates and 1 flop mapped onto spare types; verify passes and fails with a gate bypassed; cells and area are the patch's"
spares-01,2026-12-25,d0f8d79 spare clusters inserted by the placement stage (four builds from the placement),place,6,45844,52.0,0.617,0.000,,,0,22,,955447,"126 clusters (5 on axil_clk), 2520 spares and 630 ties, 45266 um2 (1.54% of the core); every unit within its reach; fixes on the way: sites moved up to 80 um, clusters join their region's group, spare flops dont_touch but for the tree builder, tie nets renamed, Metal2 clock gap 1.2 um, open extractions routed again"
signoff-19,2026-12-25,0245422 make signoff --record on release 1.6's layout in the working build,signoff,6,49803,53.6,0.871,0.000,0.310,0.088,0,22,0,1003699,"SIGNOFF PASS 30 checks with record; density marked M5Fil.h (window 24.7%), fixed by the Metal5 memory-test gap of d0f8d79; power 61.80 mW (spares 1.49 mW, clock tree +1.25 mW); reset assertion 3.512 ns at slow; arc compare passed"
signoff-20,2026-12-25,make signoff and make handoff from a clean clone of 1ab8da4,signoff,6,49803,53.6,0.871,0.000,0.310,0.088,0,22,0,1003699,"SIGNOFF PASS with record (29 checks; lock not applicable); density only TM2.c; fill +7.82% and clock nets +2.28%; bounded +0.830/+0.924/+0.083 ns; scan flush 9696 flops; reset state 9696 cells; boundary, trial and parasitics passed; netlists DEF and GDS byte-equal to the working build; views equal the committed ones; 52 min"
eco-trial-01,2026-12-25,d10dca1 make metal-eco and make metal-eco-signoff with the fifo_full_seen trial on release 1.6's layout,metal ECO,6,49803,53.6,0.871,0.000,0.310,0.088,,,0,1003699,"6 spares (5 gates and 1 flop), 18 nets touched and 22 rerouted, 0 cells moved; frozen, equiv and rtl passed; 26 checks passed (bench, coverage, mutants, goals left out); density only TM2.c; base layers equal on 17 layers"
release-09,2026-12-25,d0f8d79 signoff run --release on release 1.6's layout,release,6,49803,53.6,0.871,0.000,0.310,0.088,0,22,0,1003699,SIGNOFF PASS 31 checks; 14 min; mutant survivors 12 and 16 (caught by the clock gate bench) and 91 (cluster row span; reachable by no bench of sign-off)
signoff-20b,2026-12-25,make signoff and make handoff from a clean clone of d10dca1 (release 1.6),signoff,6,49803,53.6,0.871,0.000,0.310,0.088,0,22,0,1003699,"SIGNOFF PASS 30 checks with the record check 16 of 16; density only TM2.c; every own check passed; netlists DEF GDS and views equal to signoff-20's; 45 min"
levels-01,2026-12-25,51cd8aa levels run of the testbench on the five-bit entry metric and on bd75e1f (the old one),bench,6,,,,,,,,,,,"old metric: 21 burst errors (reports 21 to 53 rows early, wrong tracks and subbands) with the model agreeing; new metric: 12 bursts one report each at P-5 to P on tracks within 1.5 subbands; bist and backpressure stimulus in the new units; coverage 94.4% and 95.5%; mutants 30 of 30 and 19 of 20"
signoff-21,2026-12-25,71f3b5d RTL and 86c90b9 testbench: synthesis and layout then make signoff --record in a new working build,signoff,6,49636,53.5,0.804,0.000,0.270,0.087,0,23,0,999092,"SIGNOFF PASS 30 checks; fill capacitance +8.10% against 8% (Metal2 and Metal3 met their 37% target on 4.9% shorter wires), every other own check passed; led to Metal2 and Metal3 at 36% (280631b)"
signoff-22,2026-12-26,280631b make signoff --record in the working build after the fill stage ran again,signoff,6,49636,53.5,0.804,0.000,0.270,0.087,0,23,0,999092,"SIGNOFF PASS 30 checks with record; fill +7.98% and clock nets +2.41%; bounded +0.756/+0.946/+0.080 ns; density only TM2.c; scan flush and reset state 9694 flops; abstract, boundary, trial and parasitics passed; reset reach 3.868 ns; arc compare passed; power 61.12 mW (spares 1.495 mW)"
signoff-23,2026-12-26,make signoff and make handoff from a clean clone of b54957f (release 1.7),signoff,6,49636,53.5,0.804,0.000,0.270,0.087,0,23,0,999092,"SIGNOFF PASS 30 checks with the record check 16 of 16; density only TM2.c; fill +7.98%; every own check passed; netlists DEF GDS and views byte-equal to signoff-22's; 50 min"
release-10,2026-12-26,b54957f signoff run --release on release 1.7's layout,release,6,49636,53.5,0.804,0.000,0.270,0.087,0,23,0,999092,SIGNOFF PASS 31 checks; 15 min; mutant survivors 12 and 16 (caught by the clock gate bench) and 91 (cluster row span; reachable by no bench of sign-off)
decks-07,2026-12-26,make drc-extra on the filled GDS of signoff-22 (release 1.7),DRC,6,49636,53.5,,,,,,,0,999092,"862 KLayout rules including the kit's extra ones, 0 markers; 78 min on two cores"
rc-04,2026-12-26,make rc-compare on release 1.7's working build (280631b),timing,6,49636,53.5,0.804,0.000,,0.087,,,,999092,"RC CHECK PASSED: route, final and ECO stages within 1.8 ps of sign-off's timing of their own DEFs"
bursts-01,2026-12-26,fea1aae make bursts-table bursts-random bursts-low (reference model only),probe,6,,,,,,,,,,,"random bursts A 50 to 2000 (seed 1): 300 at 6 lanes 237 one report 63 more 0 none 214 meet the old report bound; best report P-8 to P+8 up to 1.28 subbands off; 10 lanes 236/64/0 218; seeds 2 and 3: 57 to 60 more than one, best up to 1.52 subbands off (path 1.56); weak bursts A 50 to 130: more than one report for 113 to 138 of 300 at MIN_METRIC 0x010, 26 to 38 at 0x004, 30 to 41 on release 1.6 model (seeds 1 to 3); 12 s a seed"
