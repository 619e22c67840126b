PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LAYOUT_BUILD ?= $(PROJECT)/build
include $(PROJECT)/tools/tools.mk
include $(LAYOUT_BUILD)/flow/memories.mk
STRIPE_VIEWS := $(LAYOUT_BUILD)/interp_stripe/views

# DESIGN
export DESIGN_NAME      = interp_top
export DESIGN_NICKNAME  = interp_top
export PLATFORM         = asap7
export WORK_HOME        = $(LAYOUT_BUILD)/interp_top/flow
export OPENROAD_EXE     = $(PNR_EXE)
export NUM_CORES        = $(TOOL_THREADS)
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/interp_top/synth.v
export SDC_FILE         = $(PROJECT)/constraints/interp_top/func.sdc
export LEVEL_SDC        = $(SDC_FILE)

# LIBRARIES
# The stripes are hardened blocks, read as the abstract and timing views of the placed stripe.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_fast.lib
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_typ.lib
export ADDITIONAL_LEFS  = $(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef
export ADDITIONAL_LIBS  = $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib

# FLOORPLAN
# Four stripes in a row from x = 62 um with 12 um channels, the vector memories in the west column and a 48 um
# strip along the north edge for the read port, the return store and the return broadcast. The stripes' corners
# and the die's width stand on the M5 tracks.
export DIE_AREA         = 0 0 576.72 299
export CORE_AREA        = 1.08 1.08 575.64 297.92
export STRIPE_X0        = 62.016
export STRIPE_PITCH     = 130.8
export STRIPE_Y0        = 8
export FOOTPRINT_TCL    = $(PROJECT)/flow/interp_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
# The revision's tie cells keep their names and nets, so that a metal-only change can re-tie them.
export PRE_FLOORPLAN_TCL = $(PROJECT)/flow/common/keep_cells.tcl
export KEEP_CELLS       = u_ring_node.u_revision.*
export SCAN_EXCLUDE     = *_sync.meta* *_sync.data_out*
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/interp_top/macros.tcl
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
# Rows start 3.24 um (12 rows) above and below the stripes: the stripes' north-edge pins meet the strip's wires in
# the first microns above them, where global routing overflowed.
export MACRO_ROWS_HALO_Y = 3.24
export PDN_TCL          = $(PROJECT)/flow/interp_top/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# PLACEMENT
# The return store lies bit by bit along the north strip, and its select lines and their buffers cross every bit.
# At 0.55 its densest columns overflowed the strip's horizontal tracks; at 0.40 it spreads over more of the strip.
export PLACE_DENSITY    = 0.40
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/place_repair.tcl
# Spare cells for metal-only changes, 14 clusters after global placement: eight along the north strip about 55 um
# apart, two in the west column between the memories and the first stripe, and four on the south edge beside the
# pixel groups
export PRE_RESIZE_TCL   = $(PROJECT)/flow/common/spare_cells.tcl
export SPARE_CLOCK      = clk
export SPARE_CLUSTERS   = 70:262 125:284 180:262 235:284 290:262 345:284 400:262 455:284 52.5:120 52.5:200 \
                          120:1.5 245:1.5 375:1.5 480:1.5
# Extraction puts the long scan-enable branches a few ps over the slew limit that the estimates met.
export SLEW_MARGIN      = 20
export SCAN_CHAINS      = 16:clk 17:clk 18:ring_clk
# Hold reads a few ps worse in extraction than in the estimates.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# SLVT buffers and gates, as in the stripe. The stripes' views give their own insertion delay, against which the
# tree balances the top's registers and memories; the shift constraints get a hold repair of their own.
export PRE_CTS_TCL      = $(PROJECT)/flow/common/pre_cts.tcl
export CTS_BUF_LIST     = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT)/flow/common/post_cts.tcl
export SHIFT_SDC        = $(PROJECT)/constraints/interp_top/shift.sdc

# ROUTING
export FASTROUTE_TCL    = $(PROJECT)/flow/interp_top/fastroute.tcl
# The router is called again while it leaves violations.
export POST_DETAIL_ROUTE_TCL = $(PROJECT)/flow/common/post_route.tcl

# ROUTED HOLD REPAIR
export ECO_HOLD_MARGIN  = 6
export ECO_ROUNDS       = 3

# FINISH
# The stripes' GDS goes into the merge; M8 and M9 need a resistance for the final report's drop analysis.
export ADDITIONAL_GDS   = $(LAYOUT_BUILD)/interp_stripe/final.gds
export PRE_FINAL_REPORT_TCL = $(PROJECT)/flow/interp_top/final_rc.tcl

# REPORTS
export SKIP_REPORT_METRICS = 1
