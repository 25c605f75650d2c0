{
  "top": "bodrog_tmo",
  "files": [
    "build/release_1_1/src/rtl/tmo_pkg.sv",
    "build/release_1_1/src/rtl/tmo_clock_gate.sv",
    "build/release_1_1/src/rtl/tmo_reset_sync.sv",
    "build/release_1_1/src/rtl/tmo_sram.sv",
    "build/release_1_1/src/rtl/tmo_head.sv",
    "build/release_1_1/src/rtl/tmo_stats.sv",
    "build/release_1_1/src/rtl/tmo_tone.sv",
    "build/release_1_1/src/rtl/tmo_grid_link.sv",
    "build/release_1_1/src/rtl/tmo_grid_prefetch.sv",
    "build/release_1_1/src/rtl/tmo_local_interp.sv",
    "build/release_1_1/src/rtl/tmo_local.sv",
    "build/release_1_1/src/rtl/tmo_lut_bank.sv",
    "build/release_1_1/src/rtl/tmo_gamut.sv",
    "build/release_1_1/src/rtl/tmo_out_queue.sv",
    "build/release_1_1/src/rtl/tmo_enable.sv",
    "build/release_1_1/src/rtl/bodrog_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.889,
      "target_ns": 0.889
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "bodrog_tmo_tb",
    "files": [
      "build/release_1_1/src/tb/bodrog_tmo_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/release_1_1/src/tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload +cases=build/release_1_1/src/tests/cases",
      "+test=stalls +seed=1 +cases=build/release_1_1/src/tests/cases",
      "+test=stalls +seed=2 +cases=build/release_1_1/src/tests/cases",
      "+test=config +cases=build/release_1_1/src/tests/cases",
      "+test=grid +cases=build/release_1_1/src/tests/cases",
      "+test=reset +cases=build/release_1_1/src/tests/cases",
      "+test=status +cases=build/release_1_1/src/tests/cases",
      "+test=midframe +cases=build/release_1_1/src/tests/cases",
      "+test=bypass +cases=build/release_1_1/src/tests/cases",
      "+test=prefetch +cases=build/release_1_1/src/tests/cases",
      "+test=scan +cases=build/release_1_1/src/tests/cases"
    ]
  },
  "spec": "build/release_1_1/src/doc/plan.rst",
  "model": "build/release_1_1/src/model/tmo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "build/release_1_1/src/flow/config.mk",
    "sdc": [
      "build/release_1_1/src/constraints/func.sdc"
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
