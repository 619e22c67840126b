--timescale 1ns/1ps
-f rtl/stripe.f
tb/models/fakeram_256x64.sv
tb/common/interp_ref_pkg.sv
tb/stripe/interp_stripe_tb.sv
--top interp_stripe_tb
