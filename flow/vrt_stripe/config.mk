vrt_stripe_TOP = vrt_stripe
vrt_stripe_RTL = rtl/vrt_pkg.sv rtl/vrt_clock_gate.sv rtl/vrt_band_ram.sv rtl/vrt_flag_ram.sv \
  rtl/vrt_rmw_lane.sv rtl/vrt_median.sv rtl/vrt_readout.sv rtl/vrt_stripe.sv
vrt_stripe_MACROS = fakeram_256x64 fakeregfile_64x64
vrt_stripe_RESETS = rst
