{
  "top": "mcc_top",
  "files": [
    "build/eco1/src/rtl/mcc_clock_gate.sv",
    "build/eco1/src/rtl/mcc_sync.sv",
    "build/eco1/src/rtl/mcc_sram_64x256.sv",
    "build/eco1/src/rtl/mcc_desc_queue.sv",
    "build/eco1/src/rtl/mcc_landing.sv",
    "build/eco1/src/rtl/mcc_rotator.sv",
    "build/eco1/src/rtl/mcc_fill_port.sv",
    "build/eco1/src/rtl/mcc_phase_count.sv",
    "build/eco1/src/rtl/mcc_slice.sv",
    "build/eco1/src/rtl/mcc_reset_pipe.sv",
    "build/eco1/src/rtl/mcc_lookup_arb.sv",
    "build/eco1/src/rtl/mcc_pending.sv",
    "build/eco1/src/rtl/mcc_timebase.sv",
    "build/eco1/src/rtl/mcc_cfg.sv",
    "build/eco1/src/rtl/mcc_l2_req.sv",
    "build/eco1/src/rtl/mcc_l2_ret.sv",
    "build/eco1/src/rtl/mcc_xbar_tap.sv",
    "build/eco1/src/rtl/mcc_xbar.sv",
    "build/eco1/src/rtl/mcc_passthru.sv",
    "build/eco1/src/rtl/mcc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
      "build/eco1/src/tb/mcc_ref_model.sv",
      "build/eco1/src/tb/mcc_tb_env.sv",
      "build/eco1/src/tb/mcc_core_agent.sv",
      "build/eco1/src/tb/mcc_l2_agent.sv",
      "build/eco1/src/tb/mcc_tb.sv"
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
  "model": "build/eco1/src/tb/mcc_ref_model.sv",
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
