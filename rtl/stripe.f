rtl/common/sram_256x64.sv
rtl/common/clock_gate.sv
rtl/stripe/candidate_cost.sv
rtl/stripe/bilinear_filter.sv
rtl/stripe/reference_cache.sv
rtl/stripe/address_generator.sv
rtl/stripe/vector_window.sv
rtl/stripe/candidate_winners.sv
rtl/stripe/tile_prefetcher.sv
rtl/stripe/position_sequencer.sv
rtl/stripe/occlusion_classifier.sv
rtl/stripe/pixel_blend.sv
rtl/stripe/pixel_output.sv
rtl/stripe/interp_stripe.sv
