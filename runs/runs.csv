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
