PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
LAYOUT_BUILD ?= $(PROJECT)/build
include $(PROJECT)/tools/tools.mk
include $(LAYOUT_BUILD)/flow/memories.mk

# DESIGN
export DESIGN_NAME      = interp_stripe
export DESIGN_NICKNAME  = interp_stripe
export PLATFORM         = asap7
export WORK_HOME        = $(LAYOUT_BUILD)/interp_stripe/flow
export OPENROAD_EXE     = $(PNR_EXE)
export NUM_CORES        = $(TOOL_THREADS)
export SYNTH_NETLIST_FILES = $(LAYOUT_BUILD)/interp_stripe/synth.v
export SDC_FILE         = $(PROJECT)/constraints/interp_stripe/func.sdc
export LEVEL_SDC        = $(SDC_FILE)

# LIBRARIES
# Three thresholds at the slow corner for setup and the fast corner for hold; the memory's only view serves both.
export ASAP7_USE_VT     = RVT LVT SLVT
export CORNER           = WC
export CORNERS          = slow fast
export SLOW_LIB_FILES   = $(WC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram_256x64)
export FAST_LIB_FILES   = $(BC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram_256x64)
export TYP_LIB_FILES    = $(TC_NLDM_LIB_FILES) $(MEMORY_LIB_fakeram_256x64)
export ADDITIONAL_LEFS  = $(MEMORY_LEF_fakeram_256x64)
export ADDITIONAL_LIBS  = $(MEMORY_LIB_fakeram_256x64)

# FLOORPLAN
# The outline follows four columns of four macros with a logic column between the caches. Its width is 22 supply
# strap pitches (2,200 sites, 2,475 M5 tracks) and its height 45 strap pitches (900 rows).
export DIE_AREA         = 0 0 118.8 243
export CORE_AREA        = 1.08 1.08 117.72 241.92
export FOOTPRINT_TCL    = $(PROJECT)/flow/interp_stripe/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT)/flow/common/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT)/flow/interp_stripe/macros.tcl
export MACRO_PLACE_HALO = 2 1.08
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 1.08
export CACHE_CHANNEL    = 15.66
export CACHE_STACK_BOTTOM = 28

export PDN_TCL          = $(PROJECT)/flow/interp_stripe/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export IO_PLACER_H      = M4
export IO_PLACER_V      = M5

# PLACEMENT
export PLACE_DENSITY    = 0.62
export POST_GLOBAL_PLACE_TCL = $(PROJECT)/flow/common/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT)/flow/common/place_repair.tcl
# Spare cells for metal-only changes, 16 clusters after global placement: four in the centre column and in each
# cache channel about 40 um apart, and two in each of the north and south bands
export PRE_RESIZE_TCL   = $(PROJECT)/flow/common/spare_cells.tcl
export SPARE_CLOCK      = clk
export SPARE_CLUSTERS   = 56:50 56:90 56:130 56:170 22:50 22:90 22:130 22:170 90:50 90:90 90:130 90:170 \
                          26:218 92:218 26:12 92:12
export SCAN_CHAINS      = 0:clk 1:clk 2:clk 3:clk
# Hold inside the block reads 4 to 6 ps worse in flat timing than alone, and extraction a few ps worse than the estimate.
export HOLD_SLACK_MARGIN = 10
export SETUP_SLACK_MARGIN = 0

# CLOCK TREE
# SLVT buffers and gates bring the insertion delay from about 370 ps to 250 ps; the memories stay on the tree.
export PRE_CTS_TCL      = $(PROJECT)/flow/common/pre_cts.tcl
export CTS_BUF_LIST     = BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
export CTS_CLUSTER_SIZE = 40
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL     = $(PROJECT)/flow/common/post_cts.tcl

# ROUTING
export FASTROUTE_TCL    = $(PROJECT)/flow/interp_stripe/fastroute.tcl

# ROUTED HOLD REPAIR
# Extraction finds hold some ps worse than the estimates did; the last repair leaves the flat-timing margin.
export ECO_HOLD_MARGIN  = 6
export ECO_ROUNDS       = 3

# REPORTS
export SKIP_REPORT_METRICS = 1
