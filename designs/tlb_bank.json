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
    "files": [],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload"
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