{
  "top": "trs",
  "files": [
    "rtl/trs_sync.sv",
    "rtl/trs_reset_sync.sv",
    "rtl/trs_clock_gate.sv",
    "rtl/trs_macro_gate.sv",
    "rtl/trs_queue_ram.sv",
    "rtl/trs_score_ram.sv",
    "rtl/trs_intake.sv",
    "rtl/trs_walker.sv",
    "rtl/trs_scoreboard.sv",
    "rtl/trs_complete.sv",
    "rtl/trs_ring.sv",
    "rtl/trs_apb.sv",
    "rtl/trs_regs.sv",
    "rtl/trs_queue.sv",
    "rtl/trs_port.sv",
    "rtl/trs_steal.sv",
    "rtl/trs_xbar.sv",
    "rtl/trs.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "pclk",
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
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "trs_tb",
    "files": [
      "tb/macros/fakeregfile_128x64.sv",
      "tb/macros/fakeram7_256x32.sv",
      "tb/trs_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload +seed=1",
      "+test=latency_every_port,steal_choice,owner_beat +seed=2",
      "+test=drift,steal_off_edges,steal_off_traffic +seed=3",
      "+test=r7_walk_alone,reset_traffic,steal_off_walk +seed=4",
      "+test=r3_reset_edge,reset_glitch,direct_reset,reset_presented +seed=5",
      "+test=errors,dup_pending,dup_lanes,completion_rate +seed=6",
      "+test=registers,apb_reset_write,steal_off_resets +seed=7",
      "+test=grids,ready_drop +seed=8",
      "+test=tags,dup_retire,hold_word,held_release +seed=9",
      "+test=steal_race,r6_steal_refill,r15_slow_core,credit_full,queues_full +seed=10",
      "+test=open_words,dup_repeat,full_words,full_words_every_port +seed=11",
      "+test=steal_pair +seed=12"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/trs_model.py",
  "macros": [
    "fakeregfile_128x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_walk_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
