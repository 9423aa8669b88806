{
  "top": "psc_tile",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_tile_slot.sv",
    "rtl/psc_tile_node.sv",
    "rtl/psc_tile_bank.sv",
    "rtl/psc_tile.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    }
  ],
  "reset": null,
  "bench": {
    "top": "psc_tb",
    "files": [
      "rtl/psc_clock_divider.sv",
      "rtl/psc_clock_mux.sv",
      "rtl/psc_regs.sv",
      "rtl/psc_counters.sv",
      "rtl/psc_spine_slot.sv",
      "rtl/psc_spine_node.sv",
      "rtl/psc_spine_credit.sv",
      "rtl/psc_spine.sv",
      "rtl/psc_bank_issue.sv",
      "rtl/psc_clear_engine.sv",
      "rtl/psc_bank_ctl.sv",
      "rtl/psc_result_port.sv",
      "rtl/psc_result_path.sv",
      "rtl/psc_sram_2p.sv",
      "rtl/psc_top.sv",
      "build/bench/model/psc_model.sv",
      "build/bench/tb/psc_tb_pkg.sv",
      "build/bench/tb/psc_tb.sv"
    ],
    "inc": [
      "build/bench/tb"
    ],
    "data": [],
    "seconds": null,
    "instance": "dut.u_tile_00",
    "plusargs": [
      "+test=workload",
      "+test=distinct",
      "+test=hazard",
      "+test=window",
      "+test=resets",
      "+test=latency",
      "+test=ordering",
      "+test=counters",
      "+test=registers",
      "+test=random +seed=1",
      "+test=random +seed=2"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/bench/model/psc_model.sv",
  "macros": [],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/psc_tile.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
