{
  "top": "psc_top",
  "files": [
    "rtl/psc_pkg.sv",
    "rtl/psc_clock_gate.sv",
    "rtl/psc_tile_slot.sv",
    "rtl/psc_tile_node.sv",
    "rtl/psc_tile_bank.sv",
    "rtl/psc_tile.sv",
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
    "rtl/psc_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.6734,
      "target_ns": 0.6734
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "cfg_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "psc_tb",
    "files": [
      "build/bench/model/psc_model.sv",
      "build/bench/tb/psc_tb_pkg.sv",
      "build/bench/tb/psc_tb.sv"
    ],
    "inc": [
      "build/bench/tb"
    ],
    "data": [],
    "seconds": null,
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
      "+test=random +seed=2",
      "+test=stall_clear +then=reset_ports"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "build/bench/model/psc_model.sv",
  "macros": [
    "fakeregfile_128x64",
    "psc_tile"
  ],
  "platform": "asap7",
  "flow": {
    "config": null,
    "sdc": [
      "constraints/psc_top.func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
