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
# Pipeline stages here hand a register on by an assign or an output port (delay_valid[0] = e8_valid,
# level_valid[0] = e1_valid, the sequencer's issue_slot), and the comparison pairs the RTL's alias name with
# nothing in the netlist, which keeps the register's own name; every register behind one then reads as
# different. The stripe's equivalence proof covers these units.
[[retimed]]
registers = ["u_output.*", "u_classifier.*", "u_blend.*", "u_address.*", "u_sequencer.*", "g_frame*.u_filter.*",
             "issue_slot"]
reason = "the RTL names assigns and output ports of pipeline registers that the netlist names after the registers"
