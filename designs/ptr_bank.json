{
  "top": "ptr_bank",
  "files": [
    "rtl/ptr_pkg.sv",
    "rtl/ptr_bank.sv",
    "rtl/ptr_bank_issue_select.sv",
    "rtl/ptr_bank_lane_queue.sv",
    "rtl/ptr_bank_maint.sv",
    "rtl/ptr_bank_pending_table.sv",
    "rtl/ptr_bank_report_queue.sv",
    "rtl/ptr_sub_bank.sv",
    "rtl/ptr_sub_bank_check.sv",
    "rtl/ptr_position_ram.sv",
    "rtl/ptr_limit_ram.sv",
    "rtl/ptr_clock_gate.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "clk", "period_ns": 1.1494, "target_ns": 1.1494}
  ],
  "reset": {"port": "rst_n", "active": "low", "sync": true},
  "bench": {
    "top": "ptr_tb",
    "instance": "dut.u_bank0",
    "files": [
      "rtl/ptr_top.sv",
      "rtl/ptr_axi_slave.sv",
      "rtl/ptr_counters.sv",
      "rtl/ptr_decision_out.sv",
      "rtl/ptr_exe_broadcast.sv",
      "rtl/ptr_join.sv",
      "rtl/ptr_lane_decode.sv",
      "rtl/ptr_maint_sequencer.sv",
      "rtl/ptr_reset_sync.sv",
      "rtl/ptr_result_store.sv",
      "rtl/ptr_skid_buffer.sv",
      "rtl/ptr_spine_repeater.sv",
      "tb/ptr_ref_pkg.sv",
      "tb/ptr_reset_monitor.sv",
      "tb/ptr_tb.sv"
    ],
    "inc": [],
    "data": ["tests/cases"],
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
  "macros": ["fakeregfile_128x64", "fakeram_256x64"],
  "platform": "asap7",
  "flow": null,
  "goal": null,
  "lineage": {"kind": "own", "documents": []}
}
