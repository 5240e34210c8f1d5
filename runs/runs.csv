run,date,commit,stage,wns_ps,tns_ns,hold_ps,overflow,drc,cell_area_um2,record
first_synthesis,2026-12-23,(RTL of 04:28),synthesis LEAVES=4,-245,,,,,17231,first_synthesis.rst
down_credits,2026-12-23,22f9425,bench workload,,,,,,,down_credits.rst
placement_415c292,2026-12-23,415c292,detailed placement,44.3,0,,0,,23748,placement_415c292.rst
placement_d63fb3e,2026-12-23,d63fb3e,detailed placement,29.0,0,,0,,21095,placement_d63fb3e.rst
route_415c292,2026-12-23,415c292,final (routed),9.8,0,8.5,0,0,,route_415c292.rst
route_6b67f39,2026-12-23,6b67f39,sign-off (routed),18.5,0,8.4,15,0,22563,route_6b67f39.rst
signoff_2871fc3,2026-12-23,2871fc3,sign-off (routed; stopped before its verdict),16.5,0,8.2,2,0,,signoff_2871fc3.rst
route_c40fc80,2026-12-23,c40fc80,sign-off (routed),33.8,0,8.6,0,0,22556.5,route_c40fc80.rst
signoff_d00a48a,2026-12-24,d00a48a,sign-off (make signoff on a clean clone),33.8,0,8.6,0,0,22556.5,signoff_d00a48a.rst
release_1_0_1_progress,2026-12-24,c0e7b72,layout and sign-off timing group (not a whole sign-off),43.5,0,6.2,0,,,release_1_0_1_progress.rst
signoff_c6bed70,2026-12-24,c6bed70,sign-off (make signoff --record on a clean clone; no --release),30.0,0,5.1,0,0,22690.5,signoff_c6bed70.rst
eco_hold_margin_9d86f87,2026-12-24,6cc6c10,ECO stage variant 3 on the 9d86f87 layout (flow; not signed off),28.7,0,9.6,0,0,22724.1,eco_hold_margin_9d86f87.rst
signoff_4ee94e3,2026-12-25,4ee94e3,sign-off release run (make signoff --release on a clean clone),30.2,0,8.5,0,0,22724.1,signoff_4ee94e3.rst
gated_tree_1faaecc,2026-12-25,c3f96f7,final stage of the first gated layout (flow; tree variants on copies),41.0,0,8.6,0,0,19279.3,gated_tree_1faaecc.rst
signoff_b4b11e2,2026-12-25,b4b11e2,sign-off --record in the project folder (failed: clock slew at typical),34.9,0,8.3,0,0,19279.3,signoff_b4b11e2.rst
signoff_2d01f82,2026-12-25,2d01f82,sign-off --record in the project folder (SIGNOFF PASS; no --release),38.9,0,8.7,0,0,19491.4,signoff_2d01f82.rst
hold_margin_e3b676f,2026-12-25,e3b676f,ECO stage of a trial with hold margin 0 after the tree (flow; scratch copies; not taken),45.1,0,5.5,1,0,,hold_margin_e3b676f.rst
signoff_2391350,2026-12-25,2391350,sign-off release run (make signoff --release on a clean clone),38.9,0,8.7,0,0,19491.4,signoff_2391350.rst
signoff_19917ff,2026-12-26,19917ff,sign-off --record in the project folder (SIGNOFF PASS; no --release),28.3,0,8.6,0,0,19968.9,signoff_19917ff.rst
mutant_94_c554405,2026-12-26,c554405,mutant 94 of the sign-off draw (scratch bench copies; no test taken),,,,,,,mutant_94_c554405.rst
signoff_c554405,2026-12-26,c554405,sign-off release run (make signoff --release on a clean clone),28.3,0,8.6,0,0,19968.9,signoff_c554405.rst
