{
  "top": "pcu",
  "files": [
    "rtl/pcu_tables_pkg.sv",
    "rtl/pcu_booth_mul.sv",
    "rtl/pcu_clock_gate.sv",
    "rtl/pcu_reset_sync.sv",
    "rtl/pcu_sram_256x64.sv",
    "rtl/pcu_sram_256x128.sv",
    "rtl/pcu_ingress.sv",
    "rtl/pcu_sched.sv",
    "rtl/pcu_givens.sv",
    "rtl/pcu_covar.sv",
    "rtl/pcu_mac_lane.sv",
    "rtl/pcu_mac_array.sv",
    "rtl/pcu_rsqrt.sv",
    "rtl/pcu_orth.sv",
    "rtl/pcu_egress.sv",
    "rtl/pcu_csr.sv",
    "rtl/pcu.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.94118,
      "target_ns": 0.94118
    },
    {
      "port": "clk_ctrl",
      "period_ns": 1.88236,
      "target_ns": 1.88236
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_ctrl_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pcu_tb",
    "files": [
      "model/pcu_model_pkg.sv",
      "tb/pcu_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=workload_odd",
      "+test=reset_core",
      "+test=reset_ctrl",
      "+test=dr1",
      "+test=dr2",
      "+test=dr3",
      "+test=dr7",
      "+test=dr13",
      "+test=abort_idle",
      "+test=abort_busy",
      "+test=regs"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/pcu_model_pkg.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/pcu_func.sdc"
    ]
  },
  "goal": {
    "figure": "segment_lane_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Array Multiplier",
      "Digital Arithmetic Seminar 4: Multiplication"
    ]
  }
}
