{
  "top": "tlb_bank",
  "files": [
    "rtl/tlb_pkg.sv",
    "rtl/tlb_clock_gate.sv",
    "rtl/tlb_sram.sv",
    "rtl/tlb_bank_state.sv",
    "rtl/tlb_bank_compare.sv",
    "rtl/tlb_bank_ctrl.sv",
    "rtl/tlb_bank.sv"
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
      "rtl/tlb_top_gated_reg.sv",
      "rtl/tlb_top_lookup_key.sv",
      "rtl/tlb_reset_pipe.sv",
      "rtl/tlb_ingress.sv",
      "rtl/tlb_dispatch.sv",
      "rtl/tlb_large_page_off.sv",
      "rtl/tlb_large_page.sv",
      "rtl/tlb_ept_root.sv",
      "rtl/tlb_inval_seq.sv",
      "rtl/tlb_fill_order.sv",
      "rtl/tlb_miss_queue.sv",
      "rtl/tlb_station.sv",
      "rtl/tlb_egress.sv",
      "rtl/tlb_top_fetch_return.sv",
      "rtl/fleabane_tlb.sv",
      "tb/tlb_ref_model.sv",
      "tb/tlb_tb_agents.sv",
      "tb/tlb_tb_scoreboard.sv",
      "tb/tlb_tb.sv"
    ],
    "inc": [
      "tb"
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
    ],
    "instance": "dut.u_bank_0"
  },
  "spec": "doc/specification.rst",
  "model": "tb/tlb_ref_model.sv",
  "macros": [
    "fakeram7_64x256"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/tlb_bank/setup.tcl",
    "sdc": [
      "constraints/tlb_bank_func.sdc"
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