{
  "top": "glasseye_chn",
  "files": [
    "rtl/clock_gate.v",
    "rtl/sync_bit.v",
    "rtl/reset_sync.v",
    "rtl/sram_256x128.v",
    "rtl/sram_64x28.v",
    "rtl/chain_reg.v",
    "rtl/sincos.v",
    "rtl/nco.v",
    "rtl/mixer.v",
    "rtl/halfband_par.v",
    "rtl/halfband_mac.v",
    "rtl/symbol_writer.v",
    "rtl/ranging.v",
    "rtl/output_queue.v",
    "rtl/drain.v",
    "rtl/reg_port.v",
    "rtl/reg_file.v",
    "rtl/glasseye_chn.v"
  ],
  "inc": [
    "rtl"
  ],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    },
    {
      "port": "cfg_clk",
      "period_ns": 4.0,
      "target_ns": 4.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "glasseye_chn_tb",
    "files": [
      "tb/glasseye_chn_model.sv",
      "tb/glasseye_chn_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=burst",
      "+test=ready_random",
      "+test=long_windows",
      "+test=advance",
      "+test=registers",
      "+test=core_reset",
      "+test=cfg_reset",
      "+test=late_window",
      "+test=overrun",
      "+test=time_jump"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/glasseye_chn_model.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram7_64x28"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "flow/constraints/flow.sdc"
    ]
  },
  "goal": {
    "figure": "input_msps",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Structured Datapath Placement"
    ]
  }
}
