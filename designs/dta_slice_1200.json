{
  "top": "dta_slice",
  "files": [
    "build/dta_eco1/src/rtl/clock_gate.sv",
    "build/dta_eco1/src/rtl/sram_sp_256x128.sv",
    "build/dta_eco1/src/rtl/sram_1r1w_128x64.sv",
    "build/dta_eco1/src/rtl/slice_issue.sv",
    "build/dta_eco1/src/rtl/slice_lane.sv",
    "build/dta_eco1/src/rtl/slice_lookup.sv",
    "build/dta_eco1/src/rtl/slice_queue.sv",
    "build/dta_eco1/src/rtl/slice_report.sv",
    "build/dta_eco1/src/rtl/slice_way.sv",
    "build/dta_eco1/src/rtl/dta_slice.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.833,
      "target_ns": 0.833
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
      "build/dta_eco1/src/rtl/sync_2ff.sv",
      "build/dta_eco1/src/rtl/rst_sync.sv",
      "build/dta_eco1/src/rtl/sram_1r1w_64x64.sv",
      "build/dta_eco1/src/rtl/reg_counter.sv",
      "build/dta_eco1/src/rtl/reg_port.sv",
      "build/dta_eco1/src/rtl/reg_core.sv",
      "build/dta_eco1/src/rtl/ev_in.sv",
      "build/dta_eco1/src/rtl/ev_xbar.sv",
      "build/dta_eco1/src/rtl/transport.sv",
      "build/dta_eco1/src/rtl/rpt_landing.sv",
      "build/dta_eco1/src/rtl/rpt_merge.sv",
      "build/dta_eco1/src/rtl/rpt_queue.sv",
      "build/dta_eco1/src/rtl/rpt_pace.sv",
      "build/dta_eco1/src/rtl/dta.sv",
      "build/dta_eco1/src/tb/dta_tb_pkg.sv",
      "build/dta_eco1/src/tb/dta_tb.sv"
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
      "+test=pace_reset"
    ],
    "instance": "dut.u_slice0"
  },
  "spec": "doc/spec.rst",
  "model": "build/dta_eco1/src/model/dta_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/dta_slice_1200.func.sdc"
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
