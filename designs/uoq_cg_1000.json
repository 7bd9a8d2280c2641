{
  "top": "uoq",
  "files": [
    "build/cg_src/rtl/uoq_clock_gate.v",
    "build/cg_src/rtl/uoq_sync.v",
    "build/cg_src/rtl/uoq_reset_sync.v",
    "build/cg_src/rtl/uoq_decode_input.v",
    "build/cg_src/rtl/uoq_row_fifo.v",
    "build/cg_src/rtl/uoq_staging.v",
    "build/cg_src/rtl/uoq_merge.v",
    "build/cg_src/rtl/uoq_compactor.v",
    "build/cg_src/rtl/uoq_window.v",
    "build/cg_src/rtl/uoq_rename_output.v",
    "build/cg_src/rtl/uoq_queue.v",
    "build/cg_src/rtl/uoq_bank.v",
    "build/cg_src/rtl/uoq_fill_pipe.v",
    "build/cg_src/rtl/uoq_apb_regs.v",
    "build/cg_src/rtl/uoq_counters.v",
    "build/cg_src/rtl/uoq_tap.v",
    "build/cg_src/rtl/uoq_mbist.v",
    "build/cg_src/rtl/uoq.v"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "apb_pclk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "tap_tck",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "apb_presetn",
      "active": "low",
      "sync": false
    },
    {
      "port": "tap_trst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "uoq_tb",
    "files": [
      "build/cg_src/model/fakeregfile_64x64.v",
      "tb/uoq_ref.sv",
      "tb/uoq_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=fusion",
      "+test=backpressure",
      "+test=reset_core +sram_write_from_ns=200 +sram_write_to_ns=300 +sram_hold_from_ns=700 +sram_hold_to_ns=800",
      "+test=reset_apb +hold_by=core_reset +sram_write_from_ns=278 +sram_write_to_ns=378 +sram_hold_from_ns=834 +sram_hold_to_ns=934",
      "+test=reset_tap",
      "+test=apb",
      "+test=mbist",
      "+test=mbist_fault +sram_stuck_bank=3 +sram_stuck_row=37 +sram_stuck_bit=12 +sram_stuck_value=1 +sram_bridge_bank=6 +sram_bridge_bit=10 +sram_bridge_row=22 +sram_couple_bank=1 +sram_couple_aggressor=18 +sram_couple_victim=45 +sram_couple_bit=33 +sram_known_from_ns=1000 +sram_known_to_ns=6000"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "tb/uoq_ref.sv",
  "macros": [
    "fakeregfile_64x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/uoq_1000/uoq_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_uops_per_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
