{
  "top": "mcc_top",
  "files": [
    "rtl/mcc_clock_gate.sv",
    "rtl/mcc_sync.sv",
    "rtl/mcc_sram_64x256.sv",
    "rtl/mcc_desc_queue.sv",
    "rtl/mcc_landing.sv",
    "rtl/mcc_rotator.sv",
    "rtl/mcc_fill_port.sv",
    "rtl/mcc_phase_count.sv",
    "rtl/mcc_slice.sv",
    "rtl/mcc_reset_pipe.sv",
    "rtl/mcc_lookup_arb.sv",
    "rtl/mcc_pending.sv",
    "rtl/mcc_timebase.sv",
    "rtl/mcc_cfg.sv",
    "rtl/mcc_l2_req.sv",
    "rtl/mcc_l2_ret.sv",
    "rtl/mcc_xbar_tap.sv",
    "rtl/mcc_xbar.sv",
    "rtl/mcc_passthru.sv",
    "rtl/mcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.909,
      "target_ns": 0.909
    },
    {
      "port": "ref_clk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "ref_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "mcc_tb",
    "files": [
      "tb/mcc_ref_model.sv",
      "tb/mcc_tb_env.sv",
      "tb/mcc_core_agent.sv",
      "tb/mcc_l2_agent.sv",
      "tb/mcc_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=merge +seed=2",
      "+test=timing +seed=3",
      "+test=config +seed=4",
      "+test=table_full +seed=5",
      "+test=backpressure +seed=6",
      "+test=broadcast +seed=7",
      "+test=reset_core +seed=8",
      "+test=reset_ref +seed=9 +ref_period_ns=20.15",
      "+test=reset_both +seed=10",
      "+test=random +seed=11",
      "+test=random +seed=12 +ref_period_ns=19.85"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "tb/mcc_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "mcc_slice"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/mcc_top/config.mk",
    "sdc": [
      "constraints/mcc_top/func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
