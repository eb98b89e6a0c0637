# ----------------------------------------------------------------
# checks.mk
# Design checks beyond sign-off, and their failure runs
# ----------------------------------------------------------------

.PHONY: checks checks-faults check-masks compare-abstracts changed-paths path-classes check-flat-timing check-clock-tree check-utilization \
        check-gray check-latency check-slvt check-xprop check-scan-shift check-models check-spares

# ----------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------

# CHECK_STAGE=final reads the routed databases and their extracted
# parasitics (SS with max RC, FF with min RC). CHECK_STAGE=early reads
# the stages named by CHECK_PORT_STAGE and CHECK_TOP_STAGE (place or
# cts), with netlists written from their databases and parasitics
# estimated from the placement, so that the checks can run before
# routing.
CHECK_STAGE        ?= final
CHECKS             := $(BUILD)/checks

ifeq ($(CHECK_STAGE),early)
CHECK_PORT_STAGE   ?= place
CHECK_TOP_STAGE    ?= place
CHECK_PORT_NETLIST ?= $(CHECKS)/stage/cfm_port.$(CHECK_PORT_STAGE).v
CHECK_TOP_NETLIST  ?= $(CHECKS)/stage/cfm_top.$(CHECK_TOP_STAGE).v
CHECK_PORT_DEF     ?= $(PORT)/$(CHECK_PORT_STAGE).def
CHECK_TOP_DEF      ?= $(TOP)/$(CHECK_TOP_STAGE).def
CHECK_PORT_SPEF    ?= $(CHECKS)/stage/cfm_port.$(CHECK_PORT_STAGE).spef $(CHECKS)/stage/cfm_port.$(CHECK_PORT_STAGE).spef
CHECK_TOP_SPEF     ?= $(CHECKS)/stage/cfm_top.$(CHECK_TOP_STAGE).spef $(CHECKS)/stage/cfm_top.$(CHECK_TOP_STAGE).spef
CHECK_TREE_BUILT   ?= $(if $(filter cts,$(CHECK_PORT_STAGE)),$(if $(filter cts,$(CHECK_TOP_STAGE)),1,0),0)
CHECK_STAGE_FILES   = $(CHECK_PORT_NETLIST) $(CHECK_TOP_NETLIST)
else
CHECK_PORT_NETLIST ?= $(PORT)/final.v
CHECK_TOP_NETLIST  ?= $(TOP)/final.v
CHECK_PORT_DEF     ?= $(PORT)/final.def
CHECK_TOP_DEF      ?= $(TOP)/final.def
CHECK_PORT_SPEF    ?= $(PORT)/final.spef $(PORT)/final.spef
CHECK_TOP_SPEF     ?= $(TOP)/final.spef $(TOP)/final.spef
CHECK_TREE_BUILT   ?= 1
CHECK_STAGE_FILES   =
endif

CHECK_PORT_CHAINS  ?= $(PORT)/scan_chains.txt
CHECK_TOP_CHAINS   ?= $(TOP)/scan_chains.txt

# Insertion that the placement stage assumes on the recovered clocks'
# registers before the tree is built (flow/<level>/setup.tcl).
CHECK_IDEAL_RCK_PS ?= 150

CELL_MODELS        := $(CHECKS)/models/cells.v
SRAM_MODEL         := model/fakeram_256x64.v
KIT_CELL_MODELS    := $(PLATFORM_DIR)/verilog/stdcell

# Every check and its inputs run on four threads, since the machine
# is shared with other jobs.
CHECK_TARGETS := check-utilization check-slvt check-latency check-flat-timing check-clock-tree \
                 check-gray check-xprop check-scan-shift check-spares

# The timing views exist only for the routed levels.
ifeq ($(CHECK_STAGE),final)
CHECK_TARGETS += check-models
endif

$(CHECK_TARGETS) checks checks-faults: THREADS = 4
$(CHECKS)/stage/%: THREADS = 4

# The top's func constraints are TOP_SDC, so that a speed grade's file
# reaches the flat sessions. Shift mode and the partition's crossing
# bounds are shared by every grade and stay in constraints/.
FLAT_ARGS       = --router '$(pnr_run)' --platform $(PLATFORM_DIR) --constraints constraints --top-func-sdc $(TOP_SDC) \
                  --top-netlist $(CHECK_TOP_NETLIST) --port-netlist $(CHECK_PORT_NETLIST) \
                  --top-spef $(CHECK_TOP_SPEF) --port-spef $(CHECK_PORT_SPEF) \
                  --clock-tree-built $(CHECK_TREE_BUILT) --ideal-recovered-latency $(CHECK_IDEAL_RCK_PS)
UTIL_ARGS       = --level cfm_port $(CHECK_PORT_DEF) --level cfm_top $(CHECK_TOP_DEF) \
                  --lef $(TECH_LEF) $(CELL_LEFS) $(SRAM_LEF) $(PORT)/views/cfm_port.lef
SPARE_ARGS      = --level cfm_port $(CHECK_PORT_DEF) --level cfm_top $(CHECK_TOP_DEF) \
                  --lef $(CELL_LEFS) $(SRAM_LEF) $(PORT)/views/cfm_port.lef
LATENCY_ARGS    = --top-netlist $(CHECK_TOP_NETLIST) --liberty $(LIBS_SS) $(SRAM_LIB)
XPROP_ARGS      = --sram-model $(SRAM_MODEL) --cell-models $(CELL_MODELS) --bench tests/xprop_tb.sv \
                  --rtl-simulator '$(SIM_RUN)' --gate-simulator '$(SIM_GATE_RUN)'
MODEL_ARGS      = --router '$(pnr_run)' --platform $(PLATFORM_DIR)
PORT_MODEL_ARGS = $(MODEL_ARGS) --level cfm_port --database $(PORT)/final.odb --spef $(PORT)/final.spef \
                  --constraints $(PORT_VIEWS_SDC)
TOP_MODEL_ARGS  = $(MODEL_ARGS) --level cfm_top --database $(TOP)/final.odb --spef $(TOP)/final.spef \
                  --constraints $(TOP_VIEWS_SDC) --macro-lib $(SRAM_LIB) '$(PORT)/views/cfm_port_{corner}.lib'
SCAN_ARGS       = --port-chains $(CHECK_PORT_CHAINS) --cell-models $(CELL_MODELS) --sram-model $(SRAM_MODEL) \
                  --bench tests/scan_shift_tb.sv --simulator '$(SIM_GATE_RUN)'

# Runs one check with its output in a log, shown afterwards.
define run_check
	@mkdir -p $(CHECKS)/$(1)
	@python3 scripts/$(2) > $(CHECKS)/$(1)/check.log 2>&1; status=$$?; \
	 cat $(CHECKS)/$(1)/check.log; exit $$status
endef

# A failure run passes only when the check reports misses (exit 1);
# a check that could not run (2) or crashed (3) fails it.
define expect_miss
	@mkdir -p $(CHECKS)/faults
	@python3 scripts/$(2) > $(CHECKS)/faults/$(1).log 2>&1; status=$$?; \
	 grep -E "^(MISS|ERROR)" $(CHECKS)/faults/$(1).log | head -3; \
	 if [ $$status -eq 1 ]; then echo "fault $(1): failed as expected"; \
	 else echo "fault $(1): exit $$status, expected 1 (log $(CHECKS)/faults/$(1).log)"; exit 1; fi
endef

need_simulator = @test -n '$(SIM_GATE_RUN)' -a -n '$(SIM_RUN)' \
                   || { echo "tools/tools.mk defines no SIM_RUN and SIM_GATE_RUN"; exit 1; }

# ----------------------------------------------------------------
# Run-time inputs
# ----------------------------------------------------------------

$(CELL_MODELS): scripts/cell_models.py
	@python3 scripts/cell_models.py --kit-models $(KIT_CELL_MODELS) --output $@

# Written anew on every run from whatever database is there, so that
# no flow stage is remade from here.
$(CHECKS)/stage/cfm_port.%.v $(CHECKS)/stage/cfm_port.%.spef: FORCE
	@mkdir -p $(@D)
	@DATABASE=$(PORT)/$*.odb NETLIST_FILE=$(CHECKS)/stage/cfm_port.$*.v SPEF_FILE=$(CHECKS)/stage/cfm_port.$*.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(LIBS_SS) $(SRAM_LIB)' \
	  $(pnr_run) scripts/estimate_parasitics.tcl > $(@D)/cfm_port.$*.log 2>&1 \
	  || { tail -20 $(@D)/cfm_port.$*.log; exit 1; }

$(CHECKS)/stage/cfm_top.%.v $(CHECKS)/stage/cfm_top.%.spef: FORCE
	@mkdir -p $(@D)
	@DATABASE=$(TOP)/$*.odb NETLIST_FILE=$(CHECKS)/stage/cfm_top.$*.v SPEF_FILE=$(CHECKS)/stage/cfm_top.$*.spef \
	  PLATFORM_DIR=$(PLATFORM_DIR) LIB_FILES='$(LIBS_SS) $(SRAM_LIB) $(PORT)/views/cfm_port_SS.lib' \
	  $(pnr_run) scripts/estimate_parasitics.tcl > $(@D)/cfm_top.$*.log 2>&1 \
	  || { tail -20 $(@D)/cfm_top.$*.log; exit 1; }

CHECK_INPUTS     = $(sort $(CHECK_STAGE_FILES) $(if $(CHECK_STAGE_FILES),$(CHECK_PORT_SPEF) $(CHECK_TOP_SPEF)))

# ----------------------------------------------------------------
# Checks
# ----------------------------------------------------------------

# Every check runs, also after one has failed.
checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(CHECK_TARGETS)

check-flat-timing: $(CHECK_INPUTS)
	$(call run_check,flat_timing,check_flat_timing.py $(FLAT_ARGS) --out $(CHECKS)/flat_timing)

check-clock-tree: $(CHECK_INPUTS)
	$(call run_check,clock_tree,check_clock_tree.py $(FLAT_ARGS) --out $(CHECKS)/clock_tree)

# The bus table is a deliverable of the run records.
check-gray: $(CHECK_INPUTS)
	$(call run_check,gray,check_gray.py $(FLAT_ARGS) --out $(CHECKS)/gray --table $(CHECKS)/gray/gray_bus.txt)

check-utilization: $(CHECK_INPUTS)
	$(call run_check,utilization,check_utilization.py $(UTIL_ARGS))

check-latency: $(CHECK_INPUTS)
	$(call run_check,latency,check_latency.py --port-netlist $(CHECK_PORT_NETLIST) $(LATENCY_ARGS) \
	  --report $(CHECKS)/latency/paths.txt)

check-spares: $(CHECK_INPUTS)
	$(call run_check,spares,check_spares.py $(SPARE_ARGS))

check-slvt: $(CHECK_INPUTS)
	$(call run_check,slvt,check_slvt.py --port-netlist $(CHECK_PORT_NETLIST) --top-netlist $(CHECK_TOP_NETLIST))

check-xprop: $(CELL_MODELS) $(CHECK_INPUTS)
	$(need_simulator)
	$(call run_check,xprop,check_xprop.py $(XPROP_ARGS) --port-netlist $(CHECK_PORT_NETLIST) \
	  --top-netlist $(CHECK_TOP_NETLIST) --out $(CHECKS)/xprop)

check-scan-shift: $(CELL_MODELS) $(CHECK_INPUTS)
	$(need_simulator)
	$(call run_check,scan_shift/cfm_port,check_scan_shift.py --level cfm_port $(SCAN_ARGS) \
	  --port-netlist $(CHECK_PORT_NETLIST) --out $(CHECKS)/scan_shift/cfm_port)
	$(call run_check,scan_shift/cfm_top,check_scan_shift.py --level cfm_top $(SCAN_ARGS) \
	  --port-netlist $(CHECK_PORT_NETLIST) --top-netlist $(CHECK_TOP_NETLIST) --top-chains $(CHECK_TOP_CHAINS) \
	  --out $(CHECKS)/scan_shift/cfm_top)

# The metal-only change stage (make metal-eco): the list of the masks
# that the change touches, and the slack through each net that it
# rerouted, before and after the change, for the run record.
CHANGE_CHECKS   = $(METAL_ECO)/checks
MASK_CHANGES    = $(LAYOUT_PYTHON) scripts/mask_changes.py
CHANGED_PATHS   = $(CHANGE_CHECKS)/changed_paths

changed-paths:
	@mkdir -p $(CHANGED_PATHS)
	@for level in cfm_port cfm_top; do for layout in base change; do \
	   if [ $$layout = base ]; then database=$(BUILD)/$$level/final.odb; port_views=$(PORT)/views; \
	   else database=$(METAL_ECO)/$$level/final.odb; port_views=$(ECO_PORT)/views; fi; \
	   macros_ss=""; macros_ff=""; \
	   if [ $$level = cfm_top ]; then macros_ss="$(SRAM_LIB) $$port_views/cfm_port_SS.lib"; \
	     macros_ff="$(SRAM_LIB) $$port_views/cfm_port_FF.lib"; fi; \
	   DATABASE=$$database SDC_FILE=constraints/$$level.func.sdc PLATFORM_DIR=$(PLATFORM_DIR) \
	   LIB_FILES="$(LIBS_SS) $$macros_ss" LIB_FILES_FF="$(LIBS_FF) $$macros_ff" \
	   SUMMARY=$(METAL_ECO)/$$level/reports/metal_eco.summary.rpt OUTPUT=$(CHANGED_PATHS)/$$level.$$layout.txt \
	     $(pnr_run) scripts/changed_paths.tcl > $(CHANGED_PATHS)/$$level.$$layout.log 2>&1 \
	     || { tail -20 $(CHANGED_PATHS)/$$level.$$layout.log; exit 1; }; \
	 done; paste $(CHANGED_PATHS)/$$level.base.txt $(CHANGED_PATHS)/$$level.change.txt; done

# Worst setup path at SS of each path class of both levels, on the
# stage PATH_STAGE, timed with PORT_SDC and TOP_SDC, so that a grade's
# constraints can be read on any build.
PATH_STAGE     ?= cts
PATH_CLASSES    = $(CHECKS)/path_classes

path-classes: THREADS = 4
path-classes:
	@mkdir -p $(PATH_CLASSES)
	@DATABASE=$(PORT)/$(PATH_STAGE).odb SDC_FILE=$(PORT_SDC) LEVEL=cfm_port PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES='$(LIBS_SS)' LIB_FILES_FF='$(LIBS_FF)' OUTPUT=$(PATH_CLASSES)/cfm_port.$(PATH_STAGE).txt \
	  $(pnr_run) scripts/path_classes.tcl > $(PATH_CLASSES)/cfm_port.$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(PATH_CLASSES)/cfm_port.$(PATH_STAGE).log; exit 1; }
	@DATABASE=$(TOP)/$(PATH_STAGE).odb SDC_FILE=$(TOP_SDC) LEVEL=cfm_top PLATFORM_DIR=$(PLATFORM_DIR) \
	  LIB_FILES='$(LIBS_SS) $(TOP_MACRO_LIBS)' LIB_FILES_FF='$(LIBS_FF) $(TOP_MACRO_FF)' \
	  OUTPUT=$(PATH_CLASSES)/cfm_top.$(PATH_STAGE).txt \
	  $(pnr_run) scripts/path_classes.tcl > $(PATH_CLASSES)/cfm_top.$(PATH_STAGE).log 2>&1 \
	  || { tail -20 $(PATH_CLASSES)/cfm_top.$(PATH_STAGE).log; exit 1; }
	@cat $(PATH_CLASSES)/cfm_port.$(PATH_STAGE).txt $(PATH_CLASSES)/cfm_top.$(PATH_STAGE).txt

check-masks:
	@mkdir -p $(CHANGE_CHECKS)/masks
	@$(MASK_CHANGES) --old $(PORT)/final.gds --new $(ECO_PORT)/final.gds --top cfm_port \
	  > $(CHANGE_CHECKS)/masks/cfm_port.log 2>&1; status=$$?; cat $(CHANGE_CHECKS)/masks/cfm_port.log; \
	 $(MASK_CHANGES) --old $(TOP)/final.gds --new $(ECO_TOP)/final.gds --top cfm_top \
	  > $(CHANGE_CHECKS)/masks/cfm_top.log 2>&1; top_status=$$?; cat $(CHANGE_CHECKS)/masks/cfm_top.log; \
	 [ $$status -eq 0 ] && [ $$top_status -eq 0 ]

# Outline and pins of each level's abstract in the hand-off against those
# of an earlier hand-off (OLD_HANDOFF, such as release 1.2's, built from
# its own commit).
compare-abstracts:
	@test -n "$(OLD_HANDOFF)" || { echo "compare-abstracts: set OLD_HANDOFF to an earlier build/handoff"; exit 1; }
	@status=0; for level in cfm_port cfm_top; do \
	   python3 scripts/compare_lef_pins.py --old $(OLD_HANDOFF)/$$level/$$level.lef \
	     --new $(HANDOFF)/$$level/$$level.lef --macro $$level || status=1; \
	 done; exit $$status

# Each level's Liberty views at SS and FF against the routed level
# that they stand for, timed with its own parasitics.
check-models:
	$(call run_check,models_check/cfm_port,check_timing_models.py $(PORT_MODEL_ARGS) \
	  --model '$(PORT)/views/cfm_port_{corner}.lib' --out $(CHECKS)/models_check/cfm_port)
	$(call run_check,models_check/cfm_top,check_timing_models.py $(TOP_MODEL_ARGS) \
	  --model '$(TOP)/views/cfm_top_{corner}.lib' --out $(CHECKS)/models_check/cfm_top)

# ----------------------------------------------------------------
# Failure runs
# ----------------------------------------------------------------

# Each check once on a bad input: a tightened limit where the fault
# lies in the layout, a mutated copy of a netlist where it lies in
# the logic. Every run must end with misses.
FAULTS := $(CHECKS)/faults

checks-faults: $(CHECK_INPUTS) $(CELL_MODELS)
	$(need_simulator)
	@mkdir -p $(FAULTS)
	$(call expect_miss,flat_timing,check_flat_timing.py $(FLAT_ARGS) --modes func --corners SS \
	  --min-slack 1000 --out $(FAULTS)/flat_timing)
	$(call expect_miss,clock_tree,check_clock_tree.py $(FLAT_ARGS) --corners SS \
	  --hierarchy-skew 0 --partition-skew 0 --out $(FAULTS)/clock_tree)
	$(call expect_miss,gray,check_gray.py $(FLAT_ARGS) --corners FF --max-spread 1 --max-delay 20 \
	  --out $(FAULTS)/gray --table $(FAULTS)/gray/gray_bus.txt)
	$(call expect_miss,utilization,check_utilization.py $(UTIL_ARGS) --max 0.50)
	$(call expect_miss,latency,check_latency.py --port-netlist $(CHECK_PORT_NETLIST) $(LATENCY_ARGS) \
	  --max-cycles 10)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $(CHECK_PORT_NETLIST) > $(FAULTS)/port_slvt.v
	$(call expect_miss,slvt,check_slvt.py --port-netlist $(FAULTS)/port_slvt.v --top-netlist $(CHECK_TOP_NETLIST))
	$(call expect_miss,spares,check_spares.py $(SPARE_ARGS) --plant-corner)
	@python3 scripts/mutate_netlist.py $(CHECK_TOP_NETLIST) $(FAULTS)/top_xprop.v \
	  --instance 'u_event_queue.tvalid_q*' --pin D
	$(call expect_miss,xprop,check_xprop.py $(XPROP_ARGS) --port-netlist $(CHECK_PORT_NETLIST) \
	  --top-netlist $(FAULTS)/top_xprop.v --out $(FAULTS)/xprop)
	@python3 scripts/mutate_netlist.py $(CHECK_PORT_NETLIST) $(FAULTS)/port_scan.v \
	  --instance 'u_decode_rx.ack_q*' --pin SE --tie 0
	$(call expect_miss,scan_shift,check_scan_shift.py --level cfm_port $(SCAN_ARGS) \
	  --port-netlist $(FAULTS)/port_scan.v --out $(FAULTS)/scan_shift)
# The mask list on a change that moves one cell must report a base
# layer.
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) METAL_ECO=$(BUILD)/metal_eco_move \
	  PORT_PATCH=tests/cases/cfm_port.move.eco $(BUILD)/metal_eco_move/cfm_port/final.gds
	@$(MASK_CHANGES) --old $(PORT)/final.gds --new $(BUILD)/metal_eco_move/cfm_port/final.gds --top cfm_port \
	  > $(FAULTS)/masks.log 2>&1; status=$$?; grep -E "^(MISS|ERROR)" $(FAULTS)/masks.log | head -3; \
	 if [ $$status -eq 1 ]; then echo "fault masks: failed as expected"; \
	 else echo "fault masks: exit $$status, expected 1 (log $(FAULTS)/masks.log)"; exit 1; fi
# One setup arc of the partition's view is moved 5 ps, beyond the
# check's 2 ps.
ifeq ($(CHECK_STAGE),final)
	@awk -v shift=5 '/pin\("cfg_valid"\)/ { pin = 1 } pin && /timing_type : setup_rising/ { arc = 1 } \
	  arc && /"[-0-9.,]+"/ { line = $$0; $$0 = ""; \
	    while (match(line, /-?[0-9.]+/)) { $$0 = $$0 substr(line, 1, RSTART - 1) (substr(line, RSTART, RLENGTH) + shift); \
	      line = substr(line, RSTART + RLENGTH) } $$0 = $$0 line } \
	  arc && /^      }/ { arc = 0; pin = 0 } { print }' $(PORT)/views/cfm_port_SS.lib > $(FAULTS)/cfm_port_SS.lib
	$(call expect_miss,models,check_timing_models.py $(PORT_MODEL_ARGS) --corners SS \
	  --model '$(FAULTS)/cfm_port_{corner}.lib' --out $(FAULTS)/models)
endif
