../../rtl/vrt_pkg.sv
../../rtl/vrt_median.sv
../../rtl/vrt_rmw_lane.sv
../../rtl/vrt_readout.sv
../../rtl/vrt_band_ram.sv
../../rtl/vrt_flag_ram.sv
../../rtl/vrt_stripe.sv
../../sim/fakeram_256x64.sv
../../sim/fakeregfile_64x64.sv
../checks/vrt_rmw_lane_checks.sv
../checks/vrt_readout_checks.sv
../checks/vrt_stripe_checks.sv
tb_stripe.sv
