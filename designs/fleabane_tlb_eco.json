{
  "top": "fleabane_tlb",
  "files": [
    "build/eco/src/rtl/tlb_pkg.sv",
    "build/eco/src/rtl/tlb_clock_gate.sv",
    "build/eco/src/rtl/tlb_sram.sv",
    "build/eco/src/rtl/tlb_bank_state.sv",
    "build/eco/src/rtl/tlb_bank_compare.sv",
    "build/eco/src/rtl/tlb_bank_ctrl.sv",
    "build/eco/src/rtl/tlb_bank.sv",
    "build/eco/src/rtl/tlb_top_gated_reg.sv",
    "build/eco/src/rtl/tlb_top_lookup_key.sv",
    "build/eco/src/rtl/tlb_reset_pipe.sv",
    "build/eco/src/rtl/tlb_ingress.sv",
    "build/eco/src/rtl/tlb_dispatch.sv",
    "build/eco/src/rtl/tlb_large_page_off.sv",
    "build/eco/src/rtl/tlb_large_page.sv",
    "build/eco/src/rtl/tlb_ept_root.sv",
    "build/eco/src/rtl/tlb_inval_seq.sv",
    "build/eco/src/rtl/tlb_fill_order.sv",
    "build/eco/src/rtl/tlb_miss_queue.sv",
    "build/eco/src/rtl/tlb_station.sv",
    "build/eco/src/rtl/tlb_egress.sv",
    "build/eco/src/rtl/tlb_top_fetch_return.sv",
    "build/eco/src/rtl/fleabane_tlb.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.9,
      "target_ns": 0.9
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "tlb_tb",
    "files": [
      "build/eco/src/tb/tlb_ref_model.sv",
      "build/eco/src/tb/tlb_tb_agents.sv",
      "build/eco/src/tb/tlb_tb_scoreboard.sv",
      "build/eco/src/tb/tlb_tb.sv"
    ],
    "inc": [
      "build/eco/src/tb"
    ],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=commands",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=resets",
      "+test=fills",
      "+test=contexts",
      "+test=replacement",
      "+test=roots",
      "+test=large",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "build/eco/src/tb/tlb_ref_model.sv",
  "macros": [
    "fakeram7_64x256",
    "tlb_bank"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/fleabane_tlb_eco/setup.tcl",
    "sdc": [
      "constraints/fleabane_tlb_func.sdc"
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
