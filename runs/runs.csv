run,record,rtl,stage,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow_tracks,drc,area_um2,cells
1,first_placement.rst,c01b406,placement,-19.9,-594.9,not timed,not routed,not routed,14534,not counted
2,sram_clocks.rst,eee59eb,clock tree,25.8,0,19.2,not routed,not routed,14903,not counted
3,global_route.rst,eee59eb,placement,0 (worst +107.9),0,not timed,not routed,not routed,14719,40660
3,global_route.rst,eee59eb,clock tree,38.8,0,25.6,not routed,not routed,14903,not counted
3,global_route.rst,eee59eb,global route,26.9,0,22.9 (SS) 14.9 (FF),68 on 63 edges,not routed,15598,49907
4,constraints_early.rst,ff0dea3 with working changes,placement,0 (worst +75.2),0,not timed,not routed,not routed,14823,42012
4,constraints_early.rst,ff0dea3 with working changes,clock tree,32.0,0,29.7,not routed,not routed,14878,not counted
4,constraints_early.rst,ff0dea3 with working changes,global route,19.4,0,29.0 (SS) 14.1 (FF),67 on 63 edges,not routed,15604,50442
5,first_route.rst,17a8592,global route,15.5,0,17.6 (SS) 5.8 (FF),101 on 101 edges,not routed,not kept,not kept
5,first_route.rst,17a8592,detailed route,42.6,0,16.3 (SS) 8.2 (FF),101 on 101 edges,0,not kept,not kept
6,first_route.rst,1dec2f4,placement,21.9,0,not timed,not routed,not routed,16715,53724
6,first_route.rst,1dec2f4,clock tree,38.7,0,15.0,not routed,not routed,16965,55196
6,first_route.rst,1dec2f4,global route,17.9,0,28.7 (SS) 14.9 (FF),95 on 92 edges,not routed,18060,67447
6,first_route.rst,1dec2f4,detailed route,32.9,0,24.3 (SS) 7.0 (FF),95 on 92 edges,0,18060,67447
6,first_route.rst,1dec2f4,sign-off,57.1,0,-1.6 (shift FF),95 on 92 edges,0,18060,67447
7,eco_and_views.rst,1dec2f4,ECO,32.9,0,3.5 (both corners),95 on 92 edges,0,18060,67448
8,eco_and_views.rst,7e64aa6,placement,36.0,0,not timed,not routed,not routed,16761,53277
8,eco_and_views.rst,7e64aa6,clock tree,60.3,0,15.0,not routed,not routed,17067,54935
8,eco_and_views.rst,7e64aa6,global route,40.3,0,26.5 (SS) 14.8 (FF),145 on 145 edges,not routed,18062,66416
8,eco_and_views.rst,7e64aa6,sign-off,78.4,0,8.5 (FF),145 on 145 edges,0,18062,66416
9,eco_and_views.rst,7f3dd08,placement,66.7,0,not timed,not routed,not routed,16731,52938
9,eco_and_views.rst,7f3dd08,clock tree,51.6,0,15.0,not routed,not routed,16975,54205
9,eco_and_views.rst,7f3dd08,global route,29.6,0,17.5 (SS) 7.6 (FF),50 on 47 edges,not routed,17916,64845
9,eco_and_views.rst,7f3dd08,sign-off,77.1,0,2.6 (FF),50 on 47 edges,0,17916,64845
10,signoff_final.rst,7f3dd08,sign-off,77.1,0,2.6 (FF),50 on 47 edges,0,17916,64845
11,ir_grid.rst,b61f646,final report,34.4,0,not timed,50 on 48 edges,0,not counted,not counted
12,signoff_frozen.rst,b61f646,sign-off,53.5,0,9.5 (FF),62 on 62 edges,0,17914,65903
13,signoff_reorder.rst,b61f646,sign-off,75.2,0,10.2 (FF),71 on 66 edges,0,17346,58780
14,signoff_reorder.rst,b61f646,sign-off (testbench of f16e02b),75.2,0,10.2 (FF),71 on 66 edges,0,17346,58780
15,closure_rebuild.rst,b61f646,global route (density 0.70 and soft band; trials in section 3),60.2,0,not timed,5 on 5 edges,not routed,not counted,not counted
16,closure_rebuild.rst,b61f646,sign-off (layout of 6e31bc7),77.7,0,14.1 (FF),5 on 5 edges,0,17251,57614
17,closure_rebuild.rst,b61f646,ECO (trial: routability target 0.9; not kept),33.6,0,11.8 (own extraction),1 on 1 edge,0,not counted,not counted
18,release_1_0.rst,b61f646,sign-off (release 1.0 at c7c3244; port buffers at their pins),66.5,0,10.7 (FF),1 on 1 edge,0,17278,57806
19,grade_900.rst,b61f646,sign-off timing only (900 MHz grade with release 1.0's settings),26.1,0,10.5 (FF),1 on 1 edge,not run,17398,not counted
20,grade_900.rst,b61f646,sign-off (900 MHz grade; held output buffers and release 1.0's pins),26.9,0,12.1 (FF),4 on 4 edges,0,17373,58495
21,release_1_1.rst,b61f646,sign-off with the release bars (release 1.0 in a fresh clone of release 1.1 at 9692949),66.5,0,10.7 (FF),1 on 1 edge,0,17278,57806
22,release_1_1.rst,b61f646,sign-off with the release bars (900 MHz grade in a fresh clone of release 1.1 at 9692949),26.9,0,12.1 (FF),4 on 4 edges,0,17373,58495
23,release_1_2.rst,4f69299,sign-off with the release bars (release 1.0 with ECO 1 in a fresh clone of release 1.2 at 540b039; equiv open),66.4,0,10.7 (FF),1 on 1 edge,0,17282,57839
24,release_1_2.rst,4f69299,sign-off with the release bars (900 MHz grade with ECO 1 in a fresh clone of release 1.2 at 540b039; equiv open),26.9,0,12.1 (FF),4 on 4 edges,0,17377,58528
25,release_1_2.rst,4f69299,sign-off with the release bars (release 1.0 with ECO 1 in a fresh clone at 64d2696; equiv a tool row; own proof equivalent; all DRC windows in the clone of 540b039),66.4,0,10.7 (FF),1 on 1 edge,0,17282,57839
26,release_1_2.rst,4f69299,sign-off with the release bars (900 MHz grade with ECO 1 in a fresh clone at 64d2696; equiv a tool row; own proof equivalent; all DRC windows in the clone of 540b039),26.9,0,12.1 (FF),4 on 4 edges,0,17377,58528
27,release_1_3.rst,1f2fafb,sign-off (release 1.0's layout of release 1.3 on the working build; goals open on the miss target),47.1,0,12.4 (FF),3 on 3 edges,0,17773,62132
28,release_1_3.rst,1f2fafb,sign-off (900 MHz grade of release 1.3 on the working build; goals open on the miss target; mutants failed during a bench edit),60.5,0,8.9 (FF),9 on 9 edges,0,17901,63926
29,release_1_3.rst,1f2fafb,whole sign-off of the 900 MHz grade at ce21dea with the committed bench (SIGNOFF OPEN on the miss goal; record 43 of 43),60.5,0,8.9 (FF),9 on 9 edges,0,17901,63926
30,release_1_4.rst,85d4135,sign-off (release 1.0's layout of release 1.4 at 5555e88 on the first build; goals open on the miss target),69.2,0,13.4 (FF),48 on 46 edges,0,19759,73040
31,release_1_4.rst,85d4135,global route (release 1.0 trial 1: cell density capped at 40% under the VDD bump at (75; 175); estimated bump load 6.62 mW; not taken),26.6,0,not judged,298 on 264 edges,not routed,not recorded,not counted
32,release_1_4.rst,85d4135,global route (release 1.0 trial 2: cell density capped at 50% under the VDD bump at (75; 175); estimated bump load 6.79 mW; not taken),25.1,0,not judged,64 on 58 edges,not routed,19839,not counted
33,release_1_4.rst,85d4135,sign-off (900 MHz grade of release 1.4 at 5555e88 on the second build; goals open on the miss target),43.4,0,12.9 (FF),42 on 42 edges,0,19943,75421
34,release_1_4.rst,85d4135,repair stage (release 1.0 trial 1: North tag pair back to back at the West edge above the upper queue bank; clock port buffers; estimated worst bump 6.38 mW; not taken),38.9,0,12.0,161 edges,0,not recorded,not counted
35,release_1_4.rst,85d4135,repair stage (release 1.0 trial 2: trial 1 with the port buffers put back at their pins after the repair behind the tree; estimated worst bump 6.38 mW; not taken),34.6,0,13.6,72 on 71 edges,0,not recorded,not counted
36,release_1_4.rst,85d4135,repair stage (900 MHz grade trial 2; not taken),18.0,0,12.4,239 on 215 edges,0,not recorded,not counted
37,release_1_4.rst,85d4135,clock tree (release 1.0 trial 4: North tag pair facing across a channel in the North-West corner at the North edge; stopped: no SRAM clock buffer within 45.1 ps),not timed,not timed,not timed,not routed,not routed,not recorded,not counted
38,release_1_4.rst,85d4135,sign-off (release 1.0's second layout of release 1.4 at e47c4e3 (trial 3); whole run at 5259c71; goals open on the miss target),55.0,0,10.4 (FF),87 on 82 edges,0,19918,74710
39,release_1_4.rst,85d4135,sign-off (900 MHz grade's second layout of release 1.4 at e47c4e3 (trial 3); whole run at 0890837; goals open on the miss target),24.2,0,10.3 (FF),33 on 30 edges,0,19882,74947
40,release_1_5.rst,f66873f,sign-off (release 1.0's layout of release 1.5; whole run at 17cad46; goals open on the miss target),43.4,0,8.9 (FF),16 on 16 edges,0,not recorded,85163
41,release_1_5.rst,f66873f,sign-off (900 MHz grade's first layout of release 1.5; whole run at 17cad46; goals open on the miss target; own check clock_skew failed at 89.3 ps; replaced by run 43),28.9,0,9.4 (FF),304 on 301 edges,0,not recorded,85285
42,release_1_5.rst,f66873f,detailed route (900 MHz grade trial at release 1.0's density setting; same layout as run 41; not taken),not timed,not timed,not timed,304 on 301 edges,0,not recorded,not counted
43,release_1_5.rst,f66873f,sign-off (900 MHz grade's second layout of release 1.5 at 0d48b03 with the SRAM clock copies' drivers sized; whole run at 0d48b03; goals open on the miss target),46.1,0,13.9 (FF),216 on 209 edges,0,not recorded,84927
