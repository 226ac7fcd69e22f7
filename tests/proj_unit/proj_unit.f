../../rtl/vrt_pkg.sv
../../rtl/vrt_clock_gate.sv
../../rtl/vrt_src_if.sv
../../rtl/vrt_proj_lane.sv
../../rtl/vrt_req_if.sv
../../rtl/vrt_proj.sv
../../sim/ICGx1_ASAP7_75t_R.sv
../checks/vrt_src_if_checks.sv
../checks/vrt_req_if_checks.sv
tb_proj_unit.sv
