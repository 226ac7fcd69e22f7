../../rtl/vrt_pkg.sv
../../rtl/vrt_clock_gate.sv
../../rtl/vrt_sync.sv
../../rtl/vrt_reset_ctrl.sv
../../rtl/vrt_src_if.sv
../../rtl/vrt_proj_lane.sv
../../rtl/vrt_req_if.sv
../../rtl/vrt_proj.sv
../../rtl/vrt_xbar_queue.sv
../../rtl/vrt_xbar.sv
../../rtl/vrt_band_ram.sv
../../rtl/vrt_flag_ram.sv
../../rtl/vrt_rmw_lane.sv
../../rtl/vrt_median.sv
../../rtl/vrt_readout.sv
../../rtl/vrt_stripe.sv
../../rtl/vrt_out_collect.sv
../../rtl/vrt_rr_pipe.sv
../../rtl/shuksan_vrt.sv
../../sim/fakeram_256x64.sv
../../sim/fakeregfile_64x64.sv
../../sim/ICGx1_ASAP7_75t_R.sv
../checks/vrt_src_if_checks.sv
../checks/vrt_req_if_checks.sv
../checks/vrt_xbar_queue_checks.sv
../checks/vrt_xbar_checks.sv
../checks/vrt_rmw_lane_checks.sv
../checks/vrt_readout_checks.sv
../checks/vrt_stripe_checks.sv
../checks/vrt_out_collect_checks.sv
tb_top_smoke.sv
