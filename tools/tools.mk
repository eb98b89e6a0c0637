# ----------------------------------------------------------------
# tools.mk
# Tool commands and options for the flow
# ----------------------------------------------------------------

THREADS        ?= 8

# ----------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------

SYNTH          := gatesyn
SYNTH_SCRIPT   := tools/synth.tcl
SYNTH_VERSION  := $(shell gatesyn --version 2>/dev/null)
SYNTH_REF       = gatesyn ref --threads $(THREADS)

# Runs the synthesis script; the settings come from the environment.
synth_run       = $(SYNTH) $(SYNTH_SCRIPT)

# ----------------------------------------------------------------
# Layout
# ----------------------------------------------------------------

PNR            := laypnr
PNR_VERSION    := $(shell laypnr --version 2>/dev/null)

# Runs one layout script and stops at its end.
pnr_run         = $(PNR) -threads $(THREADS) -no_splash -exit

# Fails a stage whose log shows a constraint that matched nothing.
pnr_check_log   = tools/check_stage_log.sh

# Options of the clock tree builder beyond OpenROAD's. Without a skew
# limit the builder spends skew on setup, which the partition's 80 ps
# budget can't afford; 40 ps leaves room for routing.
CTS_ARGS       := -max_skew 40

# The partition's abstract keeps its real shapes within 1 um of the
# edge, so that the top can reach its pins, and closes the rest.
ABSTRACT_ARGS  := -edge_detail 1.0

# ----------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------

EQUIV          := eqcheck
EQUIV_VERSION  := $(shell eqcheck --version 2>/dev/null)
EQUIV_TEMPLATE := tools/equiv_job.yaml
EQUIV_WALL_S   := 900

equiv_run       = $(EQUIV) --config

# ----------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------

SIM            := poppy

# One four-state run of a testbench. The check scripts fill in {top},
# {include} (a folder of include files) and {files} (a file list).
SIM_RUN        = $(SIM) sim --seed 1 --top {top} -I {include} -f {files}

# The same for a netlist with the kit's cell models, without their timing.
SIM_GATE_RUN   = $(SIM_RUN) -nospecify

# A run of a testbench with the simulator's own seed in {seed}, and the
# bench's plusargs after it.
SIM_SEEDED_RUN = $(SIM) sim --seed {seed} --threads 2 --top {top} -I {include} -f {files}
