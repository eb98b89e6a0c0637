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
