include = ["signoff/interp_top.limits.toml", "signoff/interp_top.sources.toml"]
design = "design.json"

# The drc deck takes most of a top's run.
patience = 3

# The layout's build folder; -D build=FOLDER names another.
[vars]
build = "build"

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[files]
synth = "${build}/metal/synth.v"
def = "${build}/interp_top/final.def"
gds = "${build}/interp_top/final.gds"

# The top of this release is release 1.2's routed base with a change in metal alone: spare gates connected and a
# revision bit re-tied, with only the changed nets routed again.
[frozen]
start = "${build}/base/source/build/interp_top/final.def"
keep = ["base_layers", "placement", "pins", "outline"]

[[mode]]
name = "func"
sdc = ["constraints/interp_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/interp_top/shift.sdc"]

# Scan and test ports have most of the period in functional mode, and every port half of it in shift
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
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

# The routed stripe, by its abstract and timing views, its GDS and its own sign-off run
[[macro]]
name = "interp_stripe"
lef = "${build}/interp_stripe/views/interp_stripe.lef"
lib = { slow = "${build}/interp_stripe/views/interp_stripe_slow.lib", fast = "${build}/interp_stripe/views/interp_stripe_fast.lib", typical = "${build}/interp_stripe/views/interp_stripe_typ.lib" }
gds = "${build}/interp_stripe/final.gds"
report = "${build}/signoff/interp_stripe/report.json"

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.acknowledge", "u_config_sync.request", "u_config_sync.status_acknowledge", "u_config_sync.status_request"]
reason = "the four-phase handshakes of configuration and status, each level through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_config_sync.staging", "u_config_sync.snapshot"]
reason = "held words: the shadow and the status view load them only after the synchronised request shows them stable"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.reset_out_n"]
modes = ["func"]
reason = "the core reset is asserted at any time and released through its synchroniser"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.reset_out_n"]
modes = ["func"]
reason = "the ring reset is asserted at any time and released through its synchroniser"

# CONSTANT OUTPUTS AND UNREAD INPUTS
[[allow]]
what = "constant_output"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[5]"]
reason = "bases and strides are multiples of 64 bytes, and tile columns step by 64 bytes, so every burst starts on a 64-byte boundary"

[[allow]]
what = "constant_output"
names = ["axi_arlen[4]", "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]"]
reason = "bursts are of 16 beats at most"

[[allow]]
what = "constant_output"
names = ["axi_arsize", "axi_arburst"]
reason = "every burst is of 32-byte beats (ARSIZE 5) and incrementing (ARBURST 1)"

[[allow]]
what = "unread_input"
names = ["axi_rresp[0]"]
reason = "responses 2 and 3 count as errors, which bit 1 alone tells"

[[allow]]
what = "unread_input"
names = ["axi_rdata[31]", "axi_rdata[63]", "axi_rdata[95]", "axi_rdata[127]", "axi_rdata[159]", "axi_rdata[191]",
         "axi_rdata[223]", "axi_rdata[255]"]
reason = "bit 31 of every 32-bit word is zero in both the pixel and the vector format, so the return store keeps 248 of 256 bits and sends bit 31 as 0"
