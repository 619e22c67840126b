{
  "top": "interp_top",
  "files": [
    "rtl/common/sram_256x64.sv",
    "rtl/common/clock_gate.sv",
    "rtl/stripe/candidate_cost.sv",
    "rtl/stripe/bilinear_filter.sv",
    "rtl/stripe/reference_cache.sv",
    "rtl/stripe/address_generator.sv",
    "rtl/stripe/vector_window.sv",
    "rtl/stripe/candidate_winners.sv",
    "rtl/stripe/tile_prefetcher.sv",
    "rtl/stripe/position_sequencer.sv",
    "rtl/stripe/occlusion_classifier.sv",
    "rtl/stripe/pixel_blend.sv",
    "rtl/stripe/pixel_output.sv",
    "rtl/stripe/interp_stripe.sv",
    "rtl/common/sync_bit.sv",
    "rtl/common/reset_sync.sv",
    "rtl/common/sram_2048x39.sv",
    "rtl/top/interp_top_pkg.sv",
    "rtl/top/revision_ties.sv",
    "rtl/top/ring_node.sv",
    "rtl/top/config_sync.sv",
    "rtl/top/frame_sequencer.sv",
    "rtl/top/tile_request_queue.sv",
    "rtl/top/axi_read_master.sv",
    "rtl/top/read_return.sv",
    "rtl/top/vector_row_buffer.sv",
    "rtl/top/vector_read_arbiter.sv",
    "rtl/top/vector_feed.sv",
    "rtl/top/pixel_buffer.sv",
    "rtl/top/interp_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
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
    "top": "interp_top_tb",
    "files": [
      "tb/common/interp_ref_pkg.sv",
      "tb/top/top_bench_pkg.sv",
      "tb/top/axi_memory.sv",
      "tb/top/interp_top_tb.sv"
    ],
    "inc": [
      "tb/top"
    ],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=longlatency +seed=1",
      "+test=store +seed=9",
      "+test=axierror +seed=2",
      "+test=frames +seed=8",
      "+test=regions +seed=10",
      "+test=onefree +seed=11",
      "+test=overrun +seed=3",
      "+test=ring +seed=4 +revision=0101",
      "+test=resets +seed=5 +verilator+rand+reset+2 +verilator+seed+5",
      "+test=transfer +seed=6",
      "+test=restartclear +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/common/interp_ref_pkg.sv",
  "macros": [
    "fakeram7_2048x39",
    "fakeram_256x64",
    "interp_stripe"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/interp_top/config.mk",
    "sdc": [
      "constraints/interp_top/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_pixels_per_kilocycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
