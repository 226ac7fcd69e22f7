run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001,vrt_proj,placed,43.9,0.0,2.3,0.099,-,1081.3
002,vrt_stripe,synthesized,-456.0,-2280.0,-,-,-,2005.0
003,vrt_stripe,placed,28.9,0.0,0.6,0.099,-,2365.4
004,vrt_stripe,placed,29.4,0.0,0.4,0.099,-,2377.4
005,vrt_stripe,placed with a turned macro,29.4,0.0,0.4,0.099,-,2377.4
006,vrt_stripe,placed,29.4,0.0,0.4,0.099,-,2377.4
006,vrt_proj,placed,52.7,0.0,6.1,0.099,-,1073.7
007,shuksan_vrt,placed with the read-return regions,100.9,0.0,12.1,0.094,-,4102.6
008,shuksan_vrt,placed with fences,-8.5,-8.5,12.6,0.097,-,3642.5
009,shuksan_vrt,placed,75.4,0.0,15.4,0.094,-,3929.4
010,vrt_stripe,placed,70.1,0.0,0.7,0.099,-,2351.0
011,vrt_proj,routed with pins under the straps,-,-,-,0,106,-
011,vrt_stripe,routed with pins under the straps,-,-,-,0,48,-
012,vrt_stripe,routed with abutted macros,-,-,-,0,2,-
013,vrt_proj,routed,30.0,0.0,14.3,0,0,1126.4
013,vrt_stripe,routed,7.6,0.0,13.8,0,0,-
014,vrt_stripe,sign-off with full scan false paths,11.5,0.0,-10.5,0,0,2452.3
016,vrt_proj,routed,15.6,0.0,14.2,0,0,1134.3
016,vrt_stripe,routed,12.2,0.0,13.7,0,0,2402.0
017,vrt_proj,signed off,39.9,0.0,12.9,0,0,1135.0
017,vrt_stripe,signed off,13.9,0.0,13.6,0,0,2402.0
100,shuksan_vrt,clock tree with the fences kept,19.4,0.0,10.8,-,-,-
100,shuksan_vrt,clock tree with the fences removed,30.4,0.0,14.6,-,-,-
101,shuksan_vrt,routed with buffers against crosstalk,-4.2,-4.2,14.1,0,1745,4800.0
101,shuksan_vrt,routed without them,21.7,0.0,15.0,0,137,-
102,shuksan_vrt,routed on the hand-off abstracts,-,-,-,0,219,-
102,shuksan_vrt,routed with the partitions' pins cleared,73.9,0.0,10.3,0,0,3816.1
103,shuksan_vrt,routed with the scan and reset constraints,57.3,0.0,14.0,0,0,3984.9
104,shuksan_vrt,routed with M7 every 6 um and no vias at partition pins,73.3,0.0,11.2,0,0,3948.8
105,shuksan_vrt,signed off open (crossings ir drc),95.3,0.0,4.5,0,6,3948.8
200,vrt_stripe,routed with two-bank columns and the flags at the north edge,10.8,0.0,14.9,0,0,2428.7
200,vrt_proj,routed again with the same settings,34.7,0.0,13.6,0,0,1135.0
200,vrt_stripe,signed off,12.5,0.0,14.8,0,0,2428.7
200,vrt_proj,signed off,39.9,0.0,12.9,0,0,1135.0
200,shuksan_vrt,routed on the 2:1 outline,98.8,0.0,10.5,0,0,3838.4
201,shuksan_vrt,routed with pin openings of the pin's width,-,-,-,0,459,-
202,shuksan_vrt,routed with the centred M6 pair and openings to the pins' ends,56.8,0.0,10.2,0,0,3802.9
203,shuksan_vrt,sign-off failed (routing constrained),81.3,0.0,8.9,0,28,3802.9
204,shuksan_vrt,routed with pin-wide openings past the pins' ends,-,-,-,0,9,-
204,shuksan_vrt,routed with openings 0.05 um past the pins' ends,52.8,0.0,13.6,0,0,-
204,shuksan_vrt,signed off,61.3,0.0,12.3,0,0,3899.8
300,shuksan_vrt_eco,signed off,32.5,0.0,12.6,0,0,3877.1
301,all levels,make signoff from a clean checkout with the release bars,12.5,0.0,12.3,0,0,-
400,vrt_stripe,grade trial routed at 869.6 ps with 230 ps pin shares,10.6,0.0,4.4,0,0,2457.3
400,vrt_proj,grade trial routed at 869.6 ps with 230 ps pin shares,15.6,0.0,14.3,0,0,1133.4
400,shuksan_vrt,grade trial routed at 869.6 ps,35.6,0.0,10.7,0,0,3774.8
401,vrt_stripe,grade routed at 869.6 ps with 250 ps pin shares,13.1,0.0,12.9,0,0,2416.7
401,vrt_proj,grade routed at 869.6 ps with 250 ps pin shares,17.4,0.0,14.1,0,0,1145.2
401,shuksan_vrt,grade routed with pins of its own placement (903 moved; not kept),41.8,0.0,15.0,0,0,3822.6
401,shuksan_vrt,grade routed with the base's pins,88.3,0.0,12.5,0,0,3968.8
401,vrt_stripe_1150,signed off,15.6,0.0,11.4,0,0,2416.7
401,vrt_proj_1150,signed off,22.6,0.0,13.8,0,0,1145.2
401,shuksan_vrt_1150,signed off,91.7,0.0,11.1,0,0,3968.8
402,all levels of both grades,make signoff from a clean checkout with the release bars,12.5,0.0,11.1,0,0,-
500,vrt_proj_b,revision B ECO on the routed front end (flow's timing),33.8,0.0,9.7,0,0,1186.1
500,vrt_proj_1150_b,revision B ECO on the grade's routed front end (flow's timing),15.7,0.0,13.5,0,0,1200.6
501,vrt_proj_b,signed off,39.2,0.0,9.5,0,0,1186.1
501,vrt_proj_1150_b,signed off,21.0,0.0,12.8,0,0,1200.6
501,shuksan_vrt_b,sign-off fails frozen and goals only (tool),61.3,0.0,12.3,0,0,3899.8
501,shuksan_vrt_eco_b,sign-off fails frozen and goals only (tool),32.5,0.0,12.6,0,0,3877.1
501,shuksan_vrt_1150_b,sign-off fails frozen and goals only (tool),91.7,0.0,11.1,0,0,3968.8
503,vrt_proj_b,global route (area trial 1),30.5,0.0,10.1,-,-,1183.2
503,vrt_proj_b,global route (area trial 2),30.7,0.0,10.1,-,-,1180.7
503,vrt_proj_b,global route (area trial 3),30.5,0.0,10.1,-,-,1179.2
503,vrt_proj_1150_b,global route (area trial 1),12.7,0.0,12.0,-,-,1194.7
503,vrt_proj_1150_b,global route (area trial 2),16.1,0.0,12.0,-,-,1192.7
503,vrt_proj_1150_b,global route (area trial 3),12.7,0.0,12.0,-,-,1192.4
504,all levels of both revisions and grades,make signoff from a clean checkout with the release bars; revision B's tops fail frozen and goals only (tool),12.5,0.0,9.5,0,0,-
505,all levels of both revisions and grades,make signoff from a clean checkout with the release bars; all twelve SIGNOFF PASS (revision B base top run again alone after an out-of-memory kill),12.5,0.0,9.5,0,0,-
600,all levels of both grades,spare base: every layout rebuilt from an empty build; partitions SIGNOFF PASS with --record; spares 308/126/1204 per stripe/front end/top,15.1,0.0,14.0,0,0,-
601,vrt_proj_b and shuksan_vrt_eco,revision B front-end ECO and late change on the spare base: budgets 315/348 and 314/352; late change 677/1500; area trials best 77.05%/77.19%,23.4,0.0,11.9,-,0,1213.8
602,vrt_stripe_c and tops of revision C,metal-only ECO on 28 spares; five configurations SIGNOFF PASS in the working build,15.1,0.0,14.0,0,0,-
603,all levels of revisions A B and C in both grades,make signoff from a clean checkout with the release bars: all seventeen SIGNOFF PASS in one call; own checks pass but the two pending items,13.8,0.0,9.3,0,0,-
604,shuksan_vrt and shuksan_vrt_1150 (power grid stage),probe: top grid cut against release 1.2 partition abstracts equals release 1.2 grid; base grade no new conflict with release 1.3 partitions; grade 15 shapes of one M5 strap over a stripe wire,-,-,-,-,-,-
605,shuksan_vrt (RTL simulation of revision C),throughput by content: 32532 to 59389 cycles a field at two lanes and 65062 to 65121 at one lane; every beat checked,-,-,-,-,-,-
