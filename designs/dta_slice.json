{
  "top": "dta_slice",
  "files": [
    "rtl/clock_gate.sv",
    "rtl/sram_sp_256x128.sv",
    "rtl/sram_1r1w_128x64.sv",
    "rtl/slice_issue.sv",
    "rtl/slice_lane.sv",
    "rtl/slice_lookup.sv",
    "rtl/slice_queue.sv",
    "rtl/slice_report.sv",
    "rtl/slice_way.sv",
    "rtl/dta_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.909,
      "target_ns": 0.909
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "dta_tb",
    "files": [
      "rtl/sync_2ff.sv",
      "rtl/rst_sync.sv",
      "rtl/sram_1r1w_64x64.sv",
      "rtl/reg_counter.sv",
      "rtl/reg_port.sv",
      "rtl/reg_core.sv",
      "rtl/ev_in.sv",
      "rtl/ev_xbar.sv",
      "rtl/transport.sv",
      "rtl/rpt_landing.sv",
      "rtl/rpt_merge.sv",
      "rtl/rpt_queue.sv",
      "rtl/rpt_pace.sv",
      "rtl/dta.sv",
      "tb/dta_tb_pkg.sv",
      "tb/dta_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=lone_input",
      "+test=same_set",
      "+test=count_full",
      "+test=aging",
      "+test=flush_aging",
      "+test=backpressure",
      "+test=misses",
      "+test=regs",
      "+test=reset_core +seed=3 +verilator+rand+reset+2 +verilator+seed+3",
      "+test=reset_reg +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=reset_both +seed=7 +verilator+rand+reset+2 +verilator+seed+7"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "model/dta_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dta_slice.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_events_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
