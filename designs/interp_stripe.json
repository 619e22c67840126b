{
  "top": "interp_stripe",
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
    "rtl/stripe/interp_stripe.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 1.0,
      "target_ns": 1.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": true
  },
  "bench": {
    "top": "interp_stripe_tb",
    "files": [
      "tb/common/interp_ref_pkg.sv",
      "tb/stripe/interp_stripe_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload +seed=1",
      "+test=covered +seed=2",
      "+test=latency +seed=3",
      "+test=stalls +seed=4",
      "+test=foreground +seed=5",
      "+test=rowturn +seed=6",
      "+test=twoframes +seed=7",
      "+test=edges +seed=8",
      "+test=pressure +seed=9",
      "+test=reset +seed=10",
      "+test=slowmemory +seed=11",
      "+test=random +seed=12"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "tb/common/interp_ref_pkg.sv",
  "macros": [
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/interp_stripe/config.mk",
    "sdc": [
      "constraints/interp_stripe/func.sdc"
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
