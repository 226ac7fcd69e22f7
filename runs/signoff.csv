name,figure,value
shuksan_vrt,bench_field_cycles,32532
shuksan_vrt,bench_lanes,2
shuksan_vrt,cell_area_um2,3899.76
shuksan_vrt,core_area_um2,50118.4
shuksan_vrt,die_area_um2,50632.5
shuksan_vrt,excepted_endpoints,56
shuksan_vrt,exceptions,11
shuksan_vrt,field_cycles_two_lanes,32532
shuksan_vrt,hold_slack_ns,0.012339
shuksan_vrt,max_delays_ns,12.193
shuksan_vrt,outline_aspect,1.99525
shuksan_vrt,period_ns,0.943
shuksan_vrt,power_mw,214.848
shuksan_vrt,setup_slack_ns,0.061316
shuksan_vrt,synth_cells,11963
shuksan_vrt,timed_endpoints,28496
shuksan_vrt,wire_length_um,409549
shuksan_vrt_1150,bench_field_cycles,32532
shuksan_vrt_1150,bench_lanes,2
shuksan_vrt_1150,cell_area_um2,3968.81
shuksan_vrt_1150,core_area_um2,50118.4
shuksan_vrt_1150,die_area_um2,50632.5
shuksan_vrt_1150,excepted_endpoints,56
shuksan_vrt_1150,exceptions,11
shuksan_vrt_1150,field_cycles_two_lanes,32532
shuksan_vrt_1150,hold_slack_ns,0.01109
shuksan_vrt_1150,max_delays_ns,12.1196
shuksan_vrt_1150,outline_aspect,1.99525
shuksan_vrt_1150,period_ns,0.8696
shuksan_vrt_1150,power_mw,226.384
shuksan_vrt_1150,setup_slack_ns,0.091733
shuksan_vrt_1150,synth_cells,11982
shuksan_vrt_1150,timed_endpoints,28496
shuksan_vrt_1150,wire_length_um,439554
shuksan_vrt_1150_b,bench_field_cycles,32532
shuksan_vrt_1150_b,bench_lanes,2
shuksan_vrt_1150_b,cell_area_um2,3968.81
shuksan_vrt_1150_b,core_area_um2,50118.4
shuksan_vrt_1150_b,die_area_um2,50632.5
shuksan_vrt_1150_b,eco_cells_changed,0
shuksan_vrt_1150_b,excepted_endpoints,56
shuksan_vrt_1150_b,exceptions,11
shuksan_vrt_1150_b,field_cycles_two_lanes,32532
shuksan_vrt_1150_b,hold_slack_ns,0.01109
shuksan_vrt_1150_b,max_delays_ns,12.1196
shuksan_vrt_1150_b,outline_aspect,1.99525
shuksan_vrt_1150_b,period_ns,0.8696
shuksan_vrt_1150_b,power_mw,226.551
shuksan_vrt_1150_b,setup_slack_ns,0.091733
shuksan_vrt_1150_b,synth_cells,11982
shuksan_vrt_1150_b,timed_endpoints,28496
shuksan_vrt_1150_b,wire_length_um,439554
shuksan_vrt_b,bench_field_cycles,32532
shuksan_vrt_b,bench_lanes,2
shuksan_vrt_b,cell_area_um2,3899.76
shuksan_vrt_b,core_area_um2,50118.4
shuksan_vrt_b,die_area_um2,50632.5
shuksan_vrt_b,eco_cells_changed,0
shuksan_vrt_b,excepted_endpoints,56
shuksan_vrt_b,exceptions,11
shuksan_vrt_b,field_cycles_two_lanes,32532
shuksan_vrt_b,hold_slack_ns,0.012339
shuksan_vrt_b,max_delays_ns,12.193
shuksan_vrt_b,outline_aspect,1.99525
shuksan_vrt_b,period_ns,0.943
shuksan_vrt_b,power_mw,215.01
shuksan_vrt_b,setup_slack_ns,0.061316
shuksan_vrt_b,synth_cells,11963
shuksan_vrt_b,timed_endpoints,28496
shuksan_vrt_b,wire_length_um,409549
shuksan_vrt_eco,bench_field_cycles,32532
shuksan_vrt_eco,bench_lanes,2
shuksan_vrt_eco,cell_area_um2,3877.1
shuksan_vrt_eco,core_area_um2,50118.4
shuksan_vrt_eco,die_area_um2,50632.5
shuksan_vrt_eco,excepted_endpoints,56
shuksan_vrt_eco,exceptions,11
shuksan_vrt_eco,field_cycles_two_lanes,32532
shuksan_vrt_eco,hold_slack_ns,0.012638
shuksan_vrt_eco,max_delays_ns,12.193
shuksan_vrt_eco,outline_aspect,1.99525
shuksan_vrt_eco,period_ns,0.943
shuksan_vrt_eco,power_mw,214.928
shuksan_vrt_eco,setup_slack_ns,0.032488
shuksan_vrt_eco,synth_cells,11963
shuksan_vrt_eco,timed_endpoints,28496
shuksan_vrt_eco,wire_length_um,416150
shuksan_vrt_eco_b,bench_field_cycles,32532
shuksan_vrt_eco_b,bench_lanes,2
shuksan_vrt_eco_b,cell_area_um2,3877.1
shuksan_vrt_eco_b,core_area_um2,50118.4
shuksan_vrt_eco_b,die_area_um2,50632.5
shuksan_vrt_eco_b,eco_cells_changed,0
shuksan_vrt_eco_b,excepted_endpoints,56
shuksan_vrt_eco_b,exceptions,11
shuksan_vrt_eco_b,field_cycles_two_lanes,32532
shuksan_vrt_eco_b,hold_slack_ns,0.012638
shuksan_vrt_eco_b,max_delays_ns,12.193
shuksan_vrt_eco_b,outline_aspect,1.99525
shuksan_vrt_eco_b,period_ns,0.943
shuksan_vrt_eco_b,power_mw,215.09
shuksan_vrt_eco_b,setup_slack_ns,0.032488
shuksan_vrt_eco_b,synth_cells,11963
shuksan_vrt_eco_b,timed_endpoints,28496
shuksan_vrt_eco_b,wire_length_um,416150
vrt_proj,bench_field_cycles,32532
vrt_proj,bench_lanes,2
vrt_proj,cell_area_um2,1135.02
vrt_proj,core_area_um2,1567.87
vrt_proj,die_area_um2,1659.67
vrt_proj,excepted_endpoints,8
vrt_proj,exceptions,6
vrt_proj,hold_slack_ns,0.01288
vrt_proj,period_ns,0.943
vrt_proj,power_mw,3.77626
vrt_proj,setup_slack_ns,0.039914
vrt_proj,synth_cells,5773
vrt_proj,timed_endpoints,7008
vrt_proj,wire_length_um,22152.8
vrt_proj_1150,bench_field_cycles,32532
vrt_proj_1150,bench_lanes,2
vrt_proj_1150,cell_area_um2,1145.23
vrt_proj_1150,core_area_um2,1567.87
vrt_proj_1150,die_area_um2,1659.67
vrt_proj_1150,excepted_endpoints,8
vrt_proj_1150,exceptions,6
vrt_proj_1150,hold_slack_ns,0.013808
vrt_proj_1150,period_ns,0.8696
vrt_proj_1150,power_mw,4.14979
vrt_proj_1150,setup_slack_ns,0.022556
vrt_proj_1150,synth_cells,5805
vrt_proj_1150,timed_endpoints,7008
vrt_proj_1150,wire_length_um,22716.3
vrt_proj_1150_b,bench_field_cycles,32532
vrt_proj_1150_b,bench_lanes,2
vrt_proj_1150_b,cell_area_um2,1200.6
vrt_proj_1150_b,core_area_um2,1567.87
vrt_proj_1150_b,die_area_um2,1659.67
vrt_proj_1150_b,eco_cells_changed,344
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
vrt_proj_b,eco_cells_changed,302
vrt_proj_b,excepted_endpoints,8
vrt_proj_b,exceptions,6
vrt_proj_b,hold_slack_ns,0.009501
vrt_proj_b,period_ns,0.943
vrt_proj_b,power_mw,3.93777
vrt_proj_b,setup_slack_ns,0.039182
vrt_proj_b,synth_cells,6041
vrt_proj_b,timed_endpoints,7280
vrt_proj_b,wire_length_um,25343.9
vrt_stripe,bench_field_cycles,32532
vrt_stripe,bench_lanes,2
vrt_stripe,cell_area_um2,2428.66
vrt_stripe,core_area_um2,7546.46
vrt_stripe,die_area_um2,7742.71
vrt_stripe,excepted_endpoints,4424
vrt_stripe,exceptions,10
vrt_stripe,hold_slack_ns,0.014781
vrt_stripe,max_delays_ns,10.943
vrt_stripe,period_ns,0.943
vrt_stripe,power_mw,50.5652
vrt_stripe,setup_slack_ns,0.012545
vrt_stripe,synth_cells,13203
vrt_stripe,timed_endpoints,15512
vrt_stripe,wire_length_um,106467
vrt_stripe_1150,bench_field_cycles,32532
vrt_stripe_1150,bench_lanes,2
vrt_stripe_1150,cell_area_um2,2416.72
vrt_stripe_1150,core_area_um2,7546.46
vrt_stripe_1150,die_area_um2,7742.71
vrt_stripe_1150,excepted_endpoints,4376
vrt_stripe_1150,exceptions,10
vrt_stripe_1150,hold_slack_ns,0.011363
vrt_stripe_1150,max_delays_ns,10.8696
vrt_stripe_1150,period_ns,0.8696
vrt_stripe_1150,power_mw,53.1855
vrt_stripe_1150,setup_slack_ns,0.015578
vrt_stripe_1150,synth_cells,13247
vrt_stripe_1150,timed_endpoints,15512
vrt_stripe_1150,wire_length_um,105599
