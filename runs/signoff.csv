name,figure,value
shuksan_vrt,bench_field_cycles,32532
shuksan_vrt,bench_lanes,2
shuksan_vrt,cell_area_um2,3953.6
shuksan_vrt,core_area_um2,50118.4
shuksan_vrt,die_area_um2,50632.5
shuksan_vrt,excepted_endpoints,56
shuksan_vrt,exceptions,11
shuksan_vrt,field_cycles_two_lanes,32532
shuksan_vrt,hold_slack_ns,0.014639
shuksan_vrt,max_delays_ns,12.193
shuksan_vrt,outline_aspect,1.99525
shuksan_vrt,period_ns,0.943
shuksan_vrt,power_mw,215.217
shuksan_vrt,setup_slack_ns,0.073021
shuksan_vrt,synth_cells,11963
shuksan_vrt,timed_endpoints,28840
shuksan_vrt,wire_length_um,414310
shuksan_vrt_1150,bench_field_cycles,32532
shuksan_vrt_1150,bench_lanes,2
shuksan_vrt_1150,cell_area_um2,4064.26
shuksan_vrt_1150,core_area_um2,50118.4
shuksan_vrt_1150,die_area_um2,50632.5
shuksan_vrt_1150,excepted_endpoints,56
shuksan_vrt_1150,exceptions,11
shuksan_vrt_1150,field_cycles_two_lanes,32532
shuksan_vrt_1150,hold_slack_ns,0.00932
shuksan_vrt_1150,max_delays_ns,12.1196
shuksan_vrt_1150,outline_aspect,1.99525
shuksan_vrt_1150,period_ns,0.8696
shuksan_vrt_1150,power_mw,227.168
shuksan_vrt_1150,setup_slack_ns,0.080069
shuksan_vrt_1150,synth_cells,11982
shuksan_vrt_1150,timed_endpoints,28844
shuksan_vrt_1150,wire_length_um,442464
shuksan_vrt_1150_b,bench_field_cycles,32532
shuksan_vrt_1150_b,bench_lanes,2
shuksan_vrt_1150_b,cell_area_um2,4064.26
shuksan_vrt_1150_b,core_area_um2,50118.4
shuksan_vrt_1150_b,die_area_um2,50632.5
shuksan_vrt_1150_b,eco_cells_changed,0
shuksan_vrt_1150_b,excepted_endpoints,56
shuksan_vrt_1150_b,exceptions,11
shuksan_vrt_1150_b,field_cycles_two_lanes,32532
shuksan_vrt_1150_b,hold_slack_ns,0.00932
shuksan_vrt_1150_b,max_delays_ns,12.1196
shuksan_vrt_1150_b,outline_aspect,1.99525
shuksan_vrt_1150_b,period_ns,0.8696
shuksan_vrt_1150_b,power_mw,227.336
shuksan_vrt_1150_b,setup_slack_ns,0.080069
shuksan_vrt_1150_b,synth_cells,11982
shuksan_vrt_1150_b,timed_endpoints,28844
shuksan_vrt_1150_b,wire_length_um,442464
shuksan_vrt_1150_c,bench_field_cycles,32532
shuksan_vrt_1150_c,bench_lanes,2
shuksan_vrt_1150_c,cell_area_um2,4064.26
shuksan_vrt_1150_c,core_area_um2,50118.4
shuksan_vrt_1150_c,die_area_um2,50632.5
shuksan_vrt_1150_c,eco_cells_changed,0
shuksan_vrt_1150_c,excepted_endpoints,56
shuksan_vrt_1150_c,exceptions,11
shuksan_vrt_1150_c,field_cycles_two_lanes,32532
shuksan_vrt_1150_c,hold_slack_ns,0.00932
shuksan_vrt_1150_c,max_delays_ns,12.1196
shuksan_vrt_1150_c,outline_aspect,1.99525
shuksan_vrt_1150_c,period_ns,0.8696
shuksan_vrt_1150_c,power_mw,227.356
shuksan_vrt_1150_c,setup_slack_ns,0.080028
shuksan_vrt_1150_c,synth_cells,11982
shuksan_vrt_1150_c,timed_endpoints,28844
shuksan_vrt_1150_c,wire_length_um,442464
shuksan_vrt_b,bench_field_cycles,32532
shuksan_vrt_b,bench_lanes,2
shuksan_vrt_b,cell_area_um2,3953.6
shuksan_vrt_b,core_area_um2,50118.4
shuksan_vrt_b,die_area_um2,50632.5
shuksan_vrt_b,eco_cells_changed,0
shuksan_vrt_b,excepted_endpoints,56
shuksan_vrt_b,exceptions,11
shuksan_vrt_b,field_cycles_two_lanes,32532
shuksan_vrt_b,hold_slack_ns,0.014639
shuksan_vrt_b,max_delays_ns,12.193
shuksan_vrt_b,outline_aspect,1.99525
shuksan_vrt_b,period_ns,0.943
shuksan_vrt_b,power_mw,215.382
shuksan_vrt_b,setup_slack_ns,0.073021
shuksan_vrt_b,synth_cells,11963
shuksan_vrt_b,timed_endpoints,28840
shuksan_vrt_b,wire_length_um,414310
shuksan_vrt_c,bench_field_cycles,32532
shuksan_vrt_c,bench_lanes,2
shuksan_vrt_c,cell_area_um2,3953.6
shuksan_vrt_c,core_area_um2,50118.4
shuksan_vrt_c,die_area_um2,50632.5
shuksan_vrt_c,eco_cells_changed,0
shuksan_vrt_c,excepted_endpoints,56
shuksan_vrt_c,exceptions,11
shuksan_vrt_c,field_cycles_two_lanes,32532
shuksan_vrt_c,hold_slack_ns,0.014639
shuksan_vrt_c,max_delays_ns,12.193
shuksan_vrt_c,outline_aspect,1.99525
shuksan_vrt_c,period_ns,0.943
shuksan_vrt_c,power_mw,215.399
shuksan_vrt_c,setup_slack_ns,0.073021
shuksan_vrt_c,synth_cells,11963
shuksan_vrt_c,timed_endpoints,28840
shuksan_vrt_c,wire_length_um,414310
shuksan_vrt_eco,bench_field_cycles,32532
shuksan_vrt_eco,bench_lanes,2
shuksan_vrt_eco,cell_area_um2,3930.68
shuksan_vrt_eco,core_area_um2,50118.4
shuksan_vrt_eco,die_area_um2,50632.5
shuksan_vrt_eco,excepted_endpoints,56
shuksan_vrt_eco,exceptions,11
shuksan_vrt_eco,field_cycles_two_lanes,32532
shuksan_vrt_eco,hold_slack_ns,0.01551
shuksan_vrt_eco,max_delays_ns,12.193
shuksan_vrt_eco,outline_aspect,1.99525
shuksan_vrt_eco,period_ns,0.943
shuksan_vrt_eco,power_mw,215.284
shuksan_vrt_eco,setup_slack_ns,0.028866
shuksan_vrt_eco,synth_cells,11963
shuksan_vrt_eco,timed_endpoints,28840
shuksan_vrt_eco,wire_length_um,420515
shuksan_vrt_eco_b,bench_field_cycles,32532
shuksan_vrt_eco_b,bench_lanes,2
shuksan_vrt_eco_b,cell_area_um2,3930.68
shuksan_vrt_eco_b,core_area_um2,50118.4
shuksan_vrt_eco_b,die_area_um2,50632.5
shuksan_vrt_eco_b,eco_cells_changed,0
shuksan_vrt_eco_b,excepted_endpoints,56
shuksan_vrt_eco_b,exceptions,11
shuksan_vrt_eco_b,field_cycles_two_lanes,32532
shuksan_vrt_eco_b,hold_slack_ns,0.01551
shuksan_vrt_eco_b,max_delays_ns,12.193
shuksan_vrt_eco_b,outline_aspect,1.99525
shuksan_vrt_eco_b,period_ns,0.943
shuksan_vrt_eco_b,power_mw,215.449
shuksan_vrt_eco_b,setup_slack_ns,0.028866
shuksan_vrt_eco_b,synth_cells,11963
shuksan_vrt_eco_b,timed_endpoints,28840
shuksan_vrt_eco_b,wire_length_um,420515
shuksan_vrt_eco_c,bench_field_cycles,32532
shuksan_vrt_eco_c,bench_lanes,2
shuksan_vrt_eco_c,cell_area_um2,3930.68
shuksan_vrt_eco_c,core_area_um2,50118.4
shuksan_vrt_eco_c,die_area_um2,50632.5
shuksan_vrt_eco_c,eco_cells_changed,0
shuksan_vrt_eco_c,excepted_endpoints,56
shuksan_vrt_eco_c,exceptions,11
shuksan_vrt_eco_c,field_cycles_two_lanes,32532
shuksan_vrt_eco_c,hold_slack_ns,0.01551
shuksan_vrt_eco_c,max_delays_ns,12.193
shuksan_vrt_eco_c,outline_aspect,1.99525
shuksan_vrt_eco_c,period_ns,0.943
shuksan_vrt_eco_c,power_mw,215.467
shuksan_vrt_eco_c,setup_slack_ns,0.028866
shuksan_vrt_eco_c,synth_cells,11963
shuksan_vrt_eco_c,timed_endpoints,28840
shuksan_vrt_eco_c,wire_length_um,420515
vrt_proj,bench_field_cycles,32532
vrt_proj,bench_lanes,2
vrt_proj,cell_area_um2,1152.48
vrt_proj,core_area_um2,1567.87
vrt_proj,die_area_um2,1659.67
vrt_proj,excepted_endpoints,8
vrt_proj,exceptions,6
vrt_proj,hold_slack_ns,0.014136
vrt_proj,period_ns,0.943
vrt_proj,power_mw,3.84027
vrt_proj,setup_slack_ns,0.034899
vrt_proj,synth_cells,5773
vrt_proj,timed_endpoints,7044
vrt_proj,wire_length_um,22465.3
vrt_proj_1150,bench_field_cycles,32532
vrt_proj_1150,bench_lanes,2
vrt_proj_1150,cell_area_um2,1153.7
vrt_proj_1150,core_area_um2,1567.87
vrt_proj_1150,die_area_um2,1659.67
vrt_proj_1150,excepted_endpoints,8
vrt_proj_1150,exceptions,6
vrt_proj_1150,hold_slack_ns,0.013174
vrt_proj_1150,period_ns,0.8696
vrt_proj_1150,power_mw,4.19233
vrt_proj_1150,setup_slack_ns,0.039379
vrt_proj_1150,synth_cells,5805
vrt_proj_1150,timed_endpoints,7044
vrt_proj_1150,wire_length_um,22571.7
vrt_proj_1150_b,bench_field_cycles,32532
vrt_proj_1150_b,bench_lanes,2
vrt_proj_1150_b,cell_area_um2,1200.6
vrt_proj_1150_b,core_area_um2,1567.87
vrt_proj_1150_b,die_area_um2,1659.67
vrt_proj_1150_b,eco_cells_changed,314
vrt_proj_1150_b,excepted_endpoints,8
vrt_proj_1150_b,exceptions,6
vrt_proj_1150_b,hold_slack_ns,0.012763
vrt_proj_1150_b,period_ns,0.8696
vrt_proj_1150_b,power_mw,4.31691
vrt_proj_1150_b,setup_slack_ns,0.02098
vrt_proj_1150_b,synth_cells,6086
vrt_proj_1150_b,timed_endpoints,7280
vrt_proj_1150_b,wire_length_um,25921.7
vrt_proj_b,bench_field_cycles,32532
vrt_proj_b,bench_lanes,2
vrt_proj_b,cell_area_um2,1186.11
vrt_proj_b,core_area_um2,1567.87
vrt_proj_b,die_area_um2,1659.67
vrt_proj_b,eco_cells_changed,315
vrt_proj_b,excepted_endpoints,8
vrt_proj_b,exceptions,6
vrt_proj_b,hold_slack_ns,0.009501
vrt_proj_b,period_ns,0.943
vrt_proj_b,power_mw,3.93777
vrt_proj_b,setup_slack_ns,0.039182
vrt_proj_b,synth_cells,6041
vrt_proj_b,timed_endpoints,7280
vrt_proj_b,wire_length_um,25894.7
vrt_stripe,bench_field_cycles,32532
vrt_stripe,bench_lanes,2
vrt_stripe,cell_area_um2,2471.31
vrt_stripe,core_area_um2,7546.46
vrt_stripe,die_area_um2,7742.71
vrt_stripe,excepted_endpoints,4424
vrt_stripe,exceptions,10
vrt_stripe,hold_slack_ns,0.014019
vrt_stripe,max_delays_ns,10.943
vrt_stripe,period_ns,0.943
vrt_stripe,power_mw,50.6801
vrt_stripe,setup_slack_ns,0.015107
vrt_stripe,synth_cells,13203
vrt_stripe,timed_endpoints,15600
vrt_stripe,wire_length_um,107800
vrt_stripe_1150,bench_field_cycles,32532
vrt_stripe_1150,bench_lanes,2
vrt_stripe_1150,cell_area_um2,2481.79
vrt_stripe_1150,core_area_um2,7546.46
vrt_stripe_1150,die_area_um2,7742.71
vrt_stripe_1150,excepted_endpoints,4376
vrt_stripe_1150,exceptions,10
vrt_stripe_1150,hold_slack_ns,0.013492
vrt_stripe_1150,max_delays_ns,10.8696
vrt_stripe_1150,period_ns,0.8696
vrt_stripe_1150,power_mw,53.2805
vrt_stripe_1150,setup_slack_ns,0.013825
vrt_stripe_1150,synth_cells,13247
vrt_stripe_1150,timed_endpoints,15600
vrt_stripe_1150,wire_length_um,106071
vrt_stripe_1150_c,bench_field_cycles,32532
vrt_stripe_1150_c,bench_lanes,2
vrt_stripe_1150_c,cell_area_um2,2481.79
vrt_stripe_1150_c,core_area_um2,7546.46
vrt_stripe_1150_c,die_area_um2,7742.71
vrt_stripe_1150_c,excepted_endpoints,4376
vrt_stripe_1150_c,exceptions,10
vrt_stripe_1150_c,hold_slack_ns,0.014327
vrt_stripe_1150_c,max_delays_ns,10.8696
vrt_stripe_1150_c,metal_only_cells_added,0
vrt_stripe_1150_c,metal_only_cells_moved,0
vrt_stripe_1150_c,metal_only_cells_removed,0
vrt_stripe_1150_c,metal_only_cells_resized,0
vrt_stripe_1150_c,period_ns,0.8696
vrt_stripe_1150_c,power_mw,53.2857
vrt_stripe_1150_c,setup_slack_ns,0.013806
vrt_stripe_1150_c,synth_cells,13504
vrt_stripe_1150_c,timed_endpoints,15610
vrt_stripe_1150_c,wire_length_um,106906
vrt_stripe_c,bench_field_cycles,32532
vrt_stripe_c,bench_lanes,2
vrt_stripe_c,cell_area_um2,2471.31
vrt_stripe_c,core_area_um2,7546.46
vrt_stripe_c,die_area_um2,7742.71
vrt_stripe_c,excepted_endpoints,4424
vrt_stripe_c,exceptions,10
vrt_stripe_c,hold_slack_ns,0.014019
vrt_stripe_c,max_delays_ns,10.943
vrt_stripe_c,metal_only_cells_added,0
vrt_stripe_c,metal_only_cells_moved,0
vrt_stripe_c,metal_only_cells_removed,0
vrt_stripe_c,metal_only_cells_resized,0
vrt_stripe_c,period_ns,0.943
vrt_stripe_c,power_mw,50.6844
vrt_stripe_c,setup_slack_ns,0.015113
vrt_stripe_c,synth_cells,13341
vrt_stripe_c,timed_endpoints,15610
vrt_stripe_c,wire_length_um,108515
