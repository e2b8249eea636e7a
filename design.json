{
  "top": "woodrush_psd",
  "files": [
    "rtl/woodrush_psd_pkg.sv",
    "rtl/synchronizer.sv",
    "rtl/clock_gate.sv",
    "rtl/gated_bank.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_mux.sv",
    "rtl/sram_256x128.sv",
    "rtl/sram_256x64.sv",
    "rtl/sram_256x32.sv",
    "rtl/ring_node.sv",
    "rtl/register_bank.sv",
    "rtl/request_ingress.sv",
    "rtl/queue_filter.sv",
    "rtl/entry_extractor.sv",
    "rtl/match_array.sv",
    "rtl/tag_table.sv",
    "rtl/chain_walker.sv",
    "rtl/insert_queue.sv",
    "rtl/list_tracker.sv",
    "rtl/interval_table.sv",
    "rtl/record_egress.sv",
    "rtl/woodrush_psd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "cap_g5_clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    },
    {
      "port": "cap_g4_clk",
      "period_ns": 2.0,
      "target_ns": 2.0
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "scan_clk",
      "period_ns": 10.0,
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
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "woodrush_psd_tb",
    "files": [
      "tb/woodrush_psd_model_pkg.sv",
      "tb/woodrush_psd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 12,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=gen4",
      "+test=prp",
      "+test=sgl",
      "+test=limits",
      "+test=errors",
      "+test=core_reset",
      "+test=ring_reset",
      "+test=random +seed=1",
      "+test=random +seed=2",
      "+test=scan_mode",
      "+test=generation_wrap"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/woodrush_psd_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "fakeram7_256x32"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/gen5.sdc"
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
