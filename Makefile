SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
# BUILD can name another folder, so that two layouts of one work tree stay apart.
BUILD      ?= build
export LAYOUT_BUILD := $(abspath $(BUILD))
# A stage runs again only when the content of its inputs changes; the keys stand in build/.
STAGE      := scripts/stage.sh

include tools/tools.mk

# MEMORY SET
# The flow reads the platform's memories through this list, which leaves out the withdrawn ones.
MEMORY_SET := $(BUILD)/flow/memories.mk
$(MEMORY_SET): scripts/memory_set.tcl
	tclsh scripts/memory_set.tcl $(PLATFORM_DIR) $@
-include $(MEMORY_SET)

memory_lib = $(if $(MEMORY_LIB_$(1)),$(MEMORY_LIB_$(1)),$(error $(1) is not in the memory set))

.PHONY: all synth floorplan place views early check-withdrawn check-floorplan check-cases equivalence ci-layout cell-table pictures signoff
all: place

# SYNTHESIS
STRIPE := $(BUILD)/interp_stripe
TOP    := $(BUILD)/interp_top
# RTL_ROOT can point at another checkout of the RTL, such as an export of one commit. RTL_COMMIT makes that export
# under build/, so that a layout is built from committed RTL while the work tree changes.
RTL_COMMIT ?=
ifneq ($(RTL_COMMIT),)
RTL_ROOT := $(BUILD)/rtl_export
$(shell rm -rf $(RTL_ROOT) && mkdir -p $(RTL_ROOT) && git archive $(RTL_COMMIT) rtl | tar -x -C $(RTL_ROOT))
endif
RTL_ROOT ?= .
RTL_ID   ?= $(if $(RTL_COMMIT),$(RTL_COMMIT),$(shell git rev-parse --short HEAD))
STRIPE_SOURCES := $(addprefix $(RTL_ROOT)/,rtl/stripe.f $(shell cat $(RTL_ROOT)/rtl/stripe.f 2>/dev/null))
TOP_SOURCES    := $(addprefix $(RTL_ROOT)/,rtl/top.f $(shell cat $(RTL_ROOT)/rtl/top.f 2>/dev/null))

synth: synth-stripe synth-top

.PHONY: synth-stripe synth-top
synth-stripe: $(MEMORY_SET)
	@$(STAGE) $(STRIPE)/synth.key $(STRIPE_SOURCES) constraints/interp_stripe/func.sdc tools/synth.tcl tools/tools.mk \
	  $(call memory_lib,fakeram_256x64) RTL_ROOT=$(RTL_ROOT) out:$(STRIPE)/synth.v -- \
	  bash -c '$(call synthesize,interp_stripe,$(RTL_ROOT)/rtl/stripe.f,constraints/interp_stripe/func.sdc,$(STRIPE),$(call memory_lib,fakeram_256x64),)'
	@$(PYTHON) scripts/withdrawn_macro_check.py $(STRIPE)/synth.v

# The top reads the stripe's sources for its ports only: the stripe is a black box with its placed view's timing.
synth-top: $(MEMORY_SET) views-stripe
	@mkdir -p $(TOP)
	@cat $(RTL_ROOT)/rtl/stripe.f $(RTL_ROOT)/rtl/top.f | awk '!seen[$$0]++' > $(TOP)/sources.f
	@$(STAGE) $(TOP)/synth.key $(STRIPE_SOURCES) $(TOP_SOURCES) constraints/interp_top/func.sdc tools/synth.tcl tools/tools.mk \
	  $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib RTL_ROOT=$(RTL_ROOT) out:$(TOP)/synth.v -- \
	  bash -c '$(call synthesize,interp_top,$(TOP)/sources.f,constraints/interp_top/func.sdc,$(TOP),\
	    $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib,interp_stripe,*u_revision*)'
	@$(PYTHON) scripts/withdrawn_macro_check.py $(TOP)/synth.v

# Cells by unit from both levels' synthesis and placed layouts, against the plan, as a table for runs/. The layouts
# default to those that make signoff leaves, release 1.3's.
CELL_TABLE_STRIPE_DEF ?= $(STRIPE)/final.def
CELL_TABLE_TOP_DEF    ?= $(TOP)/final.def
CELL_TABLE_LAYOUTS    ?= release 1.3
cell-table: synth-stripe synth-top
	@$(PYTHON) scripts/unit_cells.py --rtl-id $(RTL_ID) --layouts "$(CELL_TABLE_LAYOUTS)" --output runs/cells.rst \
	  --level interp_stripe $(STRIPE)/cells_by_module.txt $(RTL_ROOT)/rtl/stripe/interp_stripe.sv $(CELL_TABLE_STRIPE_DEF) \
	  --level interp_top $(TOP)/cells_by_module.txt $(RTL_ROOT)/rtl/top/interp_top.sv $(CELL_TABLE_TOP_DEF)

# LAYOUT
# The placed design fails on a constraint that matched nothing when the flow read it, an unconstrained endpoint,
# an illegal macro or an unconnected supply pin.
define place_checks
( status=0; \
  $(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/place_checks.tcl RUN_LOG_NAME_STEM=$(4) \
    CHECK_DB=3_place.odb CHECK_SDC=$(3) CHECK_REPORT=$(CURDIR)/$(2)/$(4)_setup.txt) | grep -E '^(PASS|FAIL)' || status=1; \
  if grep -h -E '\[WARNING STA-[0-9]+\] .*(not found|does nothing)' $(2)/flow/logs/asap7/$(1)/base/{1_synth,$(4)}.log; then \
    echo "FAIL constraints: the names above match nothing"; status=1; fi; \
  exit $$status )
endef

# The stock flow's goals run one after the other: under -j its stage goals start side by side, and a floorplan
# once began before the synthesis database existed (ORD-0007). Threads come from NUM_CORES, not from make.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(2)
STRIPE_RESULTS = $(STRIPE)/flow/results/asap7/interp_stripe/base
PLACE_SCRIPTS  = $(addprefix flow/common/,pin_groups.tcl scan_swap.tcl scan_stitch.tcl spare_cells.tcl keep_cells.tcl place_repair.tcl)
TREE_SCRIPTS   = $(addprefix flow/common/,pre_cts.tcl post_cts.tcl scan_order.tcl)
REPORT_SCRIPTS = $(addprefix flow/common/,timing.tcl parasitics.tcl export.tcl)
STRIPE_FLOW    = flow/interp_stripe $(PLACE_SCRIPTS) tools/tools.mk $(MEMORY_SET)

floorplan: floorplan-stripe floorplan-top
place: place-stripe place-top

.PHONY: floorplan-stripe place-stripe
floorplan-stripe: synth-stripe
	@$(STAGE) $(STRIPE)/floorplan.key $(STRIPE)/synth.v constraints/interp_stripe/func.sdc $(STRIPE_FLOW) \
	  out:$(STRIPE_RESULTS)/2_floorplan.odb -- \
	  bash -c 'mkdir -p $(STRIPE_RESULTS) && cp $(STRIPE)/synth.v $(STRIPE_RESULTS)/1_2_yosys.v && \
	    cp constraints/interp_stripe/func.sdc $(STRIPE_RESULTS)/1_2_yosys.sdc && \
	    $(PIN) $(call ORFS,interp_stripe,do-1_synth do-floorplan)'

place-stripe: floorplan-stripe
	@$(STAGE) $(STRIPE)/place.key $(STRIPE_RESULTS)/2_floorplan.odb $(STRIPE_RESULTS)/2_floorplan.sdc $(STRIPE_FLOW) out:$(STRIPE_RESULTS)/3_place.odb -- \
	  bash -c '$(PIN) $(call ORFS,interp_stripe,do-place)'
	@$(STAGE) $(STRIPE)/place_export.key $(STRIPE_RESULTS)/3_place.odb $(STRIPE_RESULTS)/3_place.sdc flow/common/export.tcl flow/common/timing.tcl \
	  out:$(STRIPE)/place.def out:$(STRIPE)/place_timing.summary -- \
	  bash -c '$(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_export \
	      EXPORT_STAGE=3_place EXPORT_PREFIX=$(CURDIR)/$(STRIPE)/place) > /dev/null && \
	    $(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=3_timing \
	      TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc TIMING_REPORT=$(CURDIR)/$(STRIPE)/place_timing) > /dev/null'
	@$(call place_checks,interp_stripe,$(STRIPE),3_place.sdc,3_checks)
	@$(PYTHON) scripts/withdrawn_macro_check.py $(STRIPE)/place.def
	@cat $(STRIPE)/place_timing.summary

TOP_RESULTS = $(TOP)/flow/results/asap7/interp_top/base
TOP_FLOW    = flow/interp_top $(PLACE_SCRIPTS) tools/tools.mk $(MEMORY_SET)

.PHONY: floorplan-top place-top
floorplan-top: synth-top
	@$(STAGE) $(TOP)/floorplan.key $(TOP)/synth.v constraints/interp_top/func.sdc $(TOP_FLOW) $(STRIPE_VIEWS) \
	  out:$(TOP_RESULTS)/2_floorplan.odb -- \
	  bash -c 'mkdir -p $(TOP_RESULTS) && cp $(TOP)/synth.v $(TOP_RESULTS)/1_2_yosys.v && \
	    cp constraints/interp_top/func.sdc $(TOP_RESULTS)/1_2_yosys.sdc && \
	    $(PIN) $(call ORFS,interp_top,do-1_synth do-floorplan)'

place-top: floorplan-top
	@$(STAGE) $(TOP)/place.key $(TOP_RESULTS)/2_floorplan.odb $(TOP_RESULTS)/2_floorplan.sdc $(TOP_FLOW) out:$(TOP_RESULTS)/3_place.odb -- \
	  bash -c '$(PIN) $(call ORFS,interp_top,do-place)'
	@$(STAGE) $(TOP)/place_export.key $(TOP_RESULTS)/3_place.odb $(TOP_RESULTS)/3_place.sdc flow/common/export.tcl flow/common/timing.tcl \
	  out:$(TOP)/place.def out:$(TOP)/place_timing.summary -- \
	  bash -c '$(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=3_export \
	      EXPORT_STAGE=3_place EXPORT_PREFIX=$(CURDIR)/$(TOP)/place) > /dev/null && \
	    $(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=3_timing \
	      TIMING_DB=3_place.odb TIMING_SDC=3_place.sdc TIMING_REPORT=$(CURDIR)/$(TOP)/place_timing) > /dev/null'
	@$(call place_checks,interp_top,$(TOP),3_place.sdc,3_checks)
	@$(PYTHON) scripts/withdrawn_macro_check.py $(TOP)/place.def
	@cat $(TOP)/place_timing.summary


# ROUTED LAYOUT
# $(call stage_timing,LEVEL,LEVEL_DIR,STAGE,SDC,PARASITICS): slack, latency and paths of a saved stage
define stage_timing
$(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/timing.tcl RUN_LOG_NAME_STEM=$(3)_timing \
  TIMING_DB=$(3).odb TIMING_SDC=$(4).sdc PARASITICS=$(5) TIMING_REPORT=$(CURDIR)/$(2)/$(3)_timing) > /dev/null
endef

# $(call export_stage,LEVEL,LEVEL_DIR,STAGE,PREFIX): a saved stage as DEF and netlist
define export_stage
$(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/export.tcl RUN_LOG_NAME_STEM=$(3)_export \
  EXPORT_STAGE=$(3) EXPORT_PREFIX=$(CURDIR)/$(2)/$(4)) > /dev/null
endef

# $(call routed_stages,LEVEL,LEVEL_DIR,RESULTS,FLOW,SDC,INPUTS): clock tree, global and detailed routing with fill,
# hold repair on extracted wires, the final database, DEF, netlist and GDS, each content-keyed
define routed_stages
.PHONY: cts-$(1) grt-$(1) route-$(1) eco-$(1) final-$(1)
cts-$(1): place-$(1)
	@$$(STAGE) $(2)/cts.key $(3)/3_place.odb $(3)/3_place.sdc $(4) $(TREE_SCRIPTS) $(REPORT_SCRIPTS) $(5) $(6) \
	  out:$(3)/4_cts.odb out:$(2)/4_cts_timing.summary -- \
	  bash -c '$$(PIN) $$(call ORFS,interp_$(1),do-cts) > $(2)/cts.log 2>&1 || { tail -30 $(2)/cts.log; exit 1; }; \
	    $$(call stage_timing,interp_$(1),$(2),4_cts,4_cts,placement)'
	@grep -h -E 'CTS-0901|FLW-092[12]|RSZ-0032' $(2)/flow/logs/asap7/interp_$(1)/base/4_1_cts.log || true
	@cat $(2)/4_cts_timing.summary

grt-$(1): cts-$(1)
	@$$(STAGE) $(2)/grt.key $(3)/4_cts.odb $(3)/4_cts.sdc $(4) $(REPORT_SCRIPTS) out:$(3)/5_1_grt.odb out:$(2)/5_1_grt_timing.summary -- \
	  bash -c '$$(PIN) $$(call ORFS,interp_$(1),do-grt) > $(2)/grt.log 2>&1 || { tail -30 $(2)/grt.log; exit 1; }; \
	    $$(call stage_timing,interp_$(1),$(2),5_1_grt,5_1_grt,global_routing)'
	@grep -h -E 'GRT-0096|GRT-0018|RSZ-00(32|40)' $(2)/flow/logs/asap7/interp_$(1)/base/5_1_grt.log || true
	@cat $(2)/5_1_grt_timing.summary

route-$(1): grt-$(1)
	@$$(STAGE) $(2)/route.key $(3)/5_1_grt.odb $(3)/5_1_grt.sdc $(4) flow/common/post_route.tcl out:$(3)/5_route.odb -- \
	  bash -c '$$(PIN) $$(call ORFS,interp_$(1),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc) > $(2)/route.log 2>&1 || \
	    { tail -30 $(2)/route.log; exit 1; }'
	@grep -h -E 'DRT-0199|Number of violations|FLW-095' $(2)/flow/logs/asap7/interp_$(1)/base/5_2_route.log | tail -3 || true

eco-$(1): route-$(1)
	@$$(STAGE) $(2)/eco.key $(3)/5_route.odb $(3)/5_route.sdc $(4) flow/common/eco.tcl flow/common/parasitics.tcl $(5) \
	  out:$(3)/6_1_fill.odb -- \
	  bash -c '$$(PIN) $$(call ORFS,interp_$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/eco.tcl RUN_LOG_NAME_STEM=5_4_eco) \
	    > $(2)/eco.log 2>&1 || { tail -30 $(2)/eco.log; exit 1; }'
	@grep -h -E 'FLW-094[0-4]' $(2)/eco.log; grep -h 'DRT-0199' $(2)/eco.log | tail -1 || true

final-$(1): eco-$(1)
	@$$(STAGE) $(2)/final.key $(3)/6_1_fill.odb $(3)/6_1_fill.sdc $(4) $(REPORT_SCRIPTS) flow/common/gds_pins.py $(6) \
	  out:$(2)/final.def out:$(2)/final.v out:$(2)/final.gds out:$(2)/6_final_timing.summary -- \
	  bash -c '$$(PIN) $$(call ORFS,interp_$(1),do-6_final.sdc do-6_report do-gds) > $(2)/final.log 2>&1 || \
	    { tail -30 $(2)/final.log; exit 1; }; \
	    $$(call export_stage,interp_$(1),$(2),6_final,final) && \
	    $$(PYTHON) flow/common/gds_pins.py $(3)/6_final.gds $(2)/final.gds && \
	    $$(call stage_timing,interp_$(1),$(2),6_final,6_final,extract TIMING_CONSTRAINTS=$(CURDIR)/$(5))'
	@$$(PYTHON) scripts/withdrawn_macro_check.py $(2)/final.def $(2)/final.gds
	@cat $(2)/6_final_timing.summary
endef

$(eval $(call routed_stages,stripe,$(STRIPE),$(STRIPE_RESULTS),$(STRIPE_FLOW),constraints/interp_stripe/func.sdc,))
$(eval $(call routed_stages,top,$(TOP),$(TOP_RESULTS),$(TOP_FLOW),constraints/interp_top/func.sdc,\
  constraints/interp_top/shift.sdc $(STRIPE)/final.gds))

# VIEWS
# The stripe's abstract and timing views, from its constraints without the port drivers, which the views would
# otherwise count into every arc. They come from the routed stripe, with extracted wires, once it exists, and from
# the placed one until then.
STRIPE_VIEWS := $(STRIPE)/views
STRIPE_VIEW_SOURCE ?= $(if $(wildcard $(STRIPE)/final.def),routed,placed)
views: views-stripe

ifeq ($(STRIPE_VIEW_SOURCE),routed)
views_stage = base
views_db    = 6_final.odb
views_args  = VIEWS_TREE=1 PARASITICS=extract
else
views_stage = place-stripe
views_db    = 3_place.odb
views_args  = VIEWS_TREE=0 PARASITICS=placement
endif

# $(call write_views,LEVEL,RESULTS,VIEWS_DIR,DATABASE,ARGUMENTS): each corner's Liberty in a session of its own, the
# abstract with the slow corner, and the extracted wires of each corner once the level is routed
write_views = mkdir -p $(3) && grep -v set_driving_cell constraints/$(1)/func.sdc > $(2)/views.sdc && \
  for corner in slow fast typ; do $(PIN) $(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DB=$(4) $(5) VIEWS_SDC=views.sdc \
    VIEWS_DIR=$(CURDIR)/$(3)) > /dev/null || exit 1; done && \
  $(PYTHON) flow/common/abstract_pins.py $(3)/$(1).lef 0.5

.PHONY: views-stripe
views-stripe: $(views_stage)
	@$(STAGE) $(STRIPE)/views.key $(STRIPE_RESULTS)/$(views_db) flow/common/views.tcl flow/common/parasitics.tcl flow/common/abstract_pins.py \
	  constraints/interp_stripe/func.sdc \
	  VIEWS="$(views_db) $(views_args)" out:$(STRIPE_VIEWS)/interp_stripe.lef out:$(STRIPE_VIEWS)/interp_stripe_typ.lib -- \
	  bash -c '$(call write_views,interp_stripe,$(STRIPE_RESULTS),$(STRIPE_VIEWS),$(views_db),$(views_args))'
	@echo "stripe views from the $(STRIPE_VIEW_SOURCE) stripe"

# The top's views for the chip, from the routed top in the same way
TOP_VIEWS := $(TOP)/views
.PHONY: views-top
views-top: metal-top
	@$(STAGE) $(TOP)/views.key $(TOP_RESULTS)/6_final.odb flow/common/views.tcl flow/common/parasitics.tcl flow/common/abstract_pins.py \
	  constraints/interp_top/func.sdc $(STRIPE_VIEWS) \
	  out:$(TOP_VIEWS)/interp_top.lef out:$(TOP_VIEWS)/interp_top_typ.lib -- \
	  bash -c '$(call write_views,interp_top,$(TOP_RESULTS),$(TOP_VIEWS),6_final.odb,VIEWS_TREE=1 PARASITICS=extract)'

# HAND-OFF
# Both routed levels for chip integration: GDS, abstracts, timing models and extracted wires of each corner, the
# final netlists with and without supply pins, and each mode's constraints as the timer writes them on the layout.
HANDOFF := $(BUILD)/handoff
HANDOFF_CHECKS := $(HANDOFF)/checks
STRIPE_PORTS := clk:rd_* clk:vec_* clk:frame_* clk:cfg_* clk:pix_*
TOP_PORTS    := clk:axi_* clk:pix* clk:frame_sync ring_clk:ring_in_* ring_clk:ring_out_*
corner_cells = $(call flat_cells,$(if $(filter slow,$(1)),WC,$(if $(filter fast,$(1)),BC,TC))_NLDM_LIB_FILES)

# $(call liberty_check,DESIGN,CORNER,NETLIST,SPEF,SDC,LIBRARIES,MODEL,PORTS,REPORT): each port's timing in the routed
# level and in its model, and the table of the two
define liberty_check
export LIBERTY_DESIGN=$(strip $(1)) LIBERTY_NETLIST=$(strip $(3)) LIBERTY_LIBS="$(strip $(6))" LIBERTY_PORTS="$(strip $(8))"; \
LIBERTY_SIDE=layout LIBERTY_SPEF=$(strip $(4)) LIBERTY_SDC=$(strip $(5)) LIBERTY_REPORT=$(strip $(9))_layout.tsv \
  $(call pnr_script,scripts/liberty_timing.tcl) > $(strip $(9))_layout.log 2>&1 || { tail -3 $(strip $(9))_layout.log; exit 1; }; \
LIBERTY_SIDE=model LIBERTY_MODEL=$(strip $(7)) LIBERTY_LAYOUT_REPORT=$(strip $(9))_layout.tsv LIBERTY_REPORT=$(strip $(9))_model.tsv \
  $(call pnr_script,scripts/liberty_timing.tcl) > $(strip $(9))_model.log 2>&1 || { tail -3 $(strip $(9))_model.log; exit 1; }; \
$(PYTHON) scripts/liberty_check.py $(strip $(9))_layout.tsv $(strip $(9))_model.tsv $(strip $(7)) "$(strip $(1)) at the $(strip $(2)) corner" > $(strip $(9)).txt; \
status=$$?; grep -h '^FAIL' $(strip $(9)).txt | head -5; tail -1 $(strip $(9)).txt; [ $$status = 0 ]
endef

# $(call handoff_level,DESIGN,RESULTS,MODES): each mode's constraints without the port drivers and loads, which the
# chip's own cells replace, and the netlists with the first mode
define handoff_level
for mode in $(3); do grep -v -E 'set_driving_cell|set_load' constraints/$(1)/$$mode.sdc > $(2)/handoff_$$mode.sdc && \
  $(PIN) $(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/flow/common/handoff.tcl RUN_LOG_NAME_STEM=handoff_$$mode \
    HANDOFF_DB=6_final.odb HANDOFF_SDC=handoff_$$mode.sdc HANDOFF_MODE=$$mode HANDOFF_NETLISTS=$$([ $$mode = func ] && echo 1 || echo 0) \
    PARASITICS=extract HANDOFF_DIR=$(CURDIR)/$(HANDOFF)) > /dev/null || exit 1; done
endef

.PHONY: handoff handoff-files check-liberty
handoff:
	$(MAKE) --no-print-directory base metal-top
	$(MAKE) --no-print-directory handoff-files STRIPE_VIEW_SOURCE=routed

handoff-files: views-stripe views-top
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_CHECKS)
	@cp $(STRIPE)/final.gds $(HANDOFF)/interp_stripe.gds
	@cp $(TOP)/final.gds $(HANDOFF)/interp_top.gds
	@cp $(STRIPE_VIEWS)/interp_stripe.lef $(STRIPE_VIEWS)/interp_stripe_{slow,fast,typ}.{lib,spef} $(HANDOFF)/
	@cp $(TOP_VIEWS)/interp_top.lef $(TOP_VIEWS)/interp_top_{slow,fast,typ}.{lib,spef} $(HANDOFF)/
	@$(call handoff_level,interp_stripe,$(STRIPE_RESULTS),func shift)
	@$(call handoff_level,interp_top,$(TOP_RESULTS),func shift)
	@$(PYTHON) scripts/withdrawn_macro_check.py $(HANDOFF)/*.v $(HANDOFF)/*.lef $(HANDOFF)/*.gds
	@$(MAKE) --no-print-directory check-liberty
	@$(MAKE) --no-print-directory port-arrival
	@STRIPE_NETLIST=$(HANDOFF)/interp_stripe.v TOP_NETLIST=$(HANDOFF)/interp_top.v SCAN_BUILD=$(BUILD)/scan/handoff \
	  bash scripts/scan_shift.sh
	@ls $(HANDOFF)

# The check of both levels' models against their layouts, at every corner, from the hand-off files
check-liberty:
	@mkdir -p $(HANDOFF_CHECKS)
	@failed=0; for corner in slow fast typ; do \
	  cells="$(call corner_cells,slow)"; [ $${corner} = fast ] && cells="$(call corner_cells,fast)"; \
	  [ $${corner} = typ ] && cells="$(call corner_cells,typ)"; \
	  ( $(call liberty_check,interp_stripe,$${corner},$(HANDOFF)/interp_stripe.v,$(HANDOFF)/interp_stripe_$${corner}.spef,\
	    $(STRIPE_RESULTS)/views.sdc,$$cells $(call memory_lib,fakeram_256x64),$(HANDOFF)/interp_stripe_$${corner}.lib,\
	    $(STRIPE_PORTS),$(HANDOFF_CHECKS)/interp_stripe_$${corner}) ) || failed=1; \
	  ( $(call liberty_check,interp_top,$${corner},$(HANDOFF)/interp_top.v,$(HANDOFF)/interp_top_$${corner}.spef,\
	    $(TOP_RESULTS)/views.sdc,$$cells $(call memory_lib,fakeram7_2048x39) $(HANDOFF)/interp_stripe_$${corner}.lib,\
	    $(HANDOFF)/interp_top_$${corner}.lib,$(TOP_PORTS),$(HANDOFF_CHECKS)/interp_top_$${corner}) ) || failed=1; \
	done; exit $$failed

# EQUIVALENCE
# The placed stripe, with its scan chains and repairs, against the RTL.
equivalence: place-stripe
	@$(STAGE) $(STRIPE)/equivalence.key $(STRIPE)/place.v $(STRIPE)/stages $(STRIPE_SOURCES) tools/equivalence.sh \
	  out:$(STRIPE)/equivalence/report.json -- \
	  bash -c '$(call prove,interp_stripe,$(RTL_ROOT)/rtl/stripe.f,$(STRIPE)/place.v,$(STRIPE)/stages,\
	    $(STRIPE)/equivalence,clk,$(call memory_lib,fakeram_256x64))'

# PICTURES
ASAP7_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
# $(call picture,DEF,PNG,LEF_FILES,UM_PER_PIXEL)
picture = PICTURE_LEFS="$(ASAP7_LEFS) $(3)" PICTURE_DEF=$(1) PICTURE_PNG=$(2) PICTURE_RESOLUTION=$(4) \
  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(basename $(2))_picture.log 2>&1

pictures: place-stripe place-top
	$(call picture,$(STRIPE)/place.def,$(STRIPE)/place.png,$(MEMORY_LEF_fakeram_256x64),0.1)
	$(call picture,$(TOP)/place.def,$(TOP)/place.png,$(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef,0.4)

# The routed levels, small enough to commit
.PHONY: images
# The top's picture leaves out its M7 to M9 supply straps, which cover the whole die. A third picture shows where
# the return store's cells lie.
images:
	@mkdir -p doc/images
	$(call picture,$(STRIPE)/final.def,$(STRIPE)/final.png,$(MEMORY_LEF_fakeram_256x64),0.4)
	PICTURE_HIDE="M7 M8 M9 V7 V8" $(call picture,$(TOP)/final.def,$(TOP)/final.png,$(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef,1.0)
	PICTURE_ONLY="u_read_return*" $(call picture,$(TOP)/final.def,$(TOP)/store.png,$(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef,0.25)
	cp $(STRIPE)/final.png doc/images/interp_stripe_routed.png
	cp $(TOP)/final.png doc/images/interp_top_routed.png
	cp $(TOP)/store.png doc/images/interp_top_store.png
	$(MAKE) --no-print-directory spare-images

# Where the spare clusters stand at each level, against the macros
.PHONY: spare-images
spare-images:
	@mkdir -p doc/images
	$(PYTHON) scripts/spare_picture.py $(STRIPE)/final.def $(STRIPE)/spares.png 0.25 $(MEMORY_LEF_fakeram_256x64)
	$(PYTHON) scripts/spare_picture.py $(TOP)/final.def $(TOP)/spares.png 0.5 $(MEMORY_LEF_fakeram7_2048x39) \
	  $(STRIPE_VIEWS)/interp_stripe.lef
	cp $(STRIPE)/spares.png doc/images/interp_stripe_spares.png
	cp $(TOP)/spares.png doc/images/interp_top_spares.png
	$(MAKE) --no-print-directory metal-image

# The metal-only change at the top: the nets that the stage changed, as routed, and the spares on them (the spares'
# own tie nets left out)
METAL_REPORT := $(TOP)/flow/reports/asap7/interp_top/base/6_metal_change.txt
.PHONY: metal-image
metal-image:
	@nets=$$(sed -n 's/^changed nets: //p' $(METAL_REPORT) | tr -d '{}' | tr ' ' '\n' | grep -v '^spare_' | paste -sd,); \
	  if [ -z "$$nets" ]; then echo "metal image: no changed nets in $(METAL_REPORT)"; exit 1; fi; \
	  $(PYTHON) scripts/spare_picture.py --nets "$$nets" $(TOP)/final.def $(TOP)/metal_change.png 0.5 \
	    $(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef
	cp $(TOP)/metal_change.png doc/images/interp_top_metal_change.png

# METAL-ONLY CHANGE
# This release is release 1.2's routed base with a change of the top in metal alone. The base is built from a full
# export of release 1.2's commit, RTL, constraints, flow and tools alike, and its final DEFs must equal release 1.2's
# byte for byte (flow/metal/base.sha256) before the change is made. The base builds in its own folder under the
# export, as a clean checkout of that commit does. Its GDS must equal release 1.2's in all but the dates that each
# run writes into it (flow/metal/base_gds.digest). The stripe is the base's, unchanged; the top's
# change connects spare cells and re-ties a revision bit, and routes the changed nets again.
BASE_COMMIT := 3f8f0a8767544c77cf991178863d4a0d737d6f66
BASE        := $(BUILD)/base
BASE_BUILD  := $(BASE)/source/build
METAL       := $(BUILD)/metal

.PHONY: base metal-synth metal-top
base: $(MEMORY_SET)
	@mkdir -p $(BASE_BUILD)
	@git archive $(BASE_COMMIT) | tar -x -C $(BASE)/source
	@$(MAKE) --no-print-directory -C $(BASE)/source final-stripe BUILD=build > $(BASE)/stripe.log 2>&1 || \
	  { tail -30 $(BASE)/stripe.log; exit 1; }
	@$(MAKE) --no-print-directory -C $(BASE)/source final-top STRIPE_VIEW_SOURCE=routed BUILD=build \
	  > $(BASE)/top.log 2>&1 || { tail -30 $(BASE)/top.log; exit 1; }
	@cd $(BASE_BUILD) && sha256sum -c $(CURDIR)/flow/metal/base.sha256
	@cd $(BASE_BUILD) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py --check $(CURDIR)/flow/metal/base_gds.digest
	@if [ -e $(STRIPE) ] && [ ! -L $(STRIPE) ]; then rm -rf $(STRIPE); fi
	@ln -sfn $(abspath $(BASE_BUILD))/interp_stripe $(STRIPE)

# The changed RTL's synthesis, against which sign-off compares the changed layout
metal-synth: base
	@mkdir -p $(METAL)
	@cat $(RTL_ROOT)/rtl/stripe.f $(RTL_ROOT)/rtl/top.f | awk '!seen[$$0]++' > $(METAL)/sources.f
	@$(STAGE) $(METAL)/synth.key $(STRIPE_SOURCES) $(TOP_SOURCES) constraints/interp_top/func.sdc tools/synth.tcl tools/tools.mk \
	  $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib RTL_ROOT=$(RTL_ROOT) out:$(METAL)/synth.v -- \
	  bash -c '$(call synthesize,interp_top,$(METAL)/sources.f,constraints/interp_top/func.sdc,$(METAL),\
	    $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib,interp_stripe,*u_revision*)'
	@$(PYTHON) scripts/withdrawn_macro_check.py $(METAL)/synth.v

# The base's top with the change, then the final database, DEF, netlist and GDS as the routed flow makes them
metal-top: base
	@$(STAGE) $(METAL)/top.key $(BASE_BUILD)/interp_top/final.def flow/interp_top/metal_change.tcl flow/interp_top \
	  $(REPORT_SCRIPTS) flow/common/gds_pins.py tools/tools.mk \
	  out:$(TOP)/final.def out:$(TOP)/final.v out:$(TOP)/final.gds out:$(TOP)/6_final_timing.summary -- \
	  bash -c 'rm -rf $(TOP) && mkdir -p $(TOP) && cp -a $(BASE_BUILD)/interp_top/. $(TOP)/ && rm -f $(TOP)/*.key && \
	    rm -f $(TOP_RESULTS)/6_1_fill.* $(TOP_RESULTS)/6_1_merged.gds && \
	    $(PIN) $(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/flow/interp_top/metal_change.tcl RUN_LOG_NAME_STEM=6_metal) \
	      > $(METAL)/change.log 2>&1 || { tail -30 $(METAL)/change.log; exit 1; }; \
	    cp $(TOP_RESULTS)/6_final.sdc $(TOP_RESULTS)/6_1_fill.sdc && rm -f $(TOP_RESULTS)/6_final.* && \
	    $(PIN) $(call ORFS,interp_top,do-6_final.sdc do-6_report do-gds) > $(METAL)/final.log 2>&1 || \
	      { tail -30 $(METAL)/final.log; exit 1; }; \
	    $(call export_stage,interp_top,$(TOP),6_final,final) && \
	    $(PYTHON) flow/common/gds_pins.py $(TOP_RESULTS)/6_final.gds $(TOP)/final.gds && \
	    $(call stage_timing,interp_top,$(TOP),6_final,6_final,extract TIMING_CONSTRAINTS=$(CURDIR)/constraints/interp_top/func.sdc)'
	@grep -h -E 'FLW-097[2-59]|DRT-0199' $(METAL)/change.log | sort -u
	@$(PYTHON) scripts/withdrawn_macro_check.py $(TOP)/final.def $(TOP)/final.gds
	@cat $(TOP)/6_final_timing.summary

# Setup and hold through the nets that the change made, on extracted wires
METAL_NETS := eco_restart_take eco_axi_error_hold
.PHONY: metal-timing
metal-timing: metal-top
	@$(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/flow/interp_top/metal_timing.tcl RUN_LOG_NAME_STEM=6_metal_timing \
	  PROJECT_FLOW=$(CURDIR)/flow/common METAL_NETS="$(METAL_NETS)" METAL_TIMING_REPORT=$(abspath $(METAL))/timing.txt) \
	  > $(METAL)/timing.log 2>&1 || { tail -20 $(METAL)/timing.log; exit 1; }
	@cat $(METAL)/timing.txt

# SIGN-OFF
# Both levels from the RTL to GDS, the stripe's drop feed points from the top's grid, then every check of each
# level, the stripe first, since the top reads its run, and the project's own checks: flat timing, the top's drop
# with the stripes at their feed points, floorplan and scan targets on the placed levels, the chains of the final
# DEFs, withdrawn macros, the scan shift of the final netlists, the hand-off files with the scan shift of their
# netlists, and the four-state run. The stripe's views come from the routed stripe.
STRIPE_INSTANCE := g_stripe\[0\].u_stripe
# SIGNOFF_FLAGS = --record writes the runs' figures into runs/signoff.csv.
SIGNOFF_FLAGS ?=
signoff:
	$(MAKE) --no-print-directory base
	$(MAKE) --no-print-directory metal-synth metal-top metal-timing
	$(MAKE) --no-print-directory stripe-ir-sources top-ir-sources
	$(PIN) signoff run signoff/interp_stripe.toml -j 8 $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/interp_stripe
	$(PIN) signoff run signoff/interp_top.toml -j 8 $(SIGNOFF_FLAGS) -D build=$(BUILD) --out $(BUILD)/signoff/interp_top
	$(MAKE) --no-print-directory flat-timing top-ir-drop check-floorplan-stripe check-floorplan-top check-chains check-withdrawn
	STRIPE_NETLIST=$(STRIPE)/final.v TOP_NETLIST=$(TOP)/final.v SCAN_BUILD=$(BUILD)/scan/final bash scripts/scan_shift.sh
	$(MAKE) --no-print-directory handoff-files STRIPE_VIEW_SOURCE=routed
	bash scripts/xcheck.sh
	$(MAKE) --no-print-directory block-cells check-block-cells-cases

# EIGHT CANDIDATES
# The stripe bench on a copy of the RTL with BG_CANDIDATES of 8, where the exclusion rule acts (a few seconds).
.PHONY: stripe-candidates
stripe-candidates:
	bash scripts/stripe_candidates.sh $(BUILD)/stripe_candidates

# FOUR LANDING PLACES
# The stripe bench's runs on a copy of the RTL with LANDING_DEPTH of 4, the least that the specification accepts.
.PHONY: stripe-landing
stripe-landing:
	bash scripts/stripe_landing.sh $(BUILD)/stripe_landing

# FLAT TIMING
# The top with its four stripes as netlists, with the top's extracted wires and each stripe copy's own, in one session
# for each mode and corner, then each level's clock tree alone and the two added up. The figures stand in
# $(FLAT)/flat_timing.summary, and the target fails on a missing input, an unannotated net or a broken limit.
FLAT := $(BUILD)/flat_timing
flat_cells = $(filter %.lib %.lib.gz,$(shell $(call ORFS,interp_top,print-$(1))))
# $(call flat_run,LEVEL,MODE,CORNER,LIBERTY)
define flat_run
FLAT_LEVEL=$(1) FLAT_MODE=$(2) FLAT_CORNER=$(3) FLAT_LIBS="$(4)" FLAT_STRIPE=$(STRIPE) FLAT_TOP=$(TOP) FLAT_REPORT=$(FLAT) \
  $(call pnr_script,scripts/flat_timing.tcl) > $(FLAT)/$(1)_$(2)_$(3).log 2>&1; status=$$?; \
  grep -h -E '^(FAIL|PASS|  (max|min) )' $(FLAT)/$(1)_$(2)_$(3).log; [ $$status = 0 ]
endef

.PHONY: flat-timing
flat-timing: base metal-top
	@rm -rf $(FLAT) && mkdir -p $(FLAT)
	@failed=0; \
	for corner in slow fast; do \
	  if [ $${corner} = slow ]; then cells="$(call flat_cells,WC_NLDM_LIB_FILES)"; else cells="$(call flat_cells,BC_NLDM_LIB_FILES)"; fi; \
	  $(call flat_run,interp_stripe,func,$${corner},$$cells $(call memory_lib,fakeram_256x64)) || failed=1; \
	  $(call flat_run,interp_top,func,$${corner},$$cells $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_$${corner}.lib) || failed=1; \
	  for mode in func shift; do \
	    $(call flat_run,flat,$${mode},$${corner},$$cells $(call memory_lib,fakeram_256x64) $(call memory_lib,fakeram7_2048x39)) || failed=1; \
	  done; \
	done; \
	cat $(FLAT)/*.summary > $(FLAT)/flat_timing.summary; exit $$failed

# Flat timing must fail on a stripe copy's wires with one net left out, on a stripe copy that the top lacks, on a
# lowered insertion cap and on a missing top netlist.
FLAT_CASES := $(CASES)/flat_timing
flat_case_libs = $(call flat_cells,WC_NLDM_LIB_FILES) $(call memory_lib,fakeram_256x64) $(call memory_lib,fakeram7_2048x39)
# $(call flat_case,NAME,EXPECTED,SETTINGS)
define flat_case
if env $(3) FLAT_LEVEL=flat FLAT_MODE=func FLAT_CORNER=slow FLAT_LIBS="$(flat_case_libs)" FLAT_REPORT=$(FLAT_CASES) \
  $(call pnr_script,scripts/flat_timing.tcl) > $(FLAT_CASES)/$(1).log 2>&1; then echo "flat timing passed $(1)"; exit 1; fi; \
  grep -F '$(2)' $(FLAT_CASES)/$(1).log || { echo "flat timing $(1) failed without '$(2)'"; exit 1; }
endef

.PHONY: check-flat-cases
check-flat-cases: base metal-top
	@rm -rf $(FLAT_CASES) && mkdir -p $(FLAT_CASES)/stripe $(FLAT_CASES)/empty
	@ln -s $(abspath $(STRIPE))/final.v $(FLAT_CASES)/stripe/final.v
	@awk -f tests/cases/flat_timing/drop_net.awk $(STRIPE_RESULTS)/6_final.spef > $(FLAT_CASES)/stripe/final.spef
	@$(call flat_case,dropped_net,loaded drivers without parasitics,FLAT_STRIPE=$(FLAT_CASES)/stripe FLAT_TOP=$(TOP))
	@$(call flat_case,wrong_copy,no stripe g_stripe[4].u_stripe,FLAT_STRIPE=$(STRIPE) FLAT_TOP=$(TOP) \
	  FLAT_INSTANCES='g_stripe[0].u_stripe g_stripe[1].u_stripe g_stripe[2].u_stripe g_stripe[4].u_stripe')
	@$(call flat_case,low_cap,over the 400 ps cap,FLAT_STRIPE=$(STRIPE) FLAT_TOP=$(TOP) FLAT_LATENCY_CAP_PS=400)
	@$(call flat_case,missing_top,no final.v for interp_top,FLAT_STRIPE=$(STRIPE) FLAT_TOP=$(FLAT_CASES)/empty)
	@echo "flat timing failed on every bad input"

# TIMING PROFILE
# Worst and total slack and the failing endpoints of each level at placement, global route and after routing, and
# flat after routing, with the failing paths grouped by unit and by kind, and what the flow's repairs did. It reads
# the layouts that BUILD holds and writes $(PROFILE)/profile.txt. Setup paths are listed down to PROFILE_SLACK_MAX ps,
# so that the closest paths show where none fails. PROFILE_ENDPOINTS lists endpoints whose flat setup slack is also
# reported.
PROFILE           := $(BUILD)/timing_profile
PROFILE_SLACK_MAX ?= 50
PROFILE_ENDPOINTS ?=
PROFILE_STAGES    := 3_place:3_place:placement 5_1_grt:5_1_grt:global_routing 6_final:6_final:extract
# $(call profile_stage,LEVEL,DESIGN,STAGE,SDC,PARASITICS)
define profile_stage
$(PIN) $(call ORFS,$(2),run RUN_SCRIPT=$(CURDIR)/scripts/timing_profile.tcl RUN_LOG_NAME_STEM=$(3)_profile \
  PROFILE_SOURCE=stage PROFILE_DB=$(3).odb PROFILE_SDC=$(4).sdc PARASITICS=$(5) PROFILE_REPORT=$(abspath $(PROFILE)) \
  PROFILE_TAG=$(1)_$(3) PROFILE_SLACK_MAX=$(PROFILE_SLACK_MAX) $(if $(filter extract,$(5)),TIMING_CONSTRAINTS=$(CURDIR)/constraints/$(2)/func.sdc)) \
  > $(PROFILE)/$(1)_$(3).log 2>&1 || { tail -5 $(PROFILE)/$(1)_$(3).log; exit 1; }
endef
# $(call profile_flat,CORNER,LIBERTY)
define profile_flat
PROFILE_SOURCE=flat PROFILE_CORNER=$(1) PROFILE_TAG=flat_6_final_$(1) PROFILE_REPORT=$(PROFILE) PROFILE_LIBS="$(2)" \
  PROFILE_STRIPE_NETLIST=$(STRIPE)/final.v PROFILE_TOP_NETLIST=$(TOP)/final.v \
  PROFILE_STRIPE_SPEF=$(STRIPE_RESULTS)/6_final.spef PROFILE_TOP_SPEF=$(TOP_RESULTS)/6_final.spef \
  PROFILE_CONSTRAINTS=constraints/interp_top/func.sdc PROFILE_SLACK_MAX=$(PROFILE_SLACK_MAX) PROFILE_ENDPOINTS=$(PROFILE_ENDPOINTS) \
  $(call pnr_script,scripts/timing_profile.tcl) > $(PROFILE)/flat_$(1).log 2>&1 || { tail -5 $(PROFILE)/flat_$(1).log; exit 1; }
endef

.PHONY: timing-profile
timing-profile:
	@rm -rf $(PROFILE) && mkdir -p $(PROFILE)
	@for stage in $(PROFILE_STAGES); do IFS=: read database sdc parasitics <<< "$$stage"; \
	  $(call profile_stage,stripe,interp_stripe,$${database},$${sdc},$${parasitics}); \
	  $(call profile_stage,top,interp_top,$${database},$${sdc},$${parasitics}); done
	@$(call profile_flat,slow,$(call flat_cells,WC_NLDM_LIB_FILES) $(call memory_lib,fakeram_256x64) $(call memory_lib,fakeram7_2048x39))
	@$(call profile_flat,fast,$(call flat_cells,BC_NLDM_LIB_FILES) $(call memory_lib,fakeram_256x64) $(call memory_lib,fakeram7_2048x39))
	@cd $(PROFILE) && for summary in *.summary; do grep -q '^complete 1' $$summary || { echo "FAIL $$summary is incomplete"; exit 1; }; \
	  sed "s/^/$${summary%.summary} /" $$summary | grep -v ' complete '; done > profile.txt
	@for paths in $(PROFILE)/*_setup_slow.json; do [ -e "$$paths" ] || continue; name=$$(basename $$paths _setup_slow.json); \
	  $(PYTHON) scripts/timing_groups.py $${name%%_*} $$paths --tsv $(PROFILE)/$$name.tsv \
	    --endpoints $(PROFILE)/$$name.endpoints > $(PROFILE)/$$name.groups || exit 1; done
	@$(PYTHON) scripts/repair_summary.py $(STRIPE)/flow/logs/asap7/interp_stripe/base $(STRIPE)/final.def > $(PROFILE)/stripe_repairs.txt
	@$(PYTHON) scripts/repair_summary.py $(TOP)/flow/logs/asap7/interp_top/base $(TOP)/final.def > $(PROFILE)/top_repairs.txt
	@cat $(PROFILE)/profile.txt

# PROTOCOL MODELS
# The Murphi models of the caches' protocols and of the return store, outside CI; they need Debian's rumur.
.PHONY: model
model:
	$(MAKE) --no-print-directory -C model

# The stripe's drop analysis is fed where the top's M7 straps cross the stripe's M6 straps.
.PHONY: stripe-ir-sources
stripe-ir-sources:
	$(PYTHON) scripts/stripe_ir_sources.py $(STRIPE)/final.def $(TOP)/place.def '$(STRIPE_INSTANCE)' signoff/interp_stripe.sources.toml

# The top's drop analysis is fed on its M9 straps under the chip's supply bumps, each rail's bumps 50 um apart
# with 16 um pads.
.PHONY: top-ir-sources
top-ir-sources:
	$(PYTHON) scripts/top_ir_sources.py $(TOP)/final.def 50 16 signoff/interp_top.sources.toml

# TOP DROP WITH THE STRIPES AT THEIR FEED POINTS
# The top's sign-off run draws each stripe's current at its own pins, so part of the stripe's M6 drop is counted at
# both levels. This run loads each stripe copy at the via stacks that feed its own drop run, with that run's cell and
# memory power, and adds both levels' drops. IR_STRIPE_LOAD = centre repeats the sign-off run's loading instead.
# It reads both levels' sign-off runs and fails on a stripe without load or a drop over its share.
IR_DROP        := $(BUILD)/ir_drop
IR_STRIPE_LOAD ?= feed
SUPPLY_TT_V    := 0.7
SIGNOFF_STRIPE := $(BUILD)/signoff/interp_stripe
SIGNOFF_TOP    := $(BUILD)/signoff/interp_top
# $(call top_ir_run,NET,DATABASE,REPORT)
define top_ir_run
IR_NET=$(1) IR_TOP_DB=$(abspath $(2)) IR_TOP_POWER=$(abspath $(SIGNOFF_TOP))/power/instances.tsv \
  IR_TOP_SOURCES=$(CURDIR)/signoff/interp_top.sources.toml IR_STRIPE_LOADS=$(abspath $(IR_DROP))/stripe_loads.tsv \
  IR_STRIPE_REPORT=$(abspath $(SIGNOFF_STRIPE))/report.json IR_SUPPLY_V=$(SUPPLY_TT_V) IR_STRIPE_LOAD=$(IR_STRIPE_LOAD) \
  IR_REPORT=$(abspath $(3)) $(PIN) openroad -no_splash -no_init -threads 1 -exit $(CURDIR)/scripts/top_ir_drop.tcl
endef

.PHONY: top-ir-drop
top-ir-drop:
	@rm -rf $(IR_DROP) && mkdir -p $(IR_DROP)
	$(PYTHON) scripts/stripe_ir_loads.py $(STRIPE)/final.def signoff/interp_stripe.sources.toml \
	  $(SIGNOFF_STRIPE)/power/instances.tsv signoff/interp_stripe.limits.toml $(SIGNOFF_STRIPE)/report.json \
	  $(dir $(MEMORY_LEF_fakeram_256x64)) $(IR_DROP)/stripe_loads.tsv
	@failed=0; for net in VDD VSS; do \
	  $(call top_ir_run,$$net,$(SIGNOFF_TOP)/layout/final.odb,$(IR_DROP)) > $(IR_DROP)/$${net}.log 2>&1 || failed=1; \
	  grep -h -E '^(FAIL|PASS|g_stripe|VDD:|VSS:|worst)' $(IR_DROP)/$${net}.log; \
	done; exit $$failed

# The drop run must fail on a stripe copy that no via stack reaches.
IR_CASES = $(CASES)/ir_drop
.PHONY: check-ir-cases
check-ir-cases: top-ir-drop
	@rm -rf $(IR_CASES) && mkdir -p $(IR_CASES)
	@IR_CASE_IN=$(SIGNOFF_TOP)/layout/final.odb IR_CASE_OUT=$(IR_CASES)/no_vias.odb IR_CASE_INSTANCE='g_stripe\[2\].u_stripe' \
	  openroad -no_splash -no_init -threads 1 -exit tests/cases/ir_drop/drop_vias.tcl > $(IR_CASES)/no_vias_case.log 2>&1 \
	  || { cat $(IR_CASES)/no_vias_case.log; exit 1; }
	@if $(call top_ir_run,VDD,$(IR_CASES)/no_vias.odb,$(IR_CASES)) > $(IR_CASES)/no_vias.log 2>&1; then \
	  echo "the drop run passed a stripe without via stacks"; exit 1; fi; \
	  grep -F 'g_stripe[2].u_stripe has no load on VDD' $(IR_CASES)/no_vias.log || { echo "the drop run failed for another reason"; exit 1; }
	@echo "the drop run failed on a stripe without load"

# CHECKS
check-withdrawn:
	$(PYTHON) scripts/withdrawn_macro_check.py $(wildcard $(STRIPE)/synth.v $(STRIPE)/place.def $(STRIPE)/*.gds \
	  $(TOP)/synth.v $(TOP)/place.def $(TOP)/*.gds)

check-floorplan: check-floorplan-stripe

.PHONY: check-floorplan-stripe check-floorplan-top
check-floorplan-stripe: base
	$(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_LEVEL=interp_stripe CHECK_DESIGN=$(abspath $(STRIPE)/place.def) CHECK_PENDING=$(CURDIR)/signoff/pending) \
	  | grep -E '^(PASS|FAIL|OPEN|floorplan check)'

check-floorplan-top: metal-top
	$(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_LEVEL=interp_top CHECK_DESIGN=$(abspath $(TOP)/place.def) CHECK_PENDING=$(CURDIR)/signoff/pending) \
	  | grep -E '^(PASS|FAIL|OPEN|floorplan check)'

# The chains of each final DEF, which the tree's reordering, routed hold repair and the top's change in metal
# touched after placement
# $(call chain_check,LEVEL,DEF)
chain_check = $(call ORFS,$(1),run RUN_SCRIPT=$(CURDIR)/scripts/scan_chain_check.tcl RUN_LOG_NAME_STEM=chain_check \
  CHECK_LEVEL=$(1) CHECK_DESIGN=$(2)) | grep -E '^(PASS|FAIL|chain check)'
.PHONY: check-chains check-chains-stripe check-chains-top
check-chains: check-chains-stripe check-chains-top
check-chains-stripe: base
	$(call chain_check,interp_stripe,$(abspath $(STRIPE)/final.def))

check-chains-top: metal-top
	$(call chain_check,interp_top,$(abspath $(TOP)/final.def))

# Cells of the whole block from both levels' sign-off reports and the synthesized netlists that those runs read:
# the stripe's figure once for each copy in the top's netlist, plus the top's.
.PHONY: block-cells check-block-cells-cases
block-cells:
	@$(PYTHON) scripts/block_cells.py $(SIGNOFF_STRIPE)/report.json $(STRIPE)/synth.v $(SIGNOFF_TOP)/report.json $(METAL)/synth.v

# The count must fail on the report of a stripe run that stopped before placement.
check-block-cells-cases:
	@if output=$$($(PYTHON) scripts/block_cells.py tests/cases/block_cells/no_placement.json $(STRIPE)/synth.v \
	  $(SIGNOFF_TOP)/report.json $(METAL)/synth.v); then echo "the cell count passed a report without placed_cells"; exit 1; fi; \
	  echo "$$output"; echo "$$output" | grep -q -F 'no figure placed_cells' || { echo "the cell count failed for another reason"; exit 1; }
	@echo "the cell count failed on a report without placed_cells"

# Clock arrival at the top's port registers and at every sink through both levels, at the slow and fast corners and
# without derates: the layout side of the model check, on the hand-off files of BUILD, as a table for the
# integration notes. ARRIVAL_RUN names the run in the table's line.
PORT_ARRIVAL ?= $(BUILD)/port_arrival
ARRIVAL_RUN  ?= $(abspath $(BUILD))
.PHONY: port-arrival
port-arrival:
	@rm -rf $(PORT_ARRIVAL) && mkdir -p $(PORT_ARRIVAL)
	@for corner in slow fast; do \
	  cells="$(call corner_cells,slow)"; [ $${corner} = fast ] && cells="$(call corner_cells,fast)"; \
	  LIBERTY_SIDE=layout LIBERTY_DESIGN=interp_top LIBERTY_NETLIST=$(HANDOFF)/interp_top.v LIBERTY_PORTS="$(TOP_PORTS)" \
	    LIBERTY_LIBS="$$cells $(call memory_lib,fakeram7_2048x39) $(HANDOFF)/interp_stripe_$${corner}.lib" \
	    LIBERTY_SPEF=$(HANDOFF)/interp_top_$${corner}.spef LIBERTY_SDC=$(TOP_RESULTS)/views.sdc \
	    LIBERTY_REPORT=$(PORT_ARRIVAL)/interp_top_$${corner}.tsv $(call pnr_script,scripts/liberty_timing.tcl) \
	    > $(PORT_ARRIVAL)/interp_top_$${corner}.log 2>&1 || { tail -3 $(PORT_ARRIVAL)/interp_top_$${corner}.log; exit 1; }; \
	done
	@$(PYTHON) scripts/port_arrival.py $(PORT_ARRIVAL)/interp_top_slow.tsv $(PORT_ARRIVAL)/interp_top_fast.tsv \
	  "$(ARRIVAL_RUN)" > $(PORT_ARRIVAL)/port_arrival.rst || { cat $(PORT_ARRIVAL)/port_arrival.rst; exit 1; }
	@cat $(PORT_ARRIVAL)/port_arrival.rst

# EARLY SIGN-OFF
# Each level's constraints and taps before routing: the placed stripe and the top's synthesized netlist.
early: early-stripe early-top

.PHONY: early-stripe early-top
early-stripe: place-stripe
	$(PIN) signoff run signoff/interp_stripe.toml --early $(STRIPE)/place.def > $(STRIPE)/early.log 2>&1 || { tail -30 $(STRIPE)/early.log; exit 1; }
	@tail -3 $(STRIPE)/early.log

early-top: synth-top
	$(PIN) signoff run signoff/interp_top.toml --early $(TOP)/synth.v > $(TOP)/early.log 2>&1 || { tail -30 $(TOP)/early.log; exit 1; }
	@tail -3 $(TOP)/early.log

# CONTINUOUS INTEGRATION
# The stripe through placement with its checks, then equivalence, both early sign-off runs, the withdrawn macro
# check and the floorplan check side by side; make -j 4 keeps this to four concurrent jobs of four threads.
ci-layout: place-stripe
	$(MAKE) --no-print-directory equivalence early-stripe early-top check-floorplan-stripe
	$(MAKE) --no-print-directory check-withdrawn

# Each check must fail on its bad input: a netlist, DEF, LEF and GDS with the withdrawn macro, the placed stripe
# with one cache column turned round, its constraints without the pixel port delays and with a name that matches
# nothing, and a small block's timing model written with an ideal clock.
CASES := $(BUILD)/flow/cases
check-cases: place-stripe
	@mkdir -p $(CASES)
	@$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('bank'); \
	  macro = layout.create_cell('fakeram_256x128'); macro.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	  top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); layout.write('$(CASES)/bank.gds')"
	@for case in tests/cases/withdrawn_macro/bank.v tests/cases/withdrawn_macro/bank.def tests/cases/withdrawn_macro/bank.lef $(CASES)/bank.gds; do \
	  if $(PYTHON) scripts/withdrawn_macro_check.py $$case; then echo "withdrawn macro check passed $$case"; exit 1; fi; done
	@sed -E '/u_cache_prev[.]u_bank_l0_w0_(lo|hi)[.]u_macro fakeram_256x64/s/ FN ;$$/ N ;/' $(STRIPE)/place.def > $(CASES)/turned_column.def
	@if $(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_case \
	  CHECK_LEVEL=interp_stripe CHECK_DESIGN=$(abspath $(CASES)/turned_column.def) CHECK_PENDING=$(CURDIR)/signoff/pending) \
	  | grep -E '^(FAIL|floorplan check)'; \
	  then :; fi; ! grep -q "all passed" $(STRIPE)/flow/logs/asap7/interp_stripe/base/floorplan_case.log
	@sed -E '0,/\( [^ ]+ SI \)/s/\( [^ ]+ SI \)//' $(STRIPE)/place.def > $(CASES)/open_scan_input.def
	@if $(call chain_check,interp_stripe,$(abspath $(CASES)/open_scan_input.def)); then \
	  echo "chain check passed a flop with an open scan input"; exit 1; fi
	@{ grep -v pix_ constraints/interp_stripe/func.sdc; echo 'set_false_path -to [get_pins no_such_register/D]'; } \
	  > $(STRIPE_RESULTS)/case.sdc
	@if $(call place_checks,interp_stripe,$(STRIPE),case.sdc,3_checks_case); then echo "placement checks passed"; exit 1; fi
	@$(MAKE) --no-print-directory check-liberty-cases check-gds-digest-cases
	@echo "every check failed on its bad input"

# The GDS comparison must pass a layout written again at another date, and fail one with a corner moved by one unit
# or a stream cut short.
GDS_CASE_OUT := $(CASES)/gds_digest
.PHONY: check-gds-digest-cases
check-gds-digest-cases:
	@rm -rf $(GDS_CASE_OUT) && mkdir -p $(GDS_CASE_OUT)
	@$(PYTHON) tests/cases/gds_digest/make_cases.py $(GDS_CASE_OUT)
	@cd $(GDS_CASE_OUT) && for case in redated moved truncated; do \
	  $(PYTHON) $(CURDIR)/scripts/gds_digest.py base.gds | sed "s/base.gds/$$case.gds/" > $$case.list || exit 1; done
	@cd $(GDS_CASE_OUT) && $(PYTHON) $(CURDIR)/scripts/gds_digest.py --check redated.list
	@cd $(GDS_CASE_OUT) && for case in moved truncated; do \
	  if $(PYTHON) $(CURDIR)/scripts/gds_digest.py --check $$case.list; then echo "GDS comparison passed $$case.gds"; exit 1; fi; done
	@echo "GDS comparison failed on the moved corner and the cut stream"

# The model check must pass on a small block's own model and fail on one written with an ideal clock, as a block's
# model would be if written before its clock tree stood.
LIBERTY_CASE := tests/cases/liberty_model
LIBERTY_CASE_OUT := $(CASES)/liberty_model
.PHONY: check-liberty-cases
check-liberty-cases:
	@rm -rf $(LIBERTY_CASE_OUT) && mkdir -p $(LIBERTY_CASE_OUT)
	@echo 'unset_propagated_clock [get_clocks clk]' > $(LIBERTY_CASE_OUT)/ideal.sdc
	@for variant in good ideal; do \
	  extra=$$([ $$variant = ideal ] && echo $(LIBERTY_CASE_OUT)/ideal.sdc); \
	  CASE_LIBS="$(call corner_cells,slow)" CASE_MODEL=$(LIBERTY_CASE_OUT)/$$variant.lib CASE_EXTRA_SDC=$$extra \
	    $(call pnr_script,$(LIBERTY_CASE)/write_model.tcl) > $(LIBERTY_CASE_OUT)/$$variant.log 2>&1 || \
	    { tail -3 $(LIBERTY_CASE_OUT)/$$variant.log; exit 1; }; \
	done
	@( $(call liberty_check,liberty_case,slow,$(LIBERTY_CASE)/liberty_case.v,$(LIBERTY_CASE)/liberty_case.spef,\
	  $(LIBERTY_CASE)/liberty_case.sdc,$(call corner_cells,slow),$(LIBERTY_CASE_OUT)/good.lib,clk:data_*,$(LIBERTY_CASE_OUT)/good) )
	@if ( $(call liberty_check,liberty_case,slow,$(LIBERTY_CASE)/liberty_case.v,$(LIBERTY_CASE)/liberty_case.spef,\
	  $(LIBERTY_CASE)/liberty_case.sdc,$(call corner_cells,slow),$(LIBERTY_CASE_OUT)/ideal.lib,clk:data_*,$(LIBERTY_CASE_OUT)/ideal) ); \
	  then echo "liberty check passed a model written with an ideal clock"; exit 1; fi
	@echo "liberty check failed on the model written with an ideal clock"
