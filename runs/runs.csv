run,commit,stage,cells,wns_ps,tns_ns,hold_ps,overflow,drc,area_um2,record
01,working tree,detailed placement (stand-in),6800,-236.7,-4.03,,,,,01_flow_bringup.rst
02,working tree (PEB 16),synthesis,52843,,,,,,7260,02_trial_synthesis.rst
02,423bfbc (PEB 14),synthesis,49260,,,,,,6764,02_trial_synthesis.rst
03,working tree (PEB 16),detailed placement,52843,-296.5,-167.0,,0.0995,,15720,03_first_placement.rst
03,working tree (PEB 16),placement setup repair,52843,-190.3,-103.9,,,,15728,03_first_placement.rst
04,2d594d0 (PEB 16),detailed placement,55078,-155.7,-3.69,,,,,04_stage_s_d_restructure.rst
05,6ce55a4 (PEB 14),synthesis,51665,,,,,,7114,05_victim_inputs_registered.rst
05,6ce55a4 (PEB 14),detailed placement,51665,-18.6,-0.18,,,,,05_victim_inputs_registered.rst
05,6ce55a4 (PEB 14),placement setup repair,51665,6.2,0.0,,,,,05_victim_inputs_registered.rst
06,9e97dbe + route scripts (PEB 14),clock tree,51665,0.5,0.0,-61.4 (FF),,,,06_clock_tree_global_route.rst
06,9e97dbe + route scripts (PEB 14),global route,51665,,,,0,,,06_clock_tree_global_route.rst
07,6e7f07e (PEB 14),synthesis with scan,51498,,,,,,7792,
07,6e7f07e (PEB 14),placement setup repair,51498,-6.2,-0.03,,,,,
07,6e7f07e (PEB 14),clock tree,,-18.1,-0.16,+0.1 (FF),,,,
07,6e7f07e (PEB 14),global route,,-42.2,-0.53,,0,,,
07,6e7f07e (PEB 14),detailed route and GDS,63037,,,,,1,31437,
08,5ccfc81 (PEB 14),placement setup repair,51498,-6.2,-0.03,,,,,09_gated_branches_signoff.rst
08,5ccfc81 (PEB 14),clock tree,,-18.1,-0.16,+36.5 (SS_aged),,,,09_gated_branches_signoff.rst
09,4025757 (PEB 14),clock tree,,-18.1,-0.16,+4.3 (FF),,,,09_gated_branches_signoff.rst
09,4025757 (PEB 14),global route,,-67.4,-0.73,+15.0 (FF),0,,,09_gated_branches_signoff.rst
09,4025757 (PEB 14),detailed route and GDS,63000,,,,,1,31437,09_gated_branches_signoff.rst
09,4025757 (PEB 14),sign-off (extracted),63000,-44.3,-0.42,+1.0 (FF),,1,31437,09_gated_branches_signoff.rst
10,d1a65e8 ECO on run 09 (PEB 14),ECO and sign-off of slack and slew (extracted),,-65.1,-0.61,+2.5 (FF),,,31437,10_eco_reroute.rst
11,6cfa130 (PEB 14),placement setup repair,51498,-7.2,-0.10,,,,,11_grid_eco_signoff.rst
11,6cfa130 (PEB 14),clock tree,,-25.6,-0.34,+0.3 (FF),,,,11_grid_eco_signoff.rst
11,6cfa130 (PEB 14),global route,,-55.8,-0.73,+15.0 (FF),0,,,11_grid_eco_signoff.rst
11,6cfa130 (PEB 14),detailed route and GDS (before ECO),,-52.1,,+5.7 (FF),,1,31437,11_grid_eco_signoff.rst
11,6cfa130 (PEB 14),ECO and sign-off (extracted),63365,-52.1,-0.48,+0.9 (FF),,32918,31437,11_grid_eco_signoff.rst
13,eba9578 (PEB 14),placement setup repair,51498,-7.2,-0.10,,,,,13_full_signoff.rst
13,eba9578 (PEB 14),clock tree,,-25.6,-0.34,+0.3 (FF),,,,13_full_signoff.rst
13,eba9578 (PEB 14),global route,,-55.8,-0.73,,0,,,13_full_signoff.rst
13,eba9578 (PEB 14),detailed route and GDS (before ECO),,-52.1,,+5.7 (FF),,1,31437,13_full_signoff.rst
13,eba9578 (PEB 14),ECO and sign-off (extracted),63365,-52.1,-0.48,+0.9 (FF),,1,31437,13_full_signoff.rst
14,ECO of run 13 with SRAM clock buffers (not kept),ECO and sign-off (extracted),,-55.6,-0.51,-0.09 (FF),,1,31437,14_sram_clock_eco.rst
15,044f926 (PEB 14),synthesis with scan,51524,,,,,,7796,15_newton_step.rst
15,044f926 (PEB 14),placement setup repair,,-2.0,-0.00,,,,,15_newton_step.rst
15,044f926 (PEB 14),clock tree,,+2.3,0.0,+1.7 (FF),,,,15_newton_step.rst
15,044f926 (PEB 14),global route,,+0.04,0.0,+15.0 (FF),0,,,15_newton_step.rst
16,re-timing of run 13 (signal wire 0.193 fF/um),placement repair (estimate),,-25.2,-1.12,,,,,16_place_route_correlation.rst
16,re-timing of run 13 (signal wire 0.193 fF/um),clock tree (estimate),,-39.3,-1.56,,,,,16_place_route_correlation.rst
17,21d04d4 on run 13 placement,clock tree (placement parasitics),,-24.2,-0.25,+3.6 (FF derate),,,,17_clock_tree_hold.rst
18,5b832f5 on run 13 clock tree,trunk detailed route alone (stopped),,,,,,720 (stopped),,18_clock_trunk_layers.rst
19,a325ae2 on run 13 route,ECO detailed route of changed nets (stopped),,,,,,32 (stopped),,19_incremental_eco.rst
20,e7088c8 (PEB 14),synthesis with scan,51524,,,,,,,20_full_signoff.rst
20,e7088c8 (PEB 14),placement setup repair,,-2.3,-0.00,,,,,20_full_signoff.rst
20,e7088c8 (PEB 14),clock tree,,+19.1,0.0,+1.4 (FF derate),,,,20_full_signoff.rst
20,e7088c8 (PEB 14),global route,,+1.3,0.0,,0,,,20_full_signoff.rst
20,e7088c8 (PEB 14),ECO and sign-off (extracted),65775,-28.8,-0.08,+6.1 (FF),,113 (M8),31437,20_full_signoff.rst
21,e0f87c1 on run 20's placement (PEB 14),clock tree,,+17.8,0.0,+1.4 (FF derate),,,,21_clock_leaves_straps_models.rst
21,e0f87c1 on run 20's placement (PEB 14),global route,,+20.0,0.0,,0,,,21_clock_leaves_straps_models.rst
22,158ef01 (PEB 14),placement repair,,+1.7,0.0,,,,,22_full_signoff.rst
22,158ef01 (PEB 14),clock tree,,+20.5,0.0,+2.8 (FF derate),,,,22_full_signoff.rst
22,158ef01 (PEB 14),global route,,+20.0,0.0,,0,,,22_full_signoff.rst
22,158ef01 (PEB 14),detailed route (extracted),,+25.7,,-4.2 (ECO view),,0 (router),,22_full_signoff.rst
23,bdaa8dc (PEB 14),synthesis with scan,51524,,,,,,,23_full_signoff.rst
23,bdaa8dc (PEB 14),placement setup repair,,-1.5,-0.00,,,,,23_full_signoff.rst
23,bdaa8dc (PEB 14),clock tree,,+20.5,0.0,+4.5 (FF derate),,,,23_full_signoff.rst
23,bdaa8dc (PEB 14),global route,,+20.0,0.0,,0,,,23_full_signoff.rst
23,bdaa8dc (PEB 14),detailed route (extracted),,+25.7,,-4.2 (ECO view),,0 (router),,23_full_signoff.rst
23,bdaa8dc (PEB 14),ECO and sign-off (extracted),65891,-0.4,-0.00,+1.0 (FF),,0,31437,23_full_signoff.rst
25,f59dd40 (PEB 14),global route,,+20.0,0.0,,0,,,25_full_signoff.rst
25,f59dd40 (PEB 14),detailed route (extracted),,+25.7,,-4.2 (ECO view),,0 (router),,25_full_signoff.rst
25,f59dd40 (PEB 14),ECO and sign-off (extracted),67023,+10.0,0.00,+4.5 (FF),,0,31437,25_full_signoff.rst
26,5fb5864 (PEB 14),incremental ECO route on run 25's routed database,,+8.7 (ECO view),,+14.8 (ECO view),,not read,,26_incremental_eco_patches.rst
27,working tree (PEB 14),trunk nets alone on run 25's clock tree database (detailed route),,,,,,0 (router),,27_trunk_m6_tracks.rst
28,working tree (PEB 14),trunk nets alone with rail strips (detailed route; layer-range variants stopped),,,,,,0 (router),,28_trunk_rail_strips.rst
29,90bd019 (PEB 14),global route,,+20.0,0.0,,0,,,29_release_signoff.rst
29,90bd019 (PEB 14),detailed route (extracted),,+25.7,,-4.2 (ECO view),,0 (router),,29_release_signoff.rst
29,90bd019 (PEB 14),ECO and sign-off (extracted),67023,+10.0,0.00,+4.5 (FF),,0,31437,29_release_signoff.rst
30,2c94b5b + trunk route in pin windows (PEB 14),global route (trunks FIXED),,,,,0,,,30_trunk_pin_windows.rst
30,2c94b5b + trunk route in pin windows (PEB 14),detailed route (extracted),,+10.8,,-0.2 (ECO view),,0 (router),,30_trunk_pin_windows.rst
30,2c94b5b + trunk route in pin windows (PEB 14),ECO (36 trunk nets open),66664,+5.1 (ECO view),,+7.2 (ECO view),,0 (router),,30_trunk_pin_windows.rst
31,c598abb (PEB 14),detailed route (extracted),,+7.9,,+1.9 (ECO view),0,0 (router),,31_release_signoff.rst
31,c598abb (PEB 14),ECO and sign-off (extracted),66340,+5.4,0.00,-0.6 (FF),,1 short,31437,31_release_signoff.rst
32,c598abb trunk rounds on run 30's tree input,trunk route (rounds 0 to 6 of 14),,,,,,1 (round 6),,32_trunk_rounds.rst
33,2bccf76 trunk session with M2 guards on run 31's input,trunk route (stopped after 5 iterations),,,,,,406 (router),,33_short_and_hold_fixes.rst
34,b1821b4 trunk session with M2 guards over covered pins on run 31's input,trunk route (3 routes),,,,,,0 (router),,34_trunk_pin_guard_pass.rst
35,5b0d580 then 2500de6 (PEB 14),detailed route (stopped in the trunk short repair),,,,,,0 (router),,35_signoff_attempt_route_repair.rst
36,1664307 trunk short repair on run 31's route,detailed route (one trunk net again),,,,,,0 (router),,36_trunk_short_session.rst
37,63c4689 (PEB 14),detailed route (extracted),,+7.9,,+1.9 (ECO view),0,0 (router),,37_signoff_short_hold_repairs.rst
37,63c4689 (PEB 14),ECO and sign-off (extracted),66708,+6.0,0.00,+1.2 (FF),,1 corner spacing (M4),31437,37_signoff_short_hold_repairs.rst
38,e676825 (PEB 14; RTL of 6fcd039; 14 threads),clock tree,,+17.6,,+4.1 (FF with derate),,,,38_signoff_power_up_mend.rst
38,e676825 (PEB 14; RTL of 6fcd039; 14 threads),global route,,+20.0,,,0,,,38_signoff_power_up_mend.rst
38,e676825 (PEB 14; RTL of 6fcd039; 14 threads),ECO and sign-off (extracted),67336,+5.3,0.00,+6.4 (FF),,0 (2 slew pins over),31324,38_signoff_power_up_mend.rst
38,76d99dc eco-slew on the same build,eco-slew and sign-off (extracted),67336,+5.3,0.00,+6.4 (FF),,0,31324,38_signoff_power_up_mend.rst
39,964f4ed (PEB 14; RTL of 6fcd039; 14 threads),clock tree (the tree of run 38 read for clock pin slew),,+17.6,,,,,,39_clock_port_buffers.rst
39,c13ed1a clock port buffers and clock slew repair,clock tree,,+20.1,,+14.5,,,,39_clock_port_buffers.rst
39,1b54aa0 trunk session reads the clocks alone,global route,,+20.3,,,0,,,39_clock_port_buffers.rst
39,1b54aa0,ECO and sign-off of eco/6_final.odb (extracted),67220,+6.4,0.00,+2.8 (FF),,0,31324,39_clock_port_buffers.rst
