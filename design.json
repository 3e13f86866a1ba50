{
  "top": "mullite_tsm",
  "files": [
    "rtl/tsm_pkg.sv",
    "rtl/tsm_sync.sv",
    "rtl/tsm_clock_gate.sv",
    "rtl/tsm_clock_mux.sv",
    "rtl/tsm_sram_256x64.sv",
    "rtl/tsm_sram_256x32.sv",
    "rtl/tsm_sram_256x128.sv",
    "rtl/tsm_regfile_128x64.sv",
    "rtl/tsm_ingest.sv",
    "rtl/tsm_counter_bank.sv",
    "rtl/tsm_op_store.sv",
    "rtl/tsm_victim_select.sv",
    "rtl/tsm_list_manager.sv",
    "rtl/tsm_spill_refill.sv",
    "rtl/tsm_release.sv",
    "rtl/tsm_regs.sv",
    "rtl/tsm_host_fifo.sv",
    "rtl/mullite_tsm.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 1.1198,
      "target_ns": 1.1198
    },
    {
      "port": "ctl_clk",
      "period_ns": 2.2396,
      "target_ns": 2.2396
    },
    {
      "port": "host_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "scan_clk",
      "period_ns": null,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ctl_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "host_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tsm_tb",
    "files": [
      "tb/tsm_reference.sv",
      "tb/tsm_event_driver.sv",
      "tb/tsm_axil_driver.sv",
      "tb/tsm_host_model.sv",
      "tb/tsm_release_monitor.sv",
      "tb/tsm_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=two_banks",
      "+test=pipeline",
      "+test=store",
      "+test=refill_pool",
      "+test=host_reset +host_period_ns=1.006 +host_phase_ns=0.21",
      "+test=core_reset",
      "+test=reset_sweep +host_period_ns=0.994",
      "+test=registers",
      "+test=backpressure +host_period_ns=1.007 +host_phase_ns=0.63",
      "+test=fire_queues",
      "+test=spills"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "tb/tsm_reference.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32",
    "fakeram_256x128",
    "fakeregfile_128x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.tcl",
    "sdc": [
      "constraints/func.sdc"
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