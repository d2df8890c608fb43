run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,cells,slvt_pct,record
1,ec_pair,synthesis,9,,,,,5701.7,,41619,0.0,synthesis_first.rst
1,gacrux_ec,synthesis,1,,,,,1027.4,,6615,0.0,synthesis_first.rst
2,ec_pair,synthesis,2,,,,,5353.1,,40367,0.0,synthesis_first.rst
2,ec_pair,global placement,15.0,0.0,-6.7,0.099,not run,6102.5,55.1,42875,5.8,placement_first.rst
2,ec_pair,detailed placement,43.2,0.0,-6.7,,not run,6101.9,55.1,42661,13.8,placement_first.rst
2,gacrux_ec,global placement,-278.1,-2087.8,11.5,0.099,not run,1411.1,4.1,9202,5.4,placement_first.rst
2,gacrux_ec,detailed placement,-40.7,-79.8,8.0,,not run,1449.0,4.2,9583,3.4,placement_first.rst
3,ec_pair,detailed placement,37.2,0.0,-6.8,,not run,6130.4,55.3,42971,13.3,placement_first.rst
3,gacrux_ec,global placement,-121.5,-694.7,6.1,0.099,not run,1397.2,4.1,9077,6.5,placement_first.rst
3,gacrux_ec,detailed placement,21.5,0.0,6.6,,not run,1456.9,4.2,9560,7.0,placement_first.rst
2,ec_pair,floorplan check,,,,,,,55.1,,,floorplan_check.rst
4,ec_pair,trial synthesis at BANKS=2,3,,,,,3656.5,,27631,0.0,banks.rst
5,ec_pair,trial synthesis at BANKS=3,9,,,,,5400.6,,41011,0.0,banks.rst
6,ec_pair,trial synthesis at BANKS=4,22,,,,,6981.9,,52476,0.0,banks.rst
7,ec_pair,synthesis,3,,,,,3656.5,,27631,0.0,banks.rst
7,gacrux_ec,synthesis,1,,,,,1021.7,,6596,0.0,banks.rst
7,ec_pair,global placement,-3.3,-3.3,-6.7,0.099,not run,4142.0,54.9,28791,4.7,placement_two_banks.rst
7,ec_pair,detailed placement,31.1,0.0,-6.6,,not run,4152.1,55.0,28772,11.0,placement_two_banks.rst
7,gacrux_ec,global placement,-112.5,-428.6,7.2,,not run,1426.7,4.8,9424,4.7,placement_two_banks.rst
7,gacrux_ec,detailed placement,20.7,0.0,7.3,,not run,,,9787,5.7,placement_two_banks.rst
8,ec_pair,synthesis,4,,,,,3767.8,,28194,0.0,placement_two_banks.rst
8,gacrux_ec,synthesis,1,,,,,1029.4,,6656,0.0,placement_two_banks.rst
8,ec_pair,global placement,4.7,0.0,-6.8,0.100,not run,4269.5,54.9,29393,5.9,placement_two_banks.rst
8,ec_pair,detailed placement,38.3,0.0,-6.6,,not run,4284.3,55.0,29437,9.8,placement_two_banks.rst
8,gacrux_ec,global placement,-69.2,-245.3,8.9,0.099,not run,1457.8,4.8,9756,5.8,placement_two_banks.rst
8,gacrux_ec,detailed placement,36.7,0.0,-0.5,,not run,1561.2,5.2,10696,4.8,placement_two_banks.rst
8,ec_pair,floorplan check,,,,,,,55.0,,,floorplan_check.rst
9,ec_pair,synthesis,4,,,,,3762.0,,27915,0.0,placement_two_banks.rst
9,gacrux_ec,synthesis,1,,,,,1029.4,,6656,0.0,placement_two_banks.rst
9,ec_pair,global placement,-10.3,-26.7,-6.7,0.099,not run,4270.0,55.0,29233,4.6,placement_two_banks.rst
9,ec_pair,detailed placement,28.3,0.0,-6.7,,not run,4281.9,55.0,29238,9.5,placement_two_banks.rst
9,gacrux_ec,global placement,-56.1,-190.4,9.8,0.100,not run,1444.3,4.8,9572,5.3,placement_two_banks.rst
9,gacrux_ec,detailed placement,42.9,0.0,0.1,,not run,1482.4,4.9,9887,4.8,placement_two_banks.rst
9,ec_pair,floorplan check,,,,,,,55.0,,,floorplan_check.rst
10,ec_pair,global placement,-10.3,-26.7,-6.7,0.099,not run,4270.0,55.0,29233,4.6,west_fence.rst
10,ec_pair,detailed placement,28.3,0.0,-6.7,,not run,4281.9,55.0,29238,9.5,west_fence.rst
10,gacrux_ec,global placement without the fence,-138.0,-1158.6,7.8,0.099,not run,1446.1,4.8,9610,4.9,west_fence.rst
10,gacrux_ec,detailed placement without the fence,41.7,0.0,0.3,,not run,1487.0,4.9,9935,5.4,west_fence.rst
10,gacrux_ec,global placement,-135.7,-1689.3,-6.8,0.092,not run,1497.7,5.0,10274,4.2,west_fence.rst
10,gacrux_ec,detailed placement,13.2,0.0,-6.7,,not run,1650.3,5.5,11232,5.2,west_fence.rst
9,ec_pair,clock tree with the SRAM clock pins detached,4.1,0.0,7.0,,not run,4824.5,59.1,34478,9.1,routing_first.rst
9,ec_pair,clock tree,10.7,0.0,3.7,,not run,4398.7,55.9,30298,8.8,routing_first.rst
9,ec_pair,global route without layer adjustment,11.0,0.0,2.1,0,not run,4398.7,55.9,30298,8.8,routing_first.rst
9,ec_pair,global route,7.8,0.0,3.2,0,not run,4398.7,55.9,30298,8.8,routing_first.rst
9,ec_pair,detailed route,,,,,3,4398.7,55.9,30298,8.8,routing_first.rst
11,ec_pair,trial global route with the SRAMs 96 nm apart,5.8,0.0,3.7,0,not run,4401.7,55.9,30402,9.1,routing_first.rst
11,ec_pair,trial detailed route with the SRAMs 96 nm apart,,,,,0,4401.7,55.9,30402,9.1,routing_first.rst
12,ec_pair,clock tree,9.6,0.0,5.6,,not run,4416.2,56.0,30460,9.6,signoff_ec_pair.rst
12,ec_pair,global route,5.7,0.0,7.0,0,not run,4416.2,56.0,30460,9.6,signoff_ec_pair.rst
12,ec_pair,detailed route,,,,,0,4416.2,56.0,30460,9.6,signoff_ec_pair.rst
12,ec_pair,final extracted at SS,56.3,0.0,3.5,,0,4416.2,56.0,30460,9.6,signoff_ec_pair.rst
12,ec_pair,final extracted at FF,314.8,0.0,-20.1,,0,4416.2,56.0,30460,9.6,signoff_ec_pair.rst
12,gacrux_ec,detailed placement,41.3,0.0,-1.6,,not run,1465.4,77.8,9666,3.0,signoff_ec_pair.rst
13,ec_pair,clock tree,7.5,0.0,6.0,,not run,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,ec_pair,global route,5.3,0.0,6.3,1,not run,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,ec_pair,detailed route,,,,,0,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,ec_pair,final extracted at SS,61.1,0.0,-1.4,,0,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,ec_pair,final extracted at FF,314.4,0.0,-18.0,,0,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,ec_pair,sign-off,21.6,0.0,5.5,,0,4419.7,56.1,30570,8.6,signoff_ec_pair.rst
13,gacrux_ec,detailed placement,49.8,0.0,24.9,,not run,1475.5,77.8,9828,4.5,clock_tree_top.rst
13,gacrux_ec,clock tree,-27.2,-27.7,9.0,,not run,1535.6,77.8,10093,2.1,clock_tree_top.rst
14,gacrux_ec,clock tree,-27.2,-27.7,9.0,,not run,1535.6,77.8,10093,2.1,top_routing.rst
14,gacrux_ec,global route,-31.6,-173.5,9.9,0,not run,,,,,top_routing.rst
14,gacrux_ec,detailed route,,,,,79,,,,,top_routing.rst
15,gacrux_ec,global route with repair_design,-81.7,-3317.7,11.3,3701,not run,2042.7,78.2,15539,14.8,top_routing.rst
15,gacrux_ec,global route,-18.3,-18.3,11.1,0,not run,,,10431,,top_routing.rst
15,gacrux_ec,detailed route,,,,,24,,,,,top_routing.rst
16,gacrux_ec,global route,9.1,0.0,9.4,0,not run,,,,,top_routing.rst
16,gacrux_ec,detailed route,,,,,0,,,,,top_routing.rst
17,ec_pair,final extracted at SS,20.5,0.0,33.5,,0,4494.9,56.4,31565,9.5,top_routing.rst
17,ec_pair,final extracted at FF,269.8,0.0,10.5,,0,4494.9,56.4,31565,9.5,top_routing.rst
17,gacrux_ec,global route,-8.5,-13.3,9.3,0,not run,,,,,top_routing.rst
18,gacrux_ec,clock tree,-35.7,-163.4,7.4,,not run,1558.0,77.9,10222,7.1,top_routing.rst
18,gacrux_ec,global route stopped on congestion,,,,27984,not run,,,,,top_routing.rst
19,gacrux_ec,clock tree,-72.6,-364.0,,,not run,,,,,top_routing.rst
19,gacrux_ec,global route,-61.2,-666.4,10.2,0,not run,,,,,top_routing.rst
20,gacrux_ec,clock tree,6.1,0.0,7.4,,not run,1547.5,77.9,10234,2.0,top_routing.rst
20,gacrux_ec,global route,-102.5,-198.2,10.4,0,not run,1608.4,77.9,10344,2.8,top_routing.rst
20,gacrux_ec,final extracted at SS,24.0,0.0,33.9,,0,1608.4,77.9,10344,2.8,top_routing.rst
20,gacrux_ec,final extracted at FF,163.6,0.0,10.5,,0,1608.4,77.9,10344,2.8,top_routing.rst
21,gacrux_ec,clock tree,30.4,0.0,5.5,,not run,1550.3,77.9,10251,5.0,signoff_levels.rst
21,gacrux_ec,global route,6.2,0.0,11.5,0,not run,1615.2,77.9,10523,4.4,signoff_levels.rst
21,gacrux_ec,detailed route,,,,,0,1615.2,77.9,10523,4.4,signoff_levels.rst
21,gacrux_ec,routed before the ECO at FF,171.1,0.0,4.1,,0,,,,,signoff_levels.rst
21,gacrux_ec,final extracted at SS,13.3,0.0,37.4,,0,,,,,signoff_levels.rst
21,gacrux_ec,final extracted at FF,171.1,0.0,13.0,,0,,,,,signoff_levels.rst
21,gacrux_ec,sign-off,8.5,0.0,12.8,,226 (M7.W.2),1626.3,,10661,4.3,signoff_levels.rst
22,gacrux_ec,detailed route with 0.544 um M7 over the partitions,,,,,36,,,,,signoff_levels.rst
23,ec_pair,signed-off layout with the SRAM derated by corner at SS,23.6,,32.6,,,,,,,sram_derate.rst
23,ec_pair,signed-off layout with the SRAM derated by corner at FF,275.1,,6.5,,,,,,,sram_derate.rst
24,ec_pair,detailed placement with the SRAM derated by corner,41.1,0.0,20.3,,not run,4351.2,55.3,30368,11.5,sram_derate.rst
24,ec_pair,clock tree,17.1,0.0,5.6,,not run,4497.7,56.4,31793,11.8,sram_derate.rst
24,ec_pair,global route,4.5,0.0,9.2,0,not run,4537.5,56.7,32270,10.9,sram_derate.rst
24,ec_pair,detailed route,,,,,0,4537.5,56.7,32270,10.9,sram_derate.rst
24,ec_pair,final extracted at SS,5.4,0.0,38.6,,0,,,,,sram_derate.rst
24,ec_pair,final extracted at FF,239.1,0.0,13.7,,0,,,,,sram_derate.rst
24,ec_pair,sign-off of slack electrical sdc and constrained,12.0,0.0,13.6,,,,,,,sram_derate.rst
25,ec_pair,detailed placement,30.6,0.0,20.2,,not run,4358.8,55.3,30170,10.4,test_controls.rst
25,ec_pair,clock tree,8.5,0.0,7.4,,not run,4470.4,56.2,31248,9.4,test_controls.rst
25,ec_pair,global route,7.1,0.0,8.6,,not run,4508.5,56.5,31651,9.2,test_controls.rst
25,ec_pair,detailed route,,,,,0,,,,,test_controls.rst
25,ec_pair,final extracted at SS,9.7,0.0,32.9,,0,,,,,test_controls.rst
25,ec_pair,final extracted at FF,265.4,0.0,10.3,,0,,,,,test_controls.rst
25,ec_pair,sign-off of slack and electrical only,18.4,0.0,9.9,,not run,,,,,test_controls.rst
25,gacrux_ec,detailed placement,48.8,0.0,33.8,,not run,1552.3,77.9,10541,2.9,test_controls.rst
25,gacrux_ec,clock tree,25.2,0.0,8.3,,not run,1625.7,77.9,11110,5.6,test_controls.rst
25,gacrux_ec,global route,-101.0,-1604.0,9.9,,not run,2163.4,78.3,17318,12.4,test_controls.rst
25,gacrux_ec,detailed route,,,,,0,,,,,test_controls.rst
25,gacrux_ec,final extracted at SS,0.7,0.0,34.8,,0,,,,,test_controls.rst
25,gacrux_ec,final extracted at FF,160.4,0.0,12.4,,0,,,,,test_controls.rst
25,gacrux_ec,sign-off of slack and electrical only,-6.1,-7.6,12.5,,not run,,,,,test_controls.rst
26,ec_pair,detailed placement,44.0,0.0,20.2,,not run,4390.3,55.6,30562,11.3,test_controls.rst
26,ec_pair,clock tree,13.0,0.0,7.1,,not run,4511.0,56.5,31730,9.2,test_controls.rst
26,ec_pair,global route,9.5,0.0,8.9,,not run,4553.6,56.8,32181,9.1,test_controls.rst
26,ec_pair,detailed route,,,,,0,,,,,test_controls.rst
26,ec_pair,final extracted at SS,15.5,0.0,32.1,,0,,,,,test_controls.rst
26,ec_pair,final extracted at FF,279.5,0.0,9.0,,0,,,,,test_controls.rst
26,ec_pair,sign-off of slack and electrical only,23.6,0.0,8.4,,not run,,,,,test_controls.rst
26,gacrux_ec,detailed placement,28.0,0.0,29.4,,not run,1500.4,77.9,10134,3.7,test_controls.rst
26,gacrux_ec,clock tree,-30.4,-832.1,6.3,,not run,1626.8,77.9,10718,3.8,test_controls.rst
26,gacrux_ec,global route,-115.3,-5245.2,10.2,,not run,1700.2,78.0,10943,6.8,test_controls.rst
26,gacrux_ec,detailed route,,,,,6,,,,,test_controls.rst
27,gacrux_ec,clock tree with the top's registers delayed to the partitions,26.2,0.0,9.1,,not run,1558.0,77.9,10268,5.4,flat_timing.rst
27,gacrux_ec,global route,24.5,0.0,10.0,,not run,1617.1,77.9,10370,5.2,flat_timing.rst
27,gacrux_ec,detailed route,,,,,0,1617.1,77.9,10370,5.2,flat_timing.rst
27,gacrux_ec,final extracted at SS,21.9,0.0,31.7,,0,,,,,flat_timing.rst
27,gacrux_ec,final extracted at FF,156.2,0.0,9.9,,0,,,,,flat_timing.rst
27,gacrux_ec,sign-off of slack and clocks,34.5,,8.1,,,,,,,flat_timing.rst
27,gacrux_ec,flat with both levels at SS,20.5,0.0,31.7,,,,,,,flat_timing.rst
27,gacrux_ec,flat with both levels at FF,157.4,0.0,9.9,,,,,,,flat_timing.rst
28,gacrux_ec,BIST netlist simulation with a fault in each SRAM in turn,,,,,,,,,,bist_netlist.rst
29,gacrux_ec,policy RTL simulation at one error a frame,,,,,,,,,,policy_frame_rate.rst
30,gacrux_ec,global route,6.5,0.0,8.6,0,not run,1711.3,78.0,10928,2.6,top_grid.rst
30,gacrux_ec,detailed route,,,,,0,1711.3,78.0,10928,2.6,top_grid.rst
30,gacrux_ec,routed before the ECO at SS,-139.6,-307.5,31.3,,0,,,,,top_grid.rst
30,gacrux_ec,final extracted at SS,7.9,0.0,38.4,,0,,,,,top_grid.rst
30,gacrux_ec,final extracted at FF,165.4,0.0,13.1,,0,,,,,top_grid.rst
30,gacrux_ec,sign-off of ir slack and drc,4.9,0.0,13.1,,0,,,,,top_grid.rst
31,gacrux_ec,detailed route with all four closure fixes,,,,,23,,,,,closure_integration.rst
32,gacrux_ec,detailed route with the cells padded,,,,,0,,,,,closure_integration.rst
32,gacrux_ec,final extracted at SS after the ECO,23.2,0.0,35.0,,0,,,,,closure_integration.rst
32,gacrux_ec,final extracted at FF after the ECO,183.6,0.0,12.2,,0,,,,,closure_integration.rst
32,gacrux_ec,sign-off of slack electrical clocks sdc and constrained before the slew repair,21.4,0.0,12.2,,,,,,,closure_integration.rst
32,gacrux_ec,flat with both levels at SS before the slew repair,15.3,0.0,32.1,,,,,,,closure_integration.rst
32,gacrux_ec,flat with both levels at FF before the slew repair,170.1,0.0,9.0,,,,,,,closure_integration.rst
33,ec_pair,sign-off,23.6,0.0,8.4,,0,4553.6,,32181,9.1,signoff_closure.rst
33,gacrux_ec,sign-off,21.4,0.0,12.2,,0,1678.8,,10982,6.2,signoff_closure.rst
33,gacrux_ec,flat with both levels at SS,13.2,0.0,32.1,,,,,,,signoff_closure.rst
33,gacrux_ec,flat with both levels at FF,168.9,0.0,9.0,,,,,,,signoff_closure.rst
34,ec_pair,sign-off with the release bars,23.6,0.0,8.4,,0,4553.6,,32181,9.1,release_1_0.rst
34,gacrux_ec,sign-off with the release bars,21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_0.rst
34,gacrux_ec,flat with both levels at SS,13.2,0.0,32.1,,,,,,,release_1_0.rst
34,gacrux_ec,flat with both levels at FF,168.9,0.0,9.0,,,,,,,release_1_0.rst
35,ec_pair,sign-off with the release bars at the tag,23.6,0.0,8.4,,0,4553.6,,32181,9.1,release_1_0.rst
35,gacrux_ec,sign-off with the release bars at the tag,21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_0.rst
35,gacrux_ec,flat with both levels at SS,13.2,0.0,32.1,,,,,,,release_1_0.rst
35,gacrux_ec,flat with both levels at FF,168.9,0.0,9.0,,,,,,,release_1_0.rst
36,ec_pair,ECO edit to final (eco/clear_edit.tcl and the release's fill and final stages),15.3,0.0,9.0,,0,,56.8,32240,9.1,clear_eco.rst
36,ec_pair,sign-off of release 1.1 (recording),23.4,0.0,8.4,,0,4560.7,,32240,9.1,clear_eco.rst
36,gacrux_ec,flat with both levels at SS (release 1.1),15.0,0.0,32.1,,,,,,,clear_eco.rst
36,gacrux_ec,flat with both levels at FF (release 1.1),170.1,0.0,9.0,,,,,,,clear_eco.rst
37,gacrux_ec,sign-off of release 1.1 (recording; frozen stopped),21.4,0.0,12.2,,0,1678.8,,10982,6.2,clear_eco.rst
38,ec_pair,release 1.0 configuration on the rebuilt release 1.0 layout,23.6,0.0,8.4,,0,4553.6,,32181,9.1,clear_eco.rst
39,ec_pair,release run of 1.1 with the release bars,23.4,0.0,8.4,,0,4560.7,,32240,9.1,release_1_1.rst
39,gacrux_ec,release run of 1.1 with the release bars (frozen and goals open as tool items),21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_1.rst
40,gacrux_ec,release 1.1 frozen check alone with signoff 1.6d (stopped again; start equal to the final layout),,,,,,,,,,release_1_1.rst
41,gacrux_ec,release 1.0 configuration with the release bars on the rebuilt release 1.0 layout,21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_1.rst
42,ec_pair,release 1.1 bench with every coefficient read after each clear: bench coverage gatesim mutants,,,,,,,,,,release_1_1.rst
43,ec_pair,release run of 1.1 at commit b795cd9 with the release bars,23.4,0.0,8.4,,0,4560.7,,32240,9.1,release_1_1.rst
43,gacrux_ec,release run of 1.1 at commit b795cd9 with the release bars (frozen and goals open as tool items),21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_1.rst
44,ec_pair,release run of 1.1 at commit b30d9e2 with the release bars,23.4,0.0,8.4,,0,4560.7,,32240,9.1,release_1_1.rst
44,gacrux_ec,release run of 1.1 at commit b30d9e2 with the release bars (frozen and goals open as tool items),21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_1.rst
45,gacrux_ec,release 1.1 frozen check with the released database file as start (stopped: database schema newer than the command reads),,,,,,,,,,release_1_1.rst
45,ec_pair,release 1.1 drc with four more window draws (seeds 11 to 14; 79 of 150 windows read in five draws),,,,,0,,,,,release_1_1.rst
45,gacrux_ec,release 1.1 drc with two more window draws (seeds 11 and 12; 608 of 1536 windows read in three draws),,,,,0,,,,,release_1_1.rst
46,ec_pair,release run of 1.1 at commit eebeca8 with the release bars,23.4,0.0,8.4,,0,4560.7,,32240,9.1,release_1_1.rst
46,gacrux_ec,release run of 1.1 at commit eebeca8 with the release bars (frozen on the released netlist),21.4,0.0,12.2,,0,1678.8,,10982,6.2,release_1_1.rst
47,ec_pair,release 1.1 drc with four more window draws (seeds 15 to 18; 92 of 150 windows read in nine draws),,,,,0,,,,,release_1_1.rst
47,gacrux_ec,release 1.1 drc with two more window draws (seeds 13 and 14; 814 of 1536 windows read in five draws),,,,,0,,,,,release_1_1.rst
48,ec_pair,new run of release 1.1's RTL with no corrections (make fix-layout) at final extracted timing,15.6,0.0,9.2,,0,,,,,release_1_2.rst
48,gacrux_ec,new run of release 1.1's RTL with no corrections (make fix-layout) at final extracted timing,-121.5,-217.4,13.3,,0,,,,,release_1_2.rst
49,ec_pair,release 1.2 layout (make fix-layout) with sign-off slack alone,13.1,0.0,13.3,,0,4596.8,,32009,9.5,release_1_2.rst
49,gacrux_ec,release 1.2 layout (make fix-layout) with sign-off slack alone,20.2,0.0,8.6,,0,1669.4,,10754,4.3,release_1_2.rst
50,ec_pair,make signoff of release 1.2 at commit bf19bdb (failed lock and design only),13.1,0.0,13.3,,0,4596.8,,32009,9.5,release_1_2.rst
50,gacrux_ec,make signoff of release 1.2 at commit bf19bdb (failed design and levels only),20.2,0.0,8.6,,0,1669.4,,10754,4.3,release_1_2.rst
51,ec_pair,release run of 1.2 at commit ab63e6d with the release bars (SIGNOFF PASS; top stopped to repeat with a better test),13.1,0.0,13.3,,0,4596.8,,32009,9.5,release_1_2.rst
52,ec_pair,release run of 1.2 at commit 72f9da2 with the release bars,13.1,0.0,13.3,,0,4596.8,,32009,9.5,release_1_2.rst
52,gacrux_ec,release run of 1.2 at commit 72f9da2 with the release bars,20.2,0.0,8.6,,0,1669.4,,10754,4.3,release_1_2.rst
53,ec_pair,release 1.2 drc with six more window draws (seeds 2 to 7; 92 of 150 windows read in seven draws),,,,,0,,,,,release_1_2.rst
53,gacrux_ec,release 1.2 drc with two more window draws (seeds 2 and 3; 597 of 1536 windows read in three draws),,,,,0,,,,,release_1_2.rst
54,ec_pair,release 1.3 first layout of the mended RTL; sign-off slack and electrical only,11.9,,11.0,,,,,,,release_1_3.rst
54,gacrux_ec,release 1.3 first layout; sign-off slack failed at an input port (flow +0.2 ps),-23.6,,,,,,,,,release_1_3.rst
55,gacrux_ec,constraints read again on the extracted wires; sign-off slack passed and electrical failed on one slew,9.1,,12.7,,,,,,,release_1_3.rst
56,gacrux_ec,three rounds of driver upsizing in the ECO (flow figures; stopped),-94.8,-153.5,12.2,,,,,,,release_1_3.rst
57,gacrux_ec,one upsizing step after the ECO's repair; sign-off electrical failed on the same pin,7.6,,12.7,,,,,,,release_1_3.rst
58,gacrux_ec,repeaters after the ECO's repair; sign-off slack and electrical passed,9.1,,12.7,,0,,,,,release_1_3.rst
59,ec_pair,make signoff at commit e0770ac (SIGNOFF PASS); CI failed the placed utilization (56.3%),11.9,0.0,11.0,,0,4688.0,56.3,32852,7.4,release_1_3.rst
59,gacrux_ec,make signoff at commit e0770ac; crossings failed (a lockup latch after the reset synchronizer's first stage); stopped,9.1,0.0,12.7,,,,,,,release_1_3.rst
60,ec_pair,partition synthesized at high effort (flow figures),11.5,0.0,9.9,,0,,55.6,27860,,release_1_3.rst
60,gacrux_ec,scan stitch keeps first stages off every run's end (flow figures),19.5,0.0,13.9,,0,,,,,release_1_3.rst
61,ec_pair,make signoff at commit b457b87 (SIGNOFF PASS; own checks 30 of 30; CI 29 of 29),18.5,0.0,8.3,,0,4585.1,55.6,31441,9.8,release_1_3.rst
61,gacrux_ec,make signoff at commit b457b87; clocks failed (one port register 48.8 ps from the mean); stopped,,,,,,,,,,release_1_3.rst
62,gacrux_ec,port registers and their gates left out of the clock balancing; detailed route stopped at 581 violations,,,,,581,,,,,release_1_3.rst
63,gacrux_ec,only the port registers' gates left out; flow setup after the ECO's repeaters,-42.5,-84.8,14.4,,0,,,,,release_1_3.rst
64,gacrux_ec,top sign-off on release 1.3's layout (SIGNOFF OPEN: port skew of one register; 28 passed),18.8,0.0,13.4,,0,1672.6,,10853,5.7,release_1_3.rst
65,gacrux_ec,"eco: leaf buffer of u_west.g_pair[6].out[0] moved up its 169 um wire on run 64's routed top, at 0.12 to 0.65 of the way (flow port skew 31.1 to 37.9 ps, 47.0 before); at 0.3 make mend-layout and signoff --only slack,electrical,clocks: port skew 34.1 ps at SS",19.5,0.0,13.9,,0,,,,,release_1_3.rst
66,ec_pair,make signoff in the working tree with this row's commit (SIGNOFF PASS; own checks 30 of 30); layout unchanged from run 61,18.5,0.0,8.3,,0,4585.1,55.6,31441,9.8,release_1_3.rst
66,gacrux_ec,make signoff in the working tree with this row's commit (SIGNOFF PASS; 29 passed; port skew 34.1 ps at SS),17.6,0.0,13.4,,0,1672.6,,10853,5.7,release_1_3.rst
67,ec_pair,make signoff RELEASE=1 in a clean clone of commit 4e6eeb9 (SIGNOFF PASS; 29 passed; own checks 30 of 30),18.5,0.0,8.3,,0,4585.1,55.6,31441,9.8,release_1_3.rst
67,gacrux_ec,make signoff RELEASE=1 in a clean clone of commit 4e6eeb9 (SIGNOFF PASS; 30 passed),17.6,0.0,13.4,,0,1672.6,,10853,5.7,release_1_3.rst
68,both,.ci/run in a clean clone of commit 63a0534 (29 of 29 steps passed),,,,,,,,,,release_1_3.rst
69,both,make mend-layout on a replaced machine (checksums of run 67) and .ci/run in a clean clone of commit 63a0534 (29 of 29 steps passed),,,,,,,,,,release_1_3.rst
70,ec_pair,release 1.3 drc with six more window draws (seeds 2 to 7; 92 of 150 windows read in seven draws),,,,,0,,,,,release_1_3.rst
70,gacrux_ec,release 1.3 drc with two more window draws (seeds 2 and 3; 594 of 1536 windows read in three draws),,,,,0,,,,,release_1_3.rst
71,ec_pair,signoff --only clocks on the layout of run 67 (15 of 15 items; mean clock arrival 224.1 ps at SS),,,,,,,,,,release_1_3.rst
72,ec_pair,make mend-layout of the mended RTL (flow's timing after the ECO; the second layout with the full global route after repairs),9.4,0.0,10.5,,,,,,,release_1_4.rst
72,gacrux_ec,make mend-layout of the mended RTL (first layout stopped at global route at -176.7 ps; the second reached +0.5 ps after the ECO),0.5,0.0,14.0,,,,,,,release_1_4.rst
73,ec_pair,make signoff in the working tree with the RTL of commit e581779 (SIGNOFF PASS; 28 passed; own checks 29 of 31 on the gating probe's old rule),13.9,0.0,10.0,,0,4594.9,,31378,7.7,release_1_4.rst
73,gacrux_ec,make signoff in the working tree (slack fails: -2.5 ps at SS on cfg_in_data[17]; run stopped),-2.5,,,,,,,,,release_1_4.rst
74,gacrux_ec,ECO with setup margin and no hold padding; signoff --record in the working tree (SIGNOFF PASS; 29 passed; port skew 22.4 ps at SS; own checks 31 of 31),9.4,0.0,11.0,,0,1758.1,,11668,6.5,release_1_4.rst
75,ec_pair,make signoff RELEASE=1 in a clean clone of commit 1820db8 (SIGNOFF PASS; 29 passed; own checks 31 of 31; checksums of run 74),13.9,0.0,10.0,,0,4594.9,,31378,7.7,release_1_4.rst
75,gacrux_ec,make signoff RELEASE=1 in a clean clone of commit 1820db8 (SIGNOFF PASS; 30 passed; checksums of run 74),9.4,0.0,11.0,,0,1758.1,,11668,6.5,release_1_4.rst
