# ----------------------------------------------------------------
# Makefile
# Implementation flow of the credit-flow monitor
# ----------------------------------------------------------------

include tools/tools.mk

.DELETE_ON_ERROR:
.PHONY: all synth-port place-port views-port synth-top place-top model \
        equiv-port check-port check-top images ci-flow clean FORCE

all: place-top

# ----------------------------------------------------------------
# Kit
# ----------------------------------------------------------------

PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
KIT_LIB        := $(PLATFORM_DIR)/lib/NLDM
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS      := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SRAM_LEF       := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SRAM_LIB       := $(KIT_LIB)/fakeram_256x64.lib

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

COMMON_FLOW    := $(filter-out flow/common/picture.tcl,$(wildcard flow/common/*.tcl))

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

# Environment of the layout scripts.
layout_env      = PLATFORM_DIR='$(PLATFORM_DIR)' TECH_LEF='$(TECH_LEF)' \
                  CELL_LEFS='$(CELL_LEFS)' LIB_FILES='$(LIBS_SS)' DONT_USE='$(DONT_USE)'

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

$(PORT)/floorplan.sha: $(PORT)/synth.v $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/floorplan.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(PORT)/power.sha: $(PORT)/floorplan.odb flow/cfm_port/setup.tcl flow/cfm_port/power.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(PORT)/place.sha: $(PORT)/power.odb $(PORT_SDC_ALL) flow/cfm_port/setup.tcl flow/cfm_port/place.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))

$(PORT)/%.odb $(PORT)/%.def: $(PORT)/%.sha
	@echo "layout cfm_port $*: $(PORT)/logs/$*.log"
	@$(PORT_ENV) $(pnr_run) flow/cfm_port/$*.tcl > $(PORT)/logs/$*.log 2>&1 \
	  || { tail -20 $(PORT)/logs/$*.log; rm -f $(PORT)/$*.odb $(PORT)/$*.def; exit 1; }
	@$(pnr_check_log) $(PORT)/logs/$*.log || { rm -f $(PORT)/$*.odb $(PORT)/$*.def; exit 1; }

$(PORT)/place.v: $(PORT)/place.odb

# ----------------------------------------------------------------
# Partition views for the top
# ----------------------------------------------------------------

# One corner a session: with several corners loaded, every timing
# view would take the slow corner's clock-to-output.
PORT_VIEWS     := $(PORT)/views/cfm_port.lef $(foreach corner,SS TT FF,$(PORT)/views/cfm_port_$(corner).lib)

views-port: $(PORT_VIEWS)

$(PORT)/views.sha: $(PORT)/place.odb $(PORT_SDC_ALL) $(PORT_VIEWS_SDC) flow/cfm_port/setup.tcl flow/cfm_port/views.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))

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
TOP_ENV         = $(layout_env) BUILD_DIR=$(TOP) NETLIST=$(TOP)/synth.v SDC_FILE=$(TOP_SDC) \
                  MACRO_LEFS='$(TOP_MACRO_LEFS)' MACRO_LIBS='$(TOP_MACRO_LIBS)'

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

$(TOP)/floorplan.sha: $(TOP)/synth.v $(PORT_VIEWS) $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/floorplan.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS) $(SRAM_LEF) $(SRAM_LIB))
$(TOP)/power.sha: $(TOP)/floorplan.odb flow/cfm_top/setup.tcl flow/cfm_top/power.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))
$(TOP)/place.sha: $(TOP)/power.odb $(TOP_SDC_ALL) flow/cfm_top/setup.tcl flow/cfm_top/place.tcl $(COMMON_FLOW) FORCE
	$(call stamp,$(PNR_VERSION) $(KIT_SETTINGS))

$(TOP)/%.odb $(TOP)/%.def: $(TOP)/%.sha
	@echo "layout cfm_top $*: $(TOP)/logs/$*.log"
	@$(TOP_ENV) $(pnr_run) flow/cfm_top/$*.tcl > $(TOP)/logs/$*.log 2>&1 \
	  || { tail -20 $(TOP)/logs/$*.log; rm -f $(TOP)/$*.odb $(TOP)/$*.def; exit 1; }
	@$(pnr_check_log) $(TOP)/logs/$*.log || { rm -f $(TOP)/$*.odb $(TOP)/$*.def; exit 1; }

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
IMAGES         := doc/images/cfm_port_place.png doc/images/cfm_top_place.png

images: $(IMAGES)

doc/images/%_place.png: $(BUILD)/%/place.def flow/common/picture.tcl
	@mkdir -p $(@D)
	@echo "picture $*: $@"
	@QT_QPA_PLATFORM=offscreen TECH_LEF='$(TECH_LEF)' CELL_LEFS='$(CELL_LEFS)' \
	MACRO_LEFS='$(if $(filter cfm_top,$*),$(TOP_MACRO_LEFS))' DEF_FILE=$(abspath $<) IMAGE=$(abspath $@) \
	  $(VIEWER) -no_splash -exit flow/common/picture.tcl > $(BUILD)/$*/logs/picture.log 2>&1 \
	  || { tail -20 $(BUILD)/$*/logs/picture.log; exit 1; }

# ----------------------------------------------------------------
# Protocol models
# ----------------------------------------------------------------

model:
	scripts/run_models.sh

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
	rm -rf $(PORT) $(TOP)
