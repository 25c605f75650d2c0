{
  "top": "bodrog_tmo",
  "files": [
    "rtl/tmo_pkg.sv",
    "rtl/tmo_clock_gate.sv",
    "rtl/tmo_reset_sync.sv",
    "rtl/tmo_sram.sv",
    "rtl/tmo_head.sv",
    "rtl/tmo_stats.sv",
    "rtl/tmo_tone.sv",
    "rtl/tmo_grid_link.sv",
    "rtl/tmo_grid_prefetch.sv",
    "rtl/tmo_local_interp.sv",
    "rtl/tmo_local.sv",
    "rtl/tmo_lut_bank.sv",
    "rtl/tmo_gamut.sv",
    "rtl/tmo_out_queue.sv",
    "rtl/tmo_enable.sv",
    "rtl/bodrog_tmo.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 0.8,
      "target_ns": 0.8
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
      "tb/bodrog_tmo_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 30,
    "plusargs": [
      "+test=workload",
      "+test=stalls +seed=1",
      "+test=stalls +seed=2",
      "+test=config",
      "+test=grid",
      "+test=reset",
      "+test=status",
      "+test=midframe",
      "+test=bypass",
      "+test=prefetch",
      "+test=scan",
      "+test=packets"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "model/tmo_model.py",
  "macros": [
    "fakeram_256x128"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/1g25_lp/func.sdc"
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
