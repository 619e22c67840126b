include = "signoff/interp_top.limits.toml"
design = "design.json"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "build/interp_top/synth.v"

[[mode]]
name = "func"
sdc = ["constraints/interp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/interp_top/shift.sdc"]

# Scan and test ports have the whole period in functional mode and half of it in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.0]
output_ns = [0.0, 0.0]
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
reason = "scan flops are swapped in after the floorplan and the top's three chains stitched after global placement"
