{
  "top": "pka",
  "files": [
    "build/done/rtl/pka_sync.sv",
    "build/done/rtl/pka_reset_sync.sv",
    "build/done/rtl/pka_clock_gate.sv",
    "build/done/rtl/pka_sram.sv",
    "build/done/rtl/pka_lane.sv",
    "build/done/rtl/pka_quotient.sv",
    "build/done/rtl/pka_datapath.sv",
    "build/done/rtl/pka_bank.sv",
    "build/done/rtl/pka_mask.sv",
    "build/done/rtl/pka_sequencer.sv",
    "build/done/rtl/pka_regs.sv",
    "build/done/rtl/pka_port.sv",
    "build/done/rtl/pka.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.3,
      "target_ns": 7.3
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "prst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "pka_tb",
    "files": [
      "tb/pka_port_monitor.sv",
      "build/done/tb/pka_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=smoke",
      "+test=sizes",
      "+test=sweep",
      "+test=stalls +seed=4",
      "+test=workload",
      "+test=port",
      "+test=refuse",
      "+test=rng",
      "+test=reset_engine +seed=1",
      "+test=reset_port +seed=2",
      "+test=reset_both +seed=3",
      "+test=erase"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/pka_model.py",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/settings.tcl",
    "sdc": [
      "constraints/pka_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_bit_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
