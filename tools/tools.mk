# TOOLS
SYNTHESIS     := gatesyn
PNR_EXE       := /usr/local/bin/laypnr
EQUIVALENCE   := eqcheck
TOOL_THREADS  ?= 4

# A core list such as 8-11 pins each tool run; empty runs it anywhere.
CPU_SET ?=
PIN     := $(if $(CPU_SET),taskset -c $(CPU_SET),)

# PLACE AND ROUTE SCRIPTS
# $(call pnr_script,SCRIPT): a Tcl script in laypnr outside the flow, which ends with the script's exit status
pnr_script = $(PIN) $(PNR_EXE) -no_splash -threads $(TOOL_THREADS) -exit $(1)

# SYNTHESIS
ASAP7_LIB_DIR   := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SYNTH_VTS       := RVT LVT SLVT
SYNTH_CELL_LIBS := $(foreach vt,$(SYNTH_VTS),$(foreach group,INVBUF SIMPLE AO OA SEQ,\
                     $(wildcard $(ASAP7_LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
SYNTH_DONT_USE  := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* DFFLQx4_* DFFLQN*

# $(call synthesize,TOP,FILE_LIST,SDC,OUTPUT_DIR,MACRO_LIBS,BLACK_BOXES,KEPT_CELLS)
synthesize = mkdir -p $(4) && \
  SYNTH_THREADS=$(TOOL_THREADS) SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(5)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
  SYNTH_BLACKBOXES="$(6)" SYNTH_KEEP_CELLS="$(7)" SYNTH_SOURCE_ROOT=$(RTL_ROOT) $(PIN) $(SYNTHESIS) tools/synth.tcl $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1 || \
  { tail -30 $(4)/synth.log; exit 1; }

# EQUIVALENCE
# $(call prove,TOP,FILE_LIST,NETLIST,STAGES,OUTPUT_DIR,CLOCKS,MACRO_LIBS)
prove = SYNTH_LIBS="$(SYNTH_CELL_LIBS) $(7)" SYNTH_SOURCE_ROOT=$(RTL_ROOT) EQUIVALENCE_THREADS=$(TOOL_THREADS) \
  $(PIN) tools/equivalence.sh $(1) $(2) $(3) $(4) $(5) $(6)
