PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
include $(PROJECT)/tools/tools.mk
include $(PROJECT)/build/flow/memories.mk
STRIPE_VIEWS := $(PROJECT)/build/interp_stripe/views

# DESIGN
export DESIGN_NAME      = interp_top
export DESIGN_NICKNAME  = interp_top
export PLATFORM         = asap7
export WORK_HOME        = $(PROJECT)/build/interp_top/flow
export OPENROAD_EXE     = $(PNR_EXE)
export NUM_CORES        = $(TOOL_THREADS)
export SYNTH_NETLIST_FILES = $(PROJECT)/build/interp_top/synth.v
export SDC_FILE         = $(PROJECT)/constraints/interp_top/func.sdc
export LEVEL_SDC        = $(SDC_FILE)

# LIBRARIES
# The stripes are hardened blocks, read as the abstract and timing views of the placed stripe.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_fast.lib
export ADDITIONAL_LEFS  = $(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef
export ADDITIONAL_LIBS  = $(MEMORY_LIB_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib

# FLOORPLAN
# Four stripes in a row from x = 62 um with 12 um channels, the vector memories in the west column and a 40 um
# strip along the north edge for the read port and the return broadcast.
export DIE_AREA         = 0 0 554 288
export CORE_AREA        = 1.08 1.08 552.92 286.92
export STRIPE_X0        = 62
export STRIPE_PITCH     = 125.2
export STRIPE_Y0        = 8
export FOOTPRINT_TCL    = $(PROJECT)/flow/interp_top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export SCAN_EXCLUDE     = *_sync.meta* *_sync.data_out*
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/interp_top/macros.tcl
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL          = $(PROJECT)/flow/interp_top/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# PLACEMENT
export PLACE_DENSITY    = 0.55
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/place_repair.tcl
export SCAN_CHAINS      = 16:clk 17:clk 18:ring_clk
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT)/flow/common/post_cts.tcl
