{
  "top": "pka",
  "files": [
    "build/metal/rtl/pka_sync.sv",
    "build/metal/rtl/pka_reset_sync.sv",
    "build/metal/rtl/pka_clock_gate.sv",
    "build/metal/rtl/pka_sram.sv",
    "build/metal/rtl/pka_lane.sv",
    "build/metal/rtl/pka_quotient.sv",
    "build/metal/rtl/pka_datapath.sv",
    "build/metal/rtl/pka_bank.sv",
    "build/metal/rtl/pka_mask.sv",
    "build/metal/rtl/pka_sequencer.sv",
    "build/metal/rtl/pka_regs.sv",
    "build/metal/rtl/pka_port.sv",
    "build/metal/rtl/pka.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 6.0,
      "target_ns": 6.0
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
      "build/g167/tb/pka_tb.sv"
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
      "constraints/pka_167_func.sdc"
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
