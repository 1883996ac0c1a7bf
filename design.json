{
  "top": "auction_scheduler",
  "files": [
    "rtl/sync_2ff.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/event_input.sv",
    "rtl/start_input.sv",
    "rtl/index_lookup.sv",
    "rtl/side_lane.sv",
    "rtl/evaluator.sv",
    "rtl/wheel_engine.sv",
    "rtl/close_queue.sv",
    "rtl/close_sequencer.sv",
    "rtl/result_queue.sv",
    "rtl/host_interface.sv",
    "rtl/auction_scheduler.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.25,
      "target_ns": 1.25
    },
    {
      "port": "hclk",
      "period_ns": 2.5,
      "target_ns": 2.5
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ahb_hresetn",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "auction_scheduler_tb",
    "files": [
      "model/auction_model.sv",
      "tb/auction_scheduler_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=latency",
      "+test=series_mix",
      "+test=collide",
      "+test=backpressure",
      "+test=fences",
      "+test=timebase",
      "+test=core_reset",
      "+test=fabric_reset",
      "+test=both_resets",
      "+test=host",
      "+test=expiry_load"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/auction_model.sv",
  "macros": [
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/auction_scheduler/setup.tcl",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": null,
  "lineage": {
    "kind": "own",
    "documents": []
  }
}