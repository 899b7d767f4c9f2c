run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells
02_hier_synth_gplace,uncommitted,gplace,-825.7,-1197469,,,,12878,80381
03_flat_synth_place,uncommitted,placed,81.1,0.0,-10.1,,,12554,73278
04_scan_enable_timed_gplace,uncommitted,gplace (diverged),,,,,,,
05_scan_enable_timed_repair,uncommitted,placed,-100.8,-237030.0,-10.2,,,12263,71184
06_scan_enable_design_repair,uncommitted,placed,1.8,0.0,-10.2,,,12235,70839
07_setup_margin,uncommitted,placed,23.9,0.0,-10.2,0,,12238,70850
08_clean_build,uncommitted,placed,20.8,0.0,-9.9,0,,12243,70871
09_placed_paths,7b4cbac,placed,20.8,0.0,-9.9,,,12243,70871
10_clock_tree_route,uncommitted,global_route,-21.0,,-193.0,0,,14019,90501
11_scan_output_net_name,uncommitted,placed,20.8,0.0,-9.9,0,,12243,70871
12_clock_tree_rework,a4c3a73,cts,-1.6,-1.6,11.5,,,,
13_first_detailed_route,uncommitted,detailed_route,-25.1,,-89.0,0,9,,
14_first_full_pass,6998211,signoff,-13.6,-421.4,-6.3,0,4,14124,85833
15_routed_repair_attempt,71bcbaf,fix (stopped in detailed route),0.7,,5.6,,,,
16_frozen_outline_pass,458bd65,signoff,-25.7,-2589.0,2.9,0,0,14637,87769
17_freeze_netlist_tree,c5a0c56,cts (stopped),-80.0,,11.9,,,,
18_freeze_netlist_pass,7a713b8,signoff,-102.1,-6241.0,-4.4,0,0,14677,87963
19_gate_clone_delay,dab30c9,global_route,-75.3,,6.9,0,,,
20_small_hold_cells,587507c,global_route,-49.6,,7.6,0,,,
21_tracker_fence,8bc0d9c,placed (legalization failed),40.1,0.0,,,,,
22_outline_tree_rework,2685abd,final (routed),-22.2,-289.7,-26.1,0,0,14485,
23_tree_order_chains,6ee4a12,cts,-7.9,-23.5,8.3,,,,
24_tree_balance,5779750,final (routed),12.3,0.0,-5.4,0,0,13739,79893
25_scan_enable_hold_fix,29778ee,final (routed),9.6,0.0,3.7,0,0,13686.5,81482
26_egress_listing,abf6fa9,final (routed),8.4,0.0,5.1,0,0,13770.1,82337
26_eco_round1,abf6fa9,eco round 1 at 1.0667 ns,6.1,0.0,5.1,0,0,13770.1,82337
26_eco_round2_trial,809a415,eco round 2 alone at 1.0667 ns (not signed off),4.5,0.0,5.1,0,0,13770.7,82337
27_clean_rebuild,03c4e42,final (routed),7.5,0.0,5.0,0,0,13769.6,82330
27_eco_round1,03c4e42,eco round 1 at 1.0667 ns (not signed off),4.4,0.0,5.0,0,0,,82330
28_clean_rebuild,ab2cc2f,final (routed; build lost with the machine; not signed off),5.0,0.0,5.2,0,0,,
29_clean_release,b8c4d5c,final (routed),7.9,0.0,3.9,0,0,13752.1,82127
fill_eco,20c9a24,fill ECO patched and legalized (global route stopped; not routed; not signed off),,,,,,,
30_repeat_a,1f81f25,tree stage (compared with run 31; route stopped after its first repair),,,,,,,
31_repeat_b,1f81f25,tree stage (parted from run 30 at its last mirroring),,,,,,,
32_release_a,5bce18b,detailed route (build lost with the machine),,,,0,,,
33_release_b,5bce18b,detailed route (build lost with the machine),,,,0,,,
34_clean_release,d307b38,final (routed),14.5,0.0,5.2,0,0,13753.6,82138
34_eco_round1,d307b38,eco round 1 at 1.0667 ns,2.3,0.0,3.8,0,0,,82138
35_clean_release,d307b38,final (routed),14.5,0.0,5.2,0,0,13753.6,82138
35_eco_round1,d307b38,eco round 1 at 1.0667 ns,2.3,0.0,3.8,0,0,,82138
fill_eco_2,4c172d8,fill ECO routed in a new session (global route stopped in overflow passes; not routed),,,,,,,
fill_eco_3,4c172d8,fill ECO with the box's base wires freed (global route stopped in overflow passes; not routed),,,,,,,
fill_eco_4,c35a50c,fill ECO at 62% bin fill (global route stopped in overflow passes; estimate 17487 overflow),,,,17487,,,
36_rebuild_1_1,4e98b9d,final (routed; revision 1.1 on the release 1.0 flow; SIGNOFF FAIL: hold; port skew; slew; port buffer),1.2,0.0,-14.1,0,0,14870.2,88491
36_eco_round1,4e98b9d,eco round 1 at 1.0667 ns (SIGNOFF FAIL: the base's hold; port skew; slew; port buffer),0.1,0.0,-14.1,0,0,,88491
37_tree_fixes,aff8116,final (routed; revision 1.1; clock report 345.1 ps max at SS; not signed off),1.7,0.0,2.6,0,0,,
38_port_defects_first,6d26454,placed (stopped in the tree stage; walk check path -155.3 ps before repair),-3.6,-3.6,-7.8,,,15398.2,91395
39_port_defects,bea4775,final (routed; revision 1.1; SIGNOFF FAIL on clocks: port skew 90.6 ps; clock report 409.0 ps max at SS),4.1,0.0,0.1,0,0,17188.9,103914
39_eco_round1,bea4775,eco round 1 at 1.0667 ns (857 SLVT swaps; flow timing; full sign-off not run),0.8,0.0,3.2,0,0,,103914
40_strip_branch,adc5d43,final (routed; 0 markers; sign-off stopped after 21 passed groups: electrical failed on a 97 um scan link at 0.3366 ns; clocks not reached),1.7,0.0,5.1,0,0,,
41_egress_pick,86f7270,final (routed; revision 1.1; sign-off 26 passed and failed only on two pending rows that its passes made stale; clock report 320.6 ps max at SS),1.1,0.0,2.1,0,0,17382.0,105088
41_eco_round1,86f7270,eco round 1 at 1.0667 ns (912 SLVT swaps; flow timing; sign-off stopped unfinished with 21 checks passed and none failed),2.9,0.0,2.1,0,0,,105087
42_round_robin,42c98f2,final (routed; revision 1.1 with the round-robin pick; base sign-off 27 passed and failed slack on hold at two scan inputs),0.6,0.0,-12.4,0,0,17497.1,106407
42_port_hold,e0d1b27,final (run 42's limits stage result with the port hold stage's 5 RVT swaps; base SIGNOFF PASS with 28 checks),0.6,0.0,0.6,0,0,17497.1,106407
42_eco_round1,e0d1b27,eco round 1 at 1.0667 ns (1496 SLVT swaps; ECO SIGNOFF PASS with 29 checks),1.9,0.0,0.4,0,0,,106407
