{
  "top": "equ_lane",
  "files": [
    "rtl/equ_pkg.sv",
    "rtl/equ_sram_64x64.sv",
    "rtl/equ_divider.sv",
    "rtl/equ_cmul.sv",
    "rtl/equ_ingress.sv",
    "rtl/equ_grad.sv",
    "rtl/equ_pilot_corr.sv",
    "rtl/equ_reducer.sv",
    "rtl/equ_reseed_cmul.sv",
    "rtl/equ_reseed.sv",
    "rtl/equ_lane_ctrl.sv",
    "rtl/equ_lane.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_dsp",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "equ_tb",
    "files": [
      "rtl/equ_clock_gate.sv",
      "rtl/equ_clamp.sv",
      "rtl/equ_clamp_en.sv",
      "rtl/equ_sync.sv",
      "rtl/equ_reset_sync.sv",
      "rtl/equ_lane_link.sv",
      "rtl/equ_pool_mult.sv",
      "rtl/equ_pool_hold.sv",
      "rtl/equ_pool.sv",
      "rtl/equ_seq.sv",
      "rtl/equ_ctl_decode.sv",
      "rtl/equ_pm_hs.sv",
      "rtl/equ_top.sv",
      "model/equ_model_pkg.sv",
      "tb/equ_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=power_400g,isolate_streaming +seed=2",
      "+test=resets +seed=3",
      "+test=random_start +seed=4 +verilator+rand+reset+2",
      "+test=pm_handshake +seed=5",
      "+test=power_awkward,late_join +seed=6",
      "+test=ctl_packets,lone_pstart +seed=7",
      "+test=stream_errors,loop_timeout +seed=8",
      "+test=channel +seed=9",
      "+test=restore,restore_lockout +seed=10",
      "+test=reseed_edges +seed=11",
      "+test=bringup_config +seed=12"
    ],
    "instance": "dut.u_lane0"
  },
  "spec": "doc/plan.rst",
  "model": "model/equ_model_pkg.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/config.mk",
    "sdc": [
      "sdc/equ_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_block_cycles",
    "claimed": 128
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}