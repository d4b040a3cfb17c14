{
  "top": "serpa_sch",
  "files": [
    "rtl/serpa_pkg.sv",
    "rtl/serpa_clock_gate.sv",
    "rtl/serpa_sync.sv",
    "rtl/serpa_reset_sync.sv",
    "rtl/serpa_payload_ram.sv",
    "rtl/serpa_bank_ram.sv",
    "rtl/serpa_track_ram.sv",
    "rtl/serpa_timing_table.sv",
    "rtl/serpa_refresh.sv",
    "rtl/serpa_bank_table.sv",
    "rtl/serpa_format.sv",
    "rtl/serpa_intake.sv",
    "rtl/serpa_pick.sv",
    "rtl/serpa_subch.sv",
    "rtl/serpa_regs.sv",
    "rtl/serpa_ring.sv",
    "rtl/serpa_train.sv",
    "rtl/serpa_sch.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "serpa_tb",
    "files": [
      "tb/serpa_tb_pkg.sv",
      "tb/serpa_tb_driver.sv",
      "tb/serpa_tb_dfi_monitor.sv",
      "tb/serpa_tb_protocol.sv",
      "tb/serpa_tb_scoreboard.sv",
      "tb/serpa_tb_ring_master.sv",
      "tb/serpa_tb_watchdog.sv",
      "tb/serpa_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases/bank_contention.hex",
      "tests/cases/encoding.hex",
      "tests/cases/idle_hit.hex",
      "tests/cases/miss_then_hit.hex",
      "tests/cases/registers.hex",
      "tests/cases/same_address.hex",
      "tests/cases/tracker.hex",
      "tests/cases/turnaround.hex"
    ],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=bank_group",
      "+test=same_address",
      "+test=bank_contention",
      "+test=miss_then_hit",
      "+test=refresh +seed=3",
      "+test=core_reset +seed=5",
      "+test=ring_reset +seed=7",
      "+test=training +seed=11",
      "+test=tracker",
      "+test=turnaround",
      "+test=backpressure +seed=13"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/reference.py",
  "macros": [
    "fakeregfile_32x46",
    "fakeram7_64x28",
    "fakeram7_64x21"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_column_interval",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
