include = "signoff/interp_stripe.limits.toml"
design = "designs/interp_stripe.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
