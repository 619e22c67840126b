rtl/common/sram_256x64.sv
rtl/common/clock_gate.sv
rtl/stripe/reference_cache.sv
rtl/stripe/interp_stripe.sv
