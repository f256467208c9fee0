{
  "top": "ptr_top",
  "files": [
    "rtl/ptr_pkg.sv",
    "rtl/*.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.1494,
      "target_ns": 1.1494
    },
    {
      "port": "axi_clk",
      "period_ns": 2.2988,
      "target_ns": 2.2988
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "ptr_tb",
    "files": [
      "tb/ptr_ref_pkg.sv",
      "tb/ptr_reset_monitor.sv",
      "tb/ptr_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 20,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=same_slot",
      "+test=latency",
      "+test=contention",
      "+test=spreads",
      "+test=reports",
      "+test=axi",
      "+test=resets_traffic",
      "+test=resets_command +seed=7",
      "+test=resets_counter +seed=11",
      "+test=cases",
      "+test=stress"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/ptr_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram_256x64",
    "ptr_bank"
  ],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
