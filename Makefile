# ----------------------------------------------------------------
# Makefile
# Implementation flow of the credit-flow monitor
# ----------------------------------------------------------------

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth-port place-port cts-port route-port final-port views-port \
        synth-top place-top cts-top route-top final-top handoff layout model \
        equiv-port check-port check-top images ci-flow clean FORCE

all: layout

# ----------------------------------------------------------------
# Kit
# ----------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB        := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF       := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB       := $(KIT_LIB)/fakeram_256x64.lib
CELL_GDS       := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
LAYER_MAP      := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Liberty of one corner (SS, TT, FF) for all three thresholds. Synthesis
# and repair mix them freely; each stage reports the SLVT share, which
# the specification limits, in reports/*.cells.rpt.
corner_libs     = $(foreach vt,RVT LVT SLVT, \
                    $(KIT_LIB)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
                    $(KIT_LIB)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LIBS_SS        := $(strip $(call corner_libs,SS))
LIBS_FF        := $(strip $(call corner_libs,FF))

# Plain flops must map to DFFHQN/DFFLQN, whose scan twins are SDFH/SDFL.
# The scan flops themselves come in only by the scan swap.
DONT_USE       := DFFHQx4_* DFFLQx4_* *x1p*_ASAP7* *xp*_ASAP7* SDF*

# ----------------------------------------------------------------
# Sources
# ----------------------------------------------------------------

BUILD          := build
PORT           := $(BUILD)/cfm_port
TOP            := $(BUILD)/cfm_top

json_files      = $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
PORT_RTL       := $(call json_files,designs/cfm_port.json)
TOP_RTL        := $(call json_files,design.json)
RTL_INCLUDE    := rtl
RTL_HEADERS    := $(wildcard rtl/*.vh)

PORT_SDC       ?= constraints/cfm_port.func.sdc
PORT_VIEWS_SDC ?= constraints/cfm_port.views.sdc
TOP_SDC        ?= constraints/cfm_top.func.sdc

# Files that the constraints source, and the sign-off's SDC helpers.
PORT_SDC_ALL   := $(PORT_SDC) $(wildcard constraints/cfm_common.sdc constraints/cfm_port.*.sdc)
TOP_SDC_ALL    := $(TOP_SDC) $(wildcard constraints/cfm_common.sdc constraints/cfm_top.*.sdc)
SDC_HELPERS    := /opt/signoff

STAGE_COMMON   := flow/common/route_stage.tcl flow/common/eco_stage.tcl flow/common/finish_stage.tcl
LATE_COMMON    := flow/common/corners.tcl flow/common/eco_round.tcl $(STAGE_COMMON)
COMMON_FLOW    := $(filter-out flow/common/picture.tcl flow/common/metal_eco_stage.tcl $(LATE_COMMON),$(wildcard flow/common/*.tcl))
LATE_FLOW      := $(COMMON_FLOW) flow/common/corners.tcl
ROUTE_FLOW     := $(LATE_FLOW) flow/common/route_stage.tcl
ECO_FLOW       := $(LATE_FLOW) flow/common/eco_round.tcl flow/common/eco_stage.tcl
FINISH_FLOW    := $(LATE_FLOW) flow/common/finish_stage.tcl

# The GDS is merged from the final DEF and the cells' layouts by
# KLayout's Python module.
LAYOUT_PYTHON  ?= $(or $(PYTHON_EXE),python3)
GDS_MERGE      := flow/common/merge_gds.py
gds_merge       = $(LAYOUT_PYTHON) $(GDS_MERGE)

space          := $(subst ,, )
comma          := ,

# ----------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------

# A stage reruns when the content of its inputs changes, not their
# dates: each stamp holds a hash of its inputs and settings, and is
# rewritten only when that hash differs.
define stamp
	@mkdir -p $(@D)/logs $(@D)/reports
	@sum=$$( { cat $(filter-out FORCE,$^); echo '$(1)'; } | sha256sum | cut -c1-64 ); \
	 if [ ! -f $@ ] || [ "$$(cat $@)" != "$$sum" ]; then echo "$$sum" > $@; fi
endef

KIT_SETTINGS    = $(PLATFORM_DIR) $(LIBS_SS) $(DONT_USE) $(THREADS)
LATE_SETTINGS   = $(KIT_SETTINGS) $(LIBS_FF) $(CTS_ARGS)

# Environment of the layout scripts. The stages from the clock tree on
# also load the fast corner.
layout_env      = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
                  CELL_LEFS='$(CELL_LEFS)' LIB_FILES='$(LIBS_SS)' DONT_USE='$(DONT_USE)' \
                  LIB_FILES_FF='$(LIBS_FF)' CTS_ARGS='$(CTS_ARGS)' ABSTRACT_ARGS='$(ABSTRACT_ARGS)'

# ----------------------------------------------------------------
# Port partition
# ----------------------------------------------------------------

PORT_ENV        = $(layout_env) BUILD_DIR=$(PORT) NETLIST=$(PORT)/synth.v SDC_FILE=$(PORT_SDC)

synth-port: $(PORT)/synth.v

$(PORT)/synth.sha: $(PORT_RTL) $(RTL_HEADERS) $(PORT_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(KIT_SETTINGS) $(PORT_SDC))

$(PORT)/synth.v: $(PORT)/synth.sha
	@echo "synthesis cfm_port: $(PORT)/logs/synth.log"
	@rm -rf $(PORT)/stages
	@DESIGN=cfm_port RTL_FILES='$(PORT_RTL)' RTL_INCLUDE=$(RTL_INCLUDE) BLACKBOXES='' \
	 SDC_FILE=$(PORT_SDC) SDC_HELPERS=$(SDC_HELPERS) LIB_FILES='$(LIBS_SS)' DONT_USE='$(DONT_USE)' \
	 OUT_DIR=$(PORT) THREADS=$(THREADS) $(synth_run) > $(PORT)/logs/synth.log 2>&1 \
	  || { tail -20 $(PORT)/logs/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(PORT)/logs/synth.log

place-port: $(PORT)/place.odb

$(PORT)/floorplan.sha: $(PORT)/synth.v $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/floorplan.tcl flow/cfm_port/pin_plan.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(PORT)/power.sha: $(PORT)/floorplan.odb flow/cfm_port/setup.tcl flow/cfm_port/power.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(PORT)/place.sha: $(PORT)/power.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/place.tcl flow/cfm_port/spares.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))

$(PORT)/%.odb $(PORT)/%.def: $(PORT)/%.sha
	@echo "layout cfm_port $*: $(PORT)/logs/$*.log"
	@$(PORT_ENV) $(pnr_run) flow/cfm_port/$*.tcl > $(PORT)/logs/$*.log 2>&1 \
	  || { tail -20 $(PORT)/logs/$*.log; rm -f $(PORT)/$*.odb $(PORT)/$*.def; exit 1; }
	@$(pnr_check_log) $(PORT)/logs/$*.log || { rm -f $(PORT)/$*.odb $(PORT)/$*.def; exit 1; }

$(PORT)/place.v: $(PORT)/place.odb

# ----------------------------------------------------------------
# Port partition, clock tree to GDS
# ----------------------------------------------------------------

# The router's own check must find no marker in the final layout.
check_markers   = @n=$$(grep -c 'violation type' $(1)/reports/final.drc.rpt) || true; \
                  if [ "$$n" != 0 ]; then echo "router check: $$n markers in $(1)/reports/final.drc.rpt"; exit 1; fi

cts-port: $(PORT)/cts.odb
route-port: $(PORT)/route.odb
final-port: $(PORT)/final.gds
	$(call check_markers,$(PORT))

$(PORT)/cts.sha: $(PORT)/place.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/cts.tcl $(LATE_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(PORT)/route.sha: $(PORT)/cts.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/route.tcl $(ROUTE_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(PORT)/eco.sha: $(PORT)/route.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/eco.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(PORT)/final.sha: $(PORT)/eco.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/finish.tcl $(FINISH_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))

# The finishing script is named for its step, not for its outputs.
$(PORT)/final.odb $(PORT)/final.def $(PORT)/final.v $(PORT)/final.spef: $(PORT)/final.sha
	@echo "layout cfm_port finish: $(PORT)/logs/final.log"
	@$(PORT_ENV) $(pnr_run) flow/cfm_port/finish.tcl > $(PORT)/logs/final.log 2>&1 \
	  || { tail -20 $(PORT)/logs/final.log; rm -f $(PORT)/final.odb $(PORT)/final.def; exit 1; }
	@$(pnr_check_log) $(PORT)/logs/final.log || { rm -f $(PORT)/final.odb $(PORT)/final.def; exit 1; }

$(PORT)/final.gds: $(PORT)/final.def $(GDS_MERGE) $(CELL_GDS) $(LAYER_MAP)
	@echo "stream cfm_port: $(PORT)/logs/stream.log"
	@$(gds_merge) --def $< --top cfm_port --out $@ --tech $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --gds $(CELL_GDS) --pin-metal > $(PORT)/logs/stream.log 2>&1 \
	  || { tail -20 $(PORT)/logs/stream.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------

# One corner a session: with several corners loaded, every timing
# view would take the slow corner's clock-to-output.
PORT_VIEWS     := $(PORT)/views/cfm_port.lef $(foreach corner,SS TT FF,$(PORT)/views/cfm_port_$(corner).lib)

views-port: $(PORT_VIEWS)

$(PORT)/views.sha: $(PORT)/final.odb $(PORT_SDC_ALL) $(PORT_VIEWS_SDC) flow/cfm_port/setup.tcl flow/cfm_port/views.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(ABSTRACT_ARGS))

# The views' constraints leave the clock ports without a driver.
VIEWS_ENV       = $(PORT_ENV) SDC_FILE=$(PORT_VIEWS_SDC)

$(PORT)/views/cfm_port.lef: $(PORT)/views.sha
	@mkdir -p $(@D)
	@echo "views cfm_port abstract: $(PORT)/logs/views_lef.log"
	@$(VIEWS_ENV) VIEW=lef $(pnr_run) flow/cfm_port/views.tcl > $(PORT)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(PORT)/logs/views_lef.log; exit 1; }

$(PORT)/views/cfm_port_%.lib: $(PORT)/views.sha
	@mkdir -p $(@D)
	@echo "views cfm_port $*: $(PORT)/logs/views_$*.log"
	@$(VIEWS_ENV) VIEW=$* LIB_FILES='$(strip $(call corner_libs,$*))' \
	  $(pnr_run) flow/cfm_port/views.tcl > $(PORT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(PORT)/logs/views_$*.log; exit 1; }

# ----------------------------------------------------------------
# Top
# ----------------------------------------------------------------

TOP_MACRO_LEFS  = $(SRAM_LEF) $(PORT)/views/cfm_port.lef
TOP_MACRO_LIBS  = $(SRAM_LIB) $(PORT)/views/cfm_port_SS.lib
TOP_MACRO_FF    = $(SRAM_LIB) $(PORT)/views/cfm_port_FF.lib
TOP_ENV         = $(layout_env) BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC_FILE=$(TOP_SDC) \
                  MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)' \
                  MACRO_LIBS_FF='$(TOP_MACRO_FF)'

synth-top: $(TOP)/synth.v

$(TOP)/synth.sha: $(TOP_RTL) $(RTL_HEADERS) $(TOP_SDC_ALL) $(SYNTH_SCRIPT) tools/tools.mk FORCE
	$(call stamp,$(SYNTH_VERSION) $(KIT_SETTINGS) $(SRAM_LIB) $(TOP_SDC))

# The partition is a black box here; its placed views stand for it
# from the floorplan on.
$(TOP)/synth.v: $(TOP)/synth.sha
	@echo "synthesis cfm_top: $(TOP)/logs/synth.log"
	@rm -rf $(TOP)/stages
	@DESIGN=cfm_top RTL_FILES='$(TOP_RTL)' RTL_INCLUDE=$(RTL_INCLUDE) BLACKBOXES='cfm_port' \
	 SDC_FILE=$(TOP_SDC) SDC_HELPERS=$(SDC_HELPERS) LIB_FILES='$(LIBS_SS) $(SRAM_LIB)' DONT_USE='$(DONT_USE)' \
	 OUT_DIR=$(TOP) THREADS=$(THREADS) $(synth_run) > $(TOP)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP)/logs/synth.log; rm -f $@; exit 1; }
	@grep -h "FLOW-040" $(TOP)/logs/synth.log

place-top: $(TOP)/place.odb

$(TOP)/floorplan.sha: $(TOP)/synth.v $(PORT_VIEWS) $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/floorplan.tcl flow/cfm_top/pin_plan.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(SRAM_LEF) $(SRAM_LIB))
$(TOP)/power.sha: $(TOP)/floorplan.odb flow/cfm_top/setup.tcl flow/cfm_top/power.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(TOP)/place.sha: $(TOP)/power.odb $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/place.tcl flow/cfm_top/spares.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))

$(TOP)/%.odb $(TOP)/%.def: $(TOP)/%.sha
	@echo "layout cfm_top $*: $(TOP)/logs/$*.log"
	@$(TOP_ENV) $(pnr_run) flow/cfm_top/$*.tcl > $(TOP)/logs/$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/$*.log; rm -f $(TOP)/$*.odb $(TOP)/$*.def; exit 1; }
	@$(pnr_check_log) $(TOP)/logs/$*.log || { rm -f $(TOP)/$*.odb $(TOP)/$*.def; exit 1; }

# ----------------------------------------------------------------
# Top, clock tree to GDS
# ----------------------------------------------------------------

cts-top: $(TOP)/cts.odb
route-top: $(TOP)/route.odb
final-top: $(TOP)/final.gds
	$(call check_markers,$(TOP))

$(TOP)/cts.sha: $(TOP)/place.odb $(PORT_VIEWS) $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/cts.tcl $(LATE_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(TOP)/route.sha: $(TOP)/cts.odb $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/route.tcl $(ROUTE_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(TOP)/eco.sha: $(TOP)/route.odb $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/eco.tcl $(ECO_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(TOP)/final.sha: $(TOP)/eco.odb $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/finish.tcl $(FINISH_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))

$(TOP)/final.odb $(TOP)/final.def $(TOP)/final.v $(TOP)/final.spef $(TOP)/final.lef: $(TOP)/final.sha
	@echo "layout cfm_top finish: $(TOP)/logs/final.log"
	@$(TOP_ENV) $(pnr_run) flow/cfm_top/finish.tcl > $(TOP)/logs/final.log 2>&1 \
	  || { tail -20 $(TOP)/logs/final.log; rm -f $(TOP)/final.odb $(TOP)/final.def; exit 1; }
	@$(pnr_check_log) $(TOP)/logs/final.log || { rm -f $(TOP)/final.odb $(TOP)/final.def; exit 1; }

# The SRAMs have no layout and stay black boxes; the partition comes
# in whole from its own GDS.
$(TOP)/final.gds: $(TOP)/final.def $(PORT)/final.gds $(GDS_MERGE) $(CELL_GDS) $(LAYER_MAP)
	@echo "stream cfm_top: $(TOP)/logs/stream.log"
	@$(gds_merge) --def $< --top cfm_top --out $@ --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(CELL_GDS) $(PORT)/final.gds \
	  --empty fakeram_256x64 > $(TOP)/logs/stream.log 2>&1 \
	  || { tail -20 $(TOP)/logs/stream.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Top views for the chip
# ----------------------------------------------------------------

# One corner a session, like the partition's. Each corner's view times
# the partitions by their own view of that corner and the SRAMs by
# their typical view, so the top's views are estimates.
TOP_VIEWS_SDC  ?= constraints/cfm_top.views.sdc
TOP_VIEWS      := $(foreach corner,SS FF,$(TOP)/views/cfm_top_$(corner).lib)

.PHONY: views-top

views-top: $(TOP_VIEWS)

$(TOP)/views.sha: $(TOP)/final.odb $(PORT_VIEWS) $(TOP_SDC_ALL) $(TOP_VIEWS_SDC) flow/cfm_top/setup.tcl flow/cfm_top/views.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(SRAM_LIB))

$(TOP)/views/cfm_top_%.lib: $(TOP)/views.sha
	@mkdir -p $(@D)
	@echo "views cfm_top $*: $(TOP)/logs/views_$*.log"
	@$(TOP_ENV) SDC_FILE=$(TOP_VIEWS_SDC) VIEW=$* LIB_FILES='$(strip $(call corner_libs,$*))' \
	  MACRO_LIBS='$(SRAM_LIB) $(PORT)/views/cfm_port_$*.lib' \
	  $(pnr_run) flow/cfm_top/views.tcl > $(TOP)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/views_$*.log; rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Written constraints of each mode
# ----------------------------------------------------------------

# Each mode's constraints as the router reads them on the routed level,
# tree built and both corners loaded, so that the chip gets plain port
# budgets and needs neither the sign-off helpers nor the tree flag. The
# functional mode's file equals final.sdc.
# The 1.1 GHz grade's functional mode is written as func-g1100, from its
# own constraints.
MODES          := func shift func-g1100
MODE_SCRIPT    := scripts/routed_level.tcl
PORT_MODES     := $(foreach mode,$(MODES),$(PORT)/modes/cfm_port.$(mode).sdc)
TOP_MODES      := $(foreach mode,$(MODES),$(TOP)/modes/cfm_top.$(mode).sdc)
GRADE_SDC      := $(wildcard constraints/g1100/*.sdc)
mode_sdc        = $(if $(filter func-g1100,$(2)),constraints/g1100/$(1).func.sdc,constraints/$(1).$(2).sdc)

.PHONY: modes-port modes-top

modes-port: $(PORT_MODES)
modes-top: $(TOP_MODES)

$(PORT)/modes.sha: $(PORT)/final.odb $(PORT_SDC_ALL) $(GRADE_SDC) $(MODE_SCRIPT) FORCE
	$(call stamp,$(PNR_VERSION) $(LIBS_SS) $(LIBS_FF))
$(TOP)/modes.sha: $(TOP)/final.odb $(PORT_VIEWS) $(TOP_SDC_ALL) $(GRADE_SDC) $(MODE_SCRIPT) FORCE
	$(call stamp,$(PNR_VERSION) $(LIBS_SS) $(LIBS_FF) $(SRAM_LIB))

$(PORT)/modes/cfm_port.%.sdc: $(PORT)/modes.sha
	@mkdir -p $(@D)
	@echo "constraints cfm_port $*: $(PORT)/logs/modes_$*.log"
	@DATABASE=$(PORT)/final.odb SDC_FILE=$(call mode_sdc,cfm_port,$*) OUTPUT_SDC=$@ \
	  LIB_FILES='$(LIBS_SS)' LIB_FILES_FF='$(LIBS_FF)' \
	  $(pnr_run) $(MODE_SCRIPT) > $(PORT)/logs/modes_$*.log 2>&1 \
	  || { tail -20 $(PORT)/logs/modes_$*.log; rm -f $@; exit 1; }
	@$(pnr_check_log) $(PORT)/logs/modes_$*.log || { rm -f $@; exit 1; }

$(TOP)/modes/cfm_top.%.sdc: $(TOP)/modes.sha
	@mkdir -p $(@D)
	@echo "constraints cfm_top $*: $(TOP)/logs/modes_$*.log"
	@DATABASE=$(TOP)/final.odb SDC_FILE=$(call mode_sdc,cfm_top,$*) OUTPUT_SDC=$@ \
	  LIB_FILES='$(LIBS_SS) $(TOP_MACRO_LIBS)' LIB_FILES_FF='$(LIBS_FF) $(TOP_MACRO_FF)' \
	  $(pnr_run) $(MODE_SCRIPT) > $(TOP)/logs/modes_$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/modes_$*.log; rm -f $@; exit 1; }
	@$(pnr_check_log) $(TOP)/logs/modes_$*.log || { rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Hand-off
# ----------------------------------------------------------------

# Each level's GDS, abstract, Liberty views, netlist, parasitics and
# written constraints of each mode, with the constraint files they
# came from, and a manifest of them all. Parasitics come as one SPEF a
# level, because the kit's extraction rules hold a single RC set; the
# same file serves every corner.
HANDOFF        := $(BUILD)/handoff
MANIFEST       := scripts/write_manifest.py

# The hand-off is that of the release in the sources, 1.4, built from RTL.
RELEASE        := 1.4
HANDOFF_PORT   := $(PORT)
HANDOFF_TOP    := $(TOP)
HANDOFF_PORT_VIEWS := $(HANDOFF_PORT)/views/cfm_port.lef $(foreach corner,SS TT FF,$(HANDOFF_PORT)/views/cfm_port_$(corner).lib)
HANDOFF_TOP_VIEWS  := $(foreach corner,SS FF,$(HANDOFF_TOP)/views/cfm_top_$(corner).lib)
HANDOFF_MODES  := $(foreach mode,$(MODES),$(HANDOFF_PORT)/modes/cfm_port.$(mode).sdc $(HANDOFF_TOP)/modes/cfm_top.$(mode).sdc)

layout: final-port views-port final-top

handoff: layout
	$(MAKE) $(HANDOFF_TOP_VIEWS) $(HANDOFF_MODES)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF)/cfm_port/sdc/g1100 $(HANDOFF)/cfm_top/sdc/g1100
	cp $(HANDOFF_PORT)/final.gds $(HANDOFF_PORT)/final.v $(HANDOFF_PORT)/final.spef $(HANDOFF_PORT_VIEWS) $(HANDOFF_PORT)/modes/*.sdc $(HANDOFF)/cfm_port/
	cp $(sort $(PORT_SDC_ALL)) $(HANDOFF)/cfm_port/sdc/
	cp $(filter constraints/g1100/cfm_port.%,$(GRADE_SDC)) $(HANDOFF)/cfm_port/sdc/g1100/
	cp $(HANDOFF_TOP)/final.gds $(HANDOFF_TOP)/final.v $(HANDOFF_TOP)/final.spef $(HANDOFF_TOP_VIEWS) $(HANDOFF_TOP)/modes/*.sdc $(HANDOFF)/cfm_top/
	cp $(HANDOFF_TOP)/final.lef $(HANDOFF)/cfm_top/cfm_top.lef
	cp $(sort $(TOP_SDC_ALL)) $(HANDOFF)/cfm_top/sdc/
	cp $(filter constraints/g1100/cfm_top.%,$(GRADE_SDC)) $(HANDOFF)/cfm_top/sdc/g1100/
	@cd $(HANDOFF) && for level in cfm_port cfm_top; do \
	  for file in final.gds final.v final.spef; do mv $$level/$$file $$level/$$level.$${file#final.}; done; done
	python3 $(MANIFEST) --handoff $(HANDOFF) --build $(BUILD) --release $(RELEASE) --out $(HANDOFF)/MANIFEST.txt
	@find $(HANDOFF) -type f | sort

# ----------------------------------------------------------------
# Metal-only change on the spare cells
# ----------------------------------------------------------------

# A patch of connections on the spare cells is applied to a copy of a
# routed level in a folder of its own, so that the level itself stays
# as it is. No cell moves; only the nets whose pins change are routed
# again.
METAL_ECO      ?= $(BUILD)/metal_eco
PORT_PATCH     ?= eco/cfm_port.trial.eco
TOP_PATCH      ?= eco/cfm_top.trial.eco
ECO_PORT       := $(METAL_ECO)/cfm_port
ECO_TOP        := $(METAL_ECO)/cfm_top
ECO_PORT_VIEWS := $(ECO_PORT)/views/cfm_port.lef $(foreach corner,SS TT FF,$(ECO_PORT)/views/cfm_port_$(corner).lib)
METAL_FLOW     := $(LATE_FLOW) flow/common/eco_round.tcl flow/common/metal_eco_stage.tcl

.PHONY: metal-eco metal-eco-port metal-eco-top

metal-eco: metal-eco-port metal-eco-top

# The stage leaves every cell in place and the placement legal, or the
# result is refused.
check_unmoved   = @grep -Eq '^cells_differ +0$$' $(1)/reports/metal_eco.summary.rpt \
                    && grep -Eq '^legal +1$$' $(1)/reports/metal_eco.summary.rpt \
                    || { echo "metal eco: a cell moved or the placement is not legal, see $(1)/reports/metal_eco.summary.rpt"; exit 1; }

metal-eco-port: $(ECO_PORT)/final.gds $(ECO_PORT_VIEWS)
	$(call check_markers,$(ECO_PORT))
	$(call check_unmoved,$(ECO_PORT))

metal-eco-top: $(ECO_TOP)/final.gds
	$(call check_markers,$(ECO_TOP))
	$(call check_unmoved,$(ECO_TOP))

$(ECO_PORT)/final.sha: $(PORT)/final.odb $(PORT_PATCH) $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/metal_eco.tcl $(METAL_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))
$(ECO_TOP)/final.sha: $(TOP)/final.odb $(ECO_PORT_VIEWS) $(TOP_PATCH) $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/metal_eco.tcl $(METAL_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(LATE_SETTINGS))

$(ECO_PORT)/final.odb $(ECO_PORT)/final.def $(ECO_PORT)/final.v $(ECO_PORT)/final.spef: $(ECO_PORT)/final.sha
	@echo "metal eco cfm_port: $(ECO_PORT)/logs/final.log"
	@$(PORT_ENV) BUILD_DIR=$(ECO_PORT) START_DB=$(PORT)/final.odb PATCH=$(PORT_PATCH) \
	  $(pnr_run) flow/cfm_port/metal_eco.tcl > $(ECO_PORT)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/logs/final.log; rm -f $(ECO_PORT)/final.odb $(ECO_PORT)/final.def; exit 1; }
	@$(pnr_check_log) $(ECO_PORT)/logs/final.log || { rm -f $(ECO_PORT)/final.odb $(ECO_PORT)/final.def; exit 1; }

# The changed partition's own views, one corner a session as above,
# time it at the top.

$(ECO_PORT)/views.sha: $(ECO_PORT)/final.odb $(PORT_SDC_ALL) $(PORT_VIEWS_SDC) flow/cfm_port/setup.tcl flow/cfm_port/views.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(ABSTRACT_ARGS))

$(ECO_PORT)/views/cfm_port.lef: $(ECO_PORT)/views.sha
	@mkdir -p $(@D)
	@echo "views metal eco cfm_port abstract: $(ECO_PORT)/logs/views_lef.log"
	@$(VIEWS_ENV) BUILD_DIR=$(ECO_PORT) VIEW=lef $(pnr_run) flow/cfm_port/views.tcl > $(ECO_PORT)/logs/views_lef.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/logs/views_lef.log; exit 1; }

$(ECO_PORT)/views/cfm_port_%.lib: $(ECO_PORT)/views.sha
	@mkdir -p $(@D)
	@echo "views metal eco cfm_port $*: $(ECO_PORT)/logs/views_$*.log"
	@$(VIEWS_ENV) BUILD_DIR=$(ECO_PORT) VIEW=$* LIB_FILES='$(strip $(call corner_libs,$*))' \
	  $(pnr_run) flow/cfm_port/views.tcl > $(ECO_PORT)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/logs/views_$*.log; exit 1; }

# The top's change reads the changed partition's timing views. Its
# database keeps the released partition abstract, which a change in
# metal inside the outline leaves as it is.
ECO_TOP_ENV     = $(TOP_ENV) BUILD_DIR=$(ECO_TOP) START_DB=$(TOP)/final.odb PATCH=$(TOP_PATCH) \
                  MACRO_LIBS='$(SRAM_LIB) $(ECO_PORT)/views/cfm_port_SS.lib' \
                  MACRO_LIBS_FF='$(SRAM_LIB) $(ECO_PORT)/views/cfm_port_FF.lib'

$(ECO_TOP)/final.odb $(ECO_TOP)/final.def $(ECO_TOP)/final.v $(ECO_TOP)/final.spef $(ECO_TOP)/final.lef: $(ECO_TOP)/final.sha
	@echo "metal eco cfm_top: $(ECO_TOP)/logs/final.log"
	@$(ECO_TOP_ENV) $(pnr_run) flow/cfm_top/metal_eco.tcl > $(ECO_TOP)/logs/final.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/final.log; rm -f $(ECO_TOP)/final.odb $(ECO_TOP)/final.def; exit 1; }
	@$(pnr_check_log) $(ECO_TOP)/logs/final.log || { rm -f $(ECO_TOP)/final.odb $(ECO_TOP)/final.def; exit 1; }

$(ECO_PORT)/final.gds: $(ECO_PORT)/final.def $(GDS_MERGE) $(CELL_GDS) $(LAYER_MAP)
	@echo "stream metal eco cfm_port: $(ECO_PORT)/logs/stream.log"
	@$(gds_merge) --def $< --top cfm_port --out $@ --tech $(LAYER_MAP) --lef $(TECH_LEF) $(CELL_LEFS) \
	  --gds $(CELL_GDS) --pin-metal > $(ECO_PORT)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/logs/stream.log; rm -f $@; exit 1; }

# The changed partition comes in whole from its own GDS.
$(ECO_TOP)/final.gds: $(ECO_TOP)/final.def $(ECO_PORT)/final.gds $(GDS_MERGE) $(CELL_GDS) $(LAYER_MAP)
	@echo "stream metal eco cfm_top: $(ECO_TOP)/logs/stream.log"
	@$(gds_merge) --def $< --top cfm_top --out $@ --tech $(LAYER_MAP) \
	  --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_MACRO_LEFS) --gds $(CELL_GDS) $(ECO_PORT)/final.gds \
	  --empty fakeram_256x64 > $(ECO_TOP)/logs/stream.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/stream.log; rm -f $@; exit 1; }

# The changed top's views and each level's written constraints, as
# for the released levels above, for the hand-off.
$(ECO_TOP)/views.sha: $(ECO_TOP)/final.odb $(ECO_PORT_VIEWS) $(TOP_SDC_ALL) $(TOP_VIEWS_SDC) flow/cfm_top/setup.tcl flow/cfm_top/views.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(SRAM_LIB))

$(ECO_TOP)/views/cfm_top_%.lib: $(ECO_TOP)/views.sha
	@mkdir -p $(@D)
	@echo "views metal eco cfm_top $*: $(ECO_TOP)/logs/views_$*.log"
	@$(TOP_ENV) BUILD_DIR=$(ECO_TOP) SDC_FILE=$(TOP_VIEWS_SDC) VIEW=$* LIB_FILES='$(strip $(call corner_libs,$*))' \
	  MACRO_LIBS='$(SRAM_LIB) $(ECO_PORT)/views/cfm_port_$*.lib' \
	  $(pnr_run) flow/cfm_top/views.tcl > $(ECO_TOP)/logs/views_$*.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/views_$*.log; rm -f $@; exit 1; }

$(ECO_PORT)/modes.sha: $(ECO_PORT)/final.odb $(PORT_SDC_ALL) $(MODE_SCRIPT) FORCE
	$(call stamp,$(PNR_VERSION) $(LIBS_SS) $(LIBS_FF))
$(ECO_TOP)/modes.sha: $(ECO_TOP)/final.odb $(ECO_PORT_VIEWS) $(TOP_SDC_ALL) $(MODE_SCRIPT) FORCE
	$(call stamp,$(PNR_VERSION) $(LIBS_SS) $(LIBS_FF) $(SRAM_LIB))

$(ECO_PORT)/modes/cfm_port.%.sdc: $(ECO_PORT)/modes.sha
	@mkdir -p $(@D)
	@echo "constraints metal eco cfm_port $*: $(ECO_PORT)/logs/modes_$*.log"
	@DATABASE=$(ECO_PORT)/final.odb SDC_FILE=constraints/cfm_port.$*.sdc OUTPUT_SDC=$@ \
	  LIB_FILES='$(LIBS_SS)' LIB_FILES_FF='$(LIBS_FF)' \
	  $(pnr_run) $(MODE_SCRIPT) > $(ECO_PORT)/logs/modes_$*.log 2>&1 \
	  || { tail -20 $(ECO_PORT)/logs/modes_$*.log; rm -f $@; exit 1; }
	@$(pnr_check_log) $(ECO_PORT)/logs/modes_$*.log || { rm -f $@; exit 1; }

$(ECO_TOP)/modes/cfm_top.%.sdc: $(ECO_TOP)/modes.sha
	@mkdir -p $(@D)
	@echo "constraints metal eco cfm_top $*: $(ECO_TOP)/logs/modes_$*.log"
	@DATABASE=$(ECO_TOP)/final.odb SDC_FILE=constraints/cfm_top.$*.sdc OUTPUT_SDC=$@ \
	  LIB_FILES='$(LIBS_SS) $(SRAM_LIB) $(ECO_PORT)/views/cfm_port_SS.lib' \
	  LIB_FILES_FF='$(LIBS_FF) $(SRAM_LIB) $(ECO_PORT)/views/cfm_port_FF.lib' \
	  $(pnr_run) $(MODE_SCRIPT) > $(ECO_TOP)/logs/modes_$*.log 2>&1 \
	  || { tail -20 $(ECO_TOP)/logs/modes_$*.log; rm -f $@; exit 1; }
	@$(pnr_check_log) $(ECO_TOP)/logs/modes_$*.log || { rm -f $@; exit 1; }

# ----------------------------------------------------------------
# Equivalence of the placed partition
# ----------------------------------------------------------------

# The job runs in its own folder with its inputs one folder below,
# and only exit 0 passes.
EQUIV_DIR      := $(PORT)/equiv

equiv-port: $(EQUIV_DIR)/pass

$(PORT)/equiv.sha: $(PORT)/place_equiv.v $(PORT)/synth.v $(PORT_RTL) $(RTL_HEADERS) $(EQUIV_TEMPLATE) tools/tools.mk FORCE
	$(call stamp,$(EQUIV_VERSION) $(SYNTH_VERSION) $(LIBS_SS))

$(PORT)/place_equiv.v: $(PORT)/place.odb

$(EQUIV_DIR)/pass: $(PORT)/equiv.sha
	@echo "equivalence cfm_port: $(EQUIV_DIR)/equiv.log"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_REF) --top cfm_port -I $(RTL_INCLUDE) -D CFM_ASAP7_CELLS=1 $(addprefix --lib ,$(LIBS_SS)) \
	  --remove-port scan_out -o $(EQUIV_DIR)/in/ref.v $(PORT_RTL) > $(EQUIV_DIR)/ref.log 2>&1 \
	  || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	@cp $(PORT)/place_equiv.v $(EQUIV_DIR)/in/net.v
	@cp -r $(PORT)/stages $(EQUIV_DIR)/in/stages
	@sed -e 's|@TOP@|cfm_port|g' -e 's|@LIBS@|$(subst $(space),$(comma) ,$(strip $(LIBS_SS)))|' \
	     -e 's|@CLOCKS@|clk_core, rck_tx, rck_rx|' -e 's|@WALL@|$(EQUIV_WALL_S)|' \
	     -e 's|@THREADS@|$(THREADS)|' $(EQUIV_TEMPLATE) > $(EQUIV_DIR)/job.yaml
	@cd $(realpath $(BUILD))/cfm_port/equiv && $(equiv_run) job.yaml > equiv.log 2>&1 \
	  || { tail -20 equiv.log; exit 1; }
	@tail -1 $(EQUIV_DIR)/equiv.log | cut -c1-160
	@touch $@

# ----------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------

check-port: $(PORT)/place.def
	python3 scripts/check_floorplan.py --level cfm_port --build $(PORT) --lef $(CELL_LEFS)

check-top: $(TOP)/place.def
	python3 scripts/check_floorplan.py --level cfm_top --build $(TOP) \
	  --lef $(CELL_LEFS) $(TOP_MACRO_LEFS)

# ----------------------------------------------------------------
# Layout pictures
# ----------------------------------------------------------------

VIEWER         := openroad
IMAGES         := doc/images/cfm_port_place.png doc/images/cfm_top_place.png \
                  doc/images/cfm_port_route.png doc/images/cfm_top_route.png \
                  doc/images/cfm_port_spares.png doc/images/cfm_top_spares.png

images: $(IMAGES)

picture         = @mkdir -p $(@D); echo "picture $*: $@"; \
                  QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
                  MACRO_LEFS='$(if $(filter cfm_top,$*),$(TOP_MACRO_LEFS))' DEF_FILE=$(abspath $<) IMAGE=$(abspath $@) \
                  $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture_$(1).log 2>&1 \
                  || { tail -20 $(BUILD)/$*/logs/picture_$(1).log; exit 1; }

doc/images/%_place.png: $(BUILD)/%/place.def flow/common/picture.tcl
	$(call picture,place)

# The routed layout, as filled and written for sign-off.
doc/images/%_route.png: $(BUILD)/%/final.def flow/common/picture.tcl
	$(call picture,route)

# The spare cells (yellow) among the flops of the routed layout, drawn
# by KLayout's Python module.
doc/images/%_spares.png: $(BUILD)/%/final.def scripts/spare_picture.py
	@echo "picture $*: $@"
	@$(LAYOUT_PYTHON) scripts/spare_picture.py --def $< --out $@ \
	  --lef $(CELL_LEFS) $(if $(filter cfm_top,$*),$(TOP_MACRO_LEFS))

# ----------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------

model:
	scripts/run_models.sh

# ----------------------------------------------------------------
# Testbenches across the core periods of both grades
# ----------------------------------------------------------------

# Every run of both benches at 1.0, 0.952 and 0.909 ns, outside CI.
BENCH_PERIODS ?= 1.0 0.952 0.909

.PHONY: bench-periods bench-faults
bench-periods:
	python3 scripts/bench_periods.py --periods $(BENCH_PERIODS) --out $(BUILD)/bench_periods

# Each fault copy of tests/cases/bench_faults must fail its run.
bench-faults:
	python3 scripts/bench_faults.py --out $(BUILD)/bench_faults

# The top testbench's stimulus traces under two seeds of each simulator,
# and its skew run with +seed 1 to 10 in both.
.PHONY: bench-traces
bench-traces:
	@test -n '$(SIM_SEEDED_RUN)' || { echo "tools/tools.mk defines no SIM_SEEDED_RUN"; exit 1; }
	python3 scripts/bench_traces.py --four-state '$(SIM_SEEDED_RUN)' --out $(BUILD)/bench_traces

# ----------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------

ci-flow: place-port
	$(MAKE) equiv-port
	$(MAKE) check-port

# ----------------------------------------------------------------
# Clean
# ----------------------------------------------------------------

clean:
	rm -rf $(PORT) $(TOP) $(BUILD)/metal_eco $(BUILD)/metal_eco_move $(HANDOFF)

-include scripts/checks.mk
-include scripts/proofs.mk

# ----------------------------------------------------------------
# Continuous integration and sign-off
# ----------------------------------------------------------------

.PHONY: ci signoff

ci:
	scripts/ci.sh

# A clean rebuild of every level to GDS, a whole sign-off run of the
# partition and then of the top, and the project's own checks. Each
# sign-off run writes build/signoff/<config>/ and its verdict line, and
# renews that configuration's row of runs/signoff.csv. The top and the
# checks
# run even when the partition is open, so that every miss is seen; the
# target fails at the end if any step failed.
SIGNOFF_ARGS   ?= --record

signoff:
	$(MAKE) clean
	$(MAKE) layout views-top handoff
	@failed=""; \
	 for config in cfm_port cfm_top; do \
	   signoff run signoff/$$config.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed="$$failed $$config"; \
	 done; \
	 $(MAKE) checks || failed="$$failed checks"; \
	 if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	 echo "make signoff: every step passed"
