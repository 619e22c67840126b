include = ["signoff/interp_stripe.limits.toml", "signoff/interp_stripe.sources.toml"]
design = "designs/interp_stripe.json"

# The layout's build folder; -D build=FOLDER names another.
[vars]
build = "build"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "${build}/interp_stripe/synth.v"
def = "${build}/interp_stripe/final.def"
gds = "${build}/interp_stripe/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/interp_stripe/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/interp_stripe/shift.sdc"]

# Every port meets a register of the top, so each side has half of the period
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
