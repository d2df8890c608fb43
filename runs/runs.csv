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
