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

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["rd_ret_data[30]", "rd_ret_data[31]", "rd_ret_data[62]", "rd_ret_data[63]", "rd_ret_data[94]", "rd_ret_data[95]",
         "rd_ret_data[126]", "rd_ret_data[127]", "rd_ret_data[158]", "rd_ret_data[159]", "rd_ret_data[190]", "rd_ret_data[191]",
         "rd_ret_data[222]", "rd_ret_data[223]", "rd_ret_data[254]", "rd_ret_data[255]"]
reason = "bits 31:30 of each pixel word of a beat, which are zero in frame memory"

[[allow]]
what = "unread_input"
names = ["frame_x0[0]", "frame_x0[1]", "frame_x0[2]", "frame_x0[3]"]
reason = "a stripe's first column is a multiple of 1,920 and so of the 16-pixel block"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the stripe's clock gates take their test enable from scan_en; test_mode stays in the port list for the interface"

# RTL ALIASES
# These pipeline registers are handed on under other names: by an assign (delay_valid[0] = e8_valid, level_valid[0] =
# e1_valid, and delay_occluded[0] and delay_covered[0] from the classifier's e8 output ports) or as an output port (the
# sequencer's issue_slot). The netlist keeps each register's own name, so the RTL's name finds no partner. The blend's
# output_valid, declared [15:18], is one vector in the RTL and four registers in the netlist. Each entry names the
# whole signal, because a single element such as delay_valid[0] is not taken for the register behind it. What these
# registers feed rests on the random runs, and every other register is matched by name.
[[retimed]]
registers = ["u_blend.delay_valid*", "u_blend.delay_occluded*", "u_blend.delay_covered*", "u_blend.output_valid*",
             "u_classifier.level_valid*", "issue_slot*"]
reason = "assigns and output ports of pipeline registers, which the netlist names after the registers, and an array with an offset range that the RTL reads as one vector"
