run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
synth_first,uncommitted,synthesis,,,,,,1051358
synth_lanes2,uncommitted,synthesis,,,,,,687173
synth_lanes1,uncommitted,synthesis,,,,,,565281
place_lanes2,uncommitted,placed,-2.366,-31.754,-0.691,,,807279
place_timing_driven,uncommitted,placed,0.553,0.000,-0.700,,,677486
place_repair,uncommitted,placed,-0.038,-0.038,-0.708,,,685230
place_ci,d86de01,placed,-0.038,-0.038,-0.708,,,685230
route_run1_global,05b7d92,global route,0.044,0.000,-0.019,0,,3717086
route_run1,05b7d92,routed and extracted (flow),-0.117,-0.320,-0.136,0,0,3717375
signoff_run1,9f8d637,sign-off on route_run1,-0.777,-9.133,-0.126,0,,3717375
place_run6,5005d56,placed,0.010,0.000,,,,3618000
route_run3_global,2128e7f,global route,0.015,0.000,0.070,0,,
route_run3_routed,2128e7f,routed and extracted (corner scale),-0.120,-0.120,-0.500,0,0,
route_run3,2128e7f,timing ECO and GDS,0.010,0.000,0.040,0,0,3758545
place_run7,uncommitted,placed (flip-flops kept apart),0.020,0.000,,,,
route_run4,uncommitted,global route stopped with overflow,,,,7812,,
signoff_run2,3c807cc,sign-off on route_run3,0.006,0.000,0.040,0,25,3758545
signoff_run3,ad4d29b,sign-off on route_run3 after the grid step,0.006,0.000,0.040,0,0,3758545
route_run5,36fcc47,global route stopped (scan chain across R3; overflow column counts congested cells),,,,1514,,
route_run6_global,29cc584,global route,0.062,0.000,0.100,0,,
route_run6_routed,29cc584,routed and extracted (corner scale),-0.20,-0.37,-0.19,0,0,
route_run6,819dcf8,timing ECO in three rounds and GDS,0.01,0.000,0.05,0,0,3766603
signoff_run4,6857474,sign-off on route_run6,0.013,0.000,0.046,0,0,3766603
release_try_e386f8b,e386f8b,clock tree (stopped by hand: port register 0.482 ns from the mean),,,,,,
release_try_1b5738c,1b5738c,global route stopped (GRT-0116 after hold repair),,,,,,
release_try_5675cd2,5675cd2,global route stopped (GRT-0116 after hold repair),,,,,,
release_try_b6b6df3,b6b6df3,timing ECO stopped after three rounds (2 pins at 1.038 ns),0.095,0.000,0.050,0,0,
release_1_0_global,b6b6df3,global route,0.09,0.000,0.05,0,,
release_1_0_routed,b6b6df3,routed and extracted (corner scale),-0.01,,-0.13,0,0,
release_1_0,f85d1ec,timing ECO in two rounds and GDS,0.050,0.000,0.052,0,0,3775270
signoff_release_1_0,f85d1ec,sign-off inside make signoff,0.050,0.000,0.052,0,0,3775270
clock_tree_try3,558330e,timing ECO in two rounds on release_1_0's placement,0.120,0.000,0.048,0,0,
release_1_1_start1,a777c34,placement (stopped by hand to drop the stale clocks row),,,,,,
release_1_1_start2,9ce1484,views written; flow-records stopped (no routing layers),,,,,,
release_1_1_start3,be30609,detailed route (stopped by hand: nested gate hung and antenna on start 2),,,,,,
release_1_1_placed,4c22800,placed (ideal clocks),0.03,0.000,,,,3623918
release_1_1_cts,4c22800,clock tree after hold repair (placement estimates),-1.58,-49.23,-0.25,,,3686726
release_1_1_global,4c22800,global route,0.14,0.000,0.10,0,,3694698
release_1_1_routed,4c22800,routed and extracted (corner scale),-0.27,-1.33,-0.06,0,0,
release_1_1,4c22800,timing ECO in two rounds and GDS,0.132,0.000,0.052,0,0,3699038
signoff_release_1_1,4c22800,sign-off inside make signoff,0.132,0.000,0.052,0,0,3699038
signoff_release_1_1_release,b6304c4,signoff --release on the same build,0.132,0.000,0.052,0,0,3699038
eco_cmd_limit_try4,b8af07d,command limit ECO: routed; verdict MISSES (69 slew; port skew 0.514 ns),-3.843,,-0.004,,,
eco_cmd_limit_try13,1eb63e3,command limit ECO: detailed route cut at 6 iterations (370 open nets; 359 Metal4 shorts),-2.057,,0.038,,359,
eco_cmd_limit_try18,024ffb0,command limit ECO: routed clean; sign-off setup and slew open; drc 3 NW.b,-3.289,-154.3,0.044,,3,3710952
eco_cmd_limit_try19,uncommitted,command limit ECO with the compare as an operator: routed; verdict setup -4.573 ns and 22 slew misses; dropped,-4.573,,0.050,,,
eco_cmd_limit_try20,eba141f,command limit ECO: routed clean; signoff --record OPEN (slack and electrical),-3.289,-154.3,0.044,,0,3710952
eco_cmd_limit_try21,uncommitted,command limit ECO with flags before the read mux: stopped at the plan (FIFO resynthesized),,,,,,
place_1_2_trial,uncommitted,placed (ideal clocks; trial of a draft of the release 1.2 RTL with the ready-flag mend at 20 quiet cycles),0.055,0.000,,,,
release_1_2_placed,dffb1a8,placed (ideal clocks),0.290,0.000,,,,
release_1_2_cts,dffb1a8,clock tree after its repair (placement estimates),-0.50,-13.54,-0.33,,,
release_1_2_grt,dffb1a8,global route after its repairs,0.06,0.000,0.10,0,,
release_1_2_eco,dffb1a8,timing ECO round 3 (CLEAN); signoff --record PASS,0.093,0.000,0.029,0,0,3713171
antenna_1_eco,db9e728,routed and extracted (the ECO input); ECO round 1 stopped in its setup repair (GRT-0703),-0.46,-1.04,-0.05,,,
release_1_3_cts,0544e78,clock tree after its repair (placement estimates),-0.52,-15.08,-0.22,,,
release_1_3_grt,0544e78,global route after its repairs,0.03,0.000,0.04,0,,
release_1_3_eco,0544e78,timing ECO round 1 (CLEAN); signoff --record PASS,0.325,0.000,0.049,0,0,3745576
