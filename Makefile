SHELL      := /bin/bash
.SHELLFLAGS := -o pipefail -c
FLOW_HOME  ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
PYTHON     ?= $(if $(PYTHON_EXE),$(PYTHON_EXE),python3)
BUILD      := build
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
# RTL_ROOT can point at another checkout of the RTL, such as an export of one commit.
RTL_ROOT ?= .
RTL_ID   ?= $(shell git rev-parse --short HEAD)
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
	    $(call memory_lib,fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe_slow.lib,interp_stripe)'
	@$(PYTHON) scripts/withdrawn_macro_check.py $(TOP)/synth.v

# Cells by unit from both levels' synthesis, as a table for runs/
cell-table: synth-stripe synth-top
	{ echo "Cells by unit"; echo "============="; echo; \
	  echo "Written by make cell-table from the synthesis reports of cells by module, RTL $(RTL_ID)."; \
	  echo "Registers count flops before the scan swap; area is cell area in um2, macros included."; \
	  echo; echo "Stripe"; echo "------"; echo; $(PYTHON) scripts/unit_cells.py $(STRIPE)/cells_by_module.txt interp_stripe; \
	  echo; echo "Top"; echo "---"; echo; echo "The four stripes are black boxes here and count as macros."; echo; \
	  $(PYTHON) scripts/unit_cells.py $(TOP)/cells_by_module.txt interp_top; } > runs/cells.rst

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

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
       DONT_USE_CELLS="$(SYNTH_DONT_USE)" $(2)
STRIPE_RESULTS = $(STRIPE)/flow/results/asap7/interp_stripe/base
STRIPE_FLOW    = flow/interp_stripe flow/common tools/tools.mk $(MEMORY_SET)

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
TOP_FLOW    = flow/interp_top flow/common tools/tools.mk $(MEMORY_SET)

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

# VIEWS
# The placed stripe's abstract and timing views, from its constraints without the port drivers, which the views
# would otherwise count into every arc.
STRIPE_VIEWS := $(STRIPE)/views
views: views-stripe

.PHONY: views-stripe
views-stripe: place-stripe
	@$(STAGE) $(STRIPE)/views.key $(STRIPE_RESULTS)/3_place.odb $(STRIPE_RESULTS)/3_place.sdc flow/common/views.tcl constraints/interp_stripe/func.sdc \
	  out:$(STRIPE_VIEWS)/interp_stripe.lef out:$(STRIPE_VIEWS)/interp_stripe_typ.lib -- \
	  bash -c 'mkdir -p $(STRIPE_VIEWS) && grep -v set_driving_cell constraints/interp_stripe/func.sdc > $(STRIPE_RESULTS)/views.sdc && \
	    for corner in slow fast typ; do $(PIN) $(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/flow/common/views.tcl \
	      RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEWS_DB=3_place.odb VIEWS_SDC=views.sdc \
	      VIEWS_DIR=$(CURDIR)/$(STRIPE_VIEWS)) > /dev/null || exit 1; done'

# EQUIVALENCE
# The placed stripe, with its scan chains and repairs, against the RTL.
equivalence: place-stripe
	@$(STAGE) $(STRIPE)/equivalence.key $(STRIPE)/place.v $(STRIPE)/stages $(STRIPE_SOURCES) tools/equivalence.sh \
	  out:$(STRIPE)/equivalence/report.json -- \
	  bash -c '$(call prove,interp_stripe,$(RTL_ROOT)/rtl/stripe.f,$(STRIPE)/place.v,$(STRIPE)/stages,\
	    $(STRIPE)/equivalence,clk,$(call memory_lib,fakeram_256x64))'

# PICTURES
ASAP7_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
picture = PICTURE_LEFS="$(ASAP7_LEFS) $(2)" PICTURE_DEF=$(1)/place.def PICTURE_PNG=$(1)/place.png PICTURE_RESOLUTION=$(3) \
  QT_QPA_PLATFORM=offscreen openroad -exit flow/common/picture.tcl > $(1)/picture.log 2>&1

pictures: place-stripe place-top
	$(call picture,$(STRIPE),$(MEMORY_LEF_fakeram_256x64),0.1)
	$(call picture,$(TOP),$(MEMORY_LEF_fakeram7_2048x39) $(STRIPE_VIEWS)/interp_stripe.lef,0.4)

# SIGN-OFF
# Every check of each level; these stand open until the levels are routed.
signoff: views-stripe place-top
	$(PIN) signoff run signoff/interp_stripe.toml
	$(PIN) signoff run signoff/interp_top.toml

# CHECKS
check-withdrawn:
	$(PYTHON) scripts/withdrawn_macro_check.py $(wildcard $(STRIPE)/synth.v $(STRIPE)/place.def $(STRIPE)/*.gds \
	  $(TOP)/synth.v $(TOP)/place.def $(TOP)/*.gds)

check-floorplan: check-floorplan-stripe

.PHONY: check-floorplan-stripe check-floorplan-top
check-floorplan-stripe: place-stripe
	$(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_LEVEL=interp_stripe CHECK_DESIGN=$(CURDIR)/$(STRIPE)/place.def) | grep -E '^(PASS|FAIL|floorplan check)'

check-floorplan-top: place-top
	$(call ORFS,interp_top,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_check \
	  CHECK_LEVEL=interp_top CHECK_DESIGN=$(CURDIR)/$(TOP)/place.def) | grep -E '^(PASS|FAIL|floorplan check)'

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

# Each check must fail on its bad input: a netlist, DEF and GDS with the withdrawn macro, and the placed stripe
# with one cache column turned round, and its constraints without the pixel port delays and with a name that
# matches nothing.
CASES := $(BUILD)/flow/cases
check-cases: place-stripe
	@mkdir -p $(CASES)
	@$(PYTHON) -c "import klayout.db as db; layout = db.Layout(); top = layout.create_cell('bank'); \
	  macro = layout.create_cell('fakeram_256x128'); macro.shapes(layout.layer(1, 0)).insert(db.Box(0, 0, 1000, 1000)); \
	  top.insert(db.CellInstArray(macro.cell_index(), db.Trans())); layout.write('$(CASES)/bank.gds')"
	@for case in tests/cases/withdrawn_macro/bank.v tests/cases/withdrawn_macro/bank.def $(CASES)/bank.gds; do \
	  if $(PYTHON) scripts/withdrawn_macro_check.py $$case; then echo "withdrawn macro check passed $$case"; exit 1; fi; done
	@sed -E '/u_cache_prev[.]u_bank_l0_w0_(lo|hi)[.]u_macro fakeram_256x64/s/ FN ;$$/ N ;/' $(STRIPE)/place.def > $(CASES)/turned_column.def
	@if $(call ORFS,interp_stripe,run RUN_SCRIPT=$(CURDIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=floorplan_case \
	  CHECK_LEVEL=interp_stripe CHECK_DESIGN=$(CURDIR)/$(CASES)/turned_column.def) | grep -E '^(FAIL|floorplan check)'; \
	  then :; fi; ! grep -q "all passed" $(STRIPE)/flow/logs/asap7/interp_stripe/base/floorplan_case.log
	@{ grep -v pix_ constraints/interp_stripe/func.sdc; echo 'set_false_path -to [get_pins no_such_register/D]'; } \
	  > $(STRIPE_RESULTS)/case.sdc
	@if $(call place_checks,interp_stripe,$(STRIPE),case.sdc,3_checks_case); then echo "placement checks passed"; exit 1; fi
	@echo "every check failed on its bad input"
