{
  "top": "vrt_stripe",
  "files": [
    "build/revision_c/source/rtl/vrt_pkg.sv",
    "build/revision_c/source/rtl/vrt_clock_gate.sv",
    "build/revision_c/source/rtl/vrt_sync.sv",
    "build/revision_c/source/rtl/vrt_band_ram.sv",
    "build/revision_c/source/rtl/vrt_flag_ram.sv",
    "build/revision_c/source/rtl/vrt_rmw_lane.sv",
    "build/revision_c/source/rtl/vrt_median.sv",
    "build/revision_c/source/rtl/vrt_readout.sv",
    "build/revision_c/source/rtl/vrt_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.943,
      "target_ns": 0.943
    }
  ],
  "reset": {
    "port": "rst",
    "active": "high",
    "sync": true
  },
  "bench": {
    "top": "vrt_tb",
    "files": [
      "build/revision_c/source/rtl/vrt_src_if.sv",
      "build/revision_c/source/rtl/vrt_proj_lane.sv",
      "build/revision_c/source/rtl/vrt_req_if.sv",
      "build/revision_c/source/rtl/vrt_proj.sv",
      "build/revision_c/source/rtl/vrt_reset_ctrl.sv",
      "build/revision_c/source/rtl/vrt_xbar_queue.sv",
      "build/revision_c/source/rtl/vrt_xbar.sv",
      "build/revision_c/source/rtl/vrt_out_collect.sv",
      "build/revision_c/source/rtl/vrt_rr_pipe.sv",
      "build/revision_c/source/rtl/shuksan_vrt.sv",
      "build/revision_c/source/model/vrt_model.sv",
      "build/revision_c/source/tb/vrt_stim_pkg.sv",
      "build/revision_c/source/tb/vrt_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "instance": "dut.u_stripe0",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=random +seed=1",
      "+test=collide +seed=1",
      "+test=fields +seed=1",
      "+test=skew +seed=1",
      "+test=core_reset +seed=1",
      "+test=resync +seed=1",
      "+test=fabric_reset +seed=1",
      "+test=throttle +seed=1",
      "+test=edges +seed=1",
      "+test=pan +seed=1",
      "+test=counts +seed=1"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/revision_c/source/model/vrt_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/vrt_stripe/config.mk",
    "sdc": [
      "constraints/vrt_stripe_func.sdc"
    ]
  },
  "goal": {
    "figure": "field_cycles_two_lanes",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
