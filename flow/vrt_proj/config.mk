vrt_proj_TOP = vrt_proj
vrt_proj_RTL = rtl/vrt_pkg.sv rtl/vrt_clock_gate.sv rtl/vrt_src_if.sv rtl/vrt_proj_lane.sv \
  rtl/vrt_req_if.sv rtl/vrt_proj.sv
vrt_proj_MACROS =
vrt_proj_RESETS = rst
