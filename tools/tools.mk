# ============================================================================
# tools.mk : tool commands for the project's make targets
# ============================================================================

FLOW_HOME   ?= /opt/orfs/flow

SYNTH       := gatesyn
PNR_EXE     := /usr/local/bin/laypnr
SIM         := poppy
EQUIV       := eqcheck

# Layout runs take at most eight threads, on cores of their own.
TOOL_THREADS ?= 8
TOOL_CPUS    ?= 0-7
PINNED       := taskset -c $(TOOL_CPUS)

# ----------------------------------------------------------------------------
# Recipes
# ----------------------------------------------------------------------------
# Synthesis script: $(call synth_script,SCRIPT,ARGUMENTS,LOG)
synth_script = $(PINNED) $(SYNTH) --run-record $(basename $(3)).json $(1) $(2) > $(3) 2>&1

# DFFHQx4 has no scan twin. Scan flops and clock gates go in by script only,
# but the slice's clock gates may be sized.
PNR_DONT_USE   := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF*Qx4_ASAP7* DFFASRHQN*
SLICE_DONT_USE := $(filter-out ICG*,$(PNR_DONT_USE))
pnr_dont_use    = $(if $(findstring /flow/slice/,$(1)),$(SLICE_DONT_USE),$(PNR_DONT_USE))

# Stock layout flow on the router: $(call pnr_flow,CONFIG,WORK,TARGETS)
# The stock flow makes some files as side effects of others, so its stages
# run one at a time even under a parallel make.
pnr_flow = $(PINNED) $(MAKE) --no-print-directory -j 1 -f $(FLOW_HOME)/Makefile \
             DESIGN_CONFIG=$(1) WORK_HOME=$(2) FLOW_HOME=$(FLOW_HOME) \
             OPENROAD_EXE=$(PNR_EXE) NUM_CORES=$(TOOL_THREADS) \
             DONT_USE_CELLS="$(call pnr_dont_use,$(1))" $(3)

# Timer command of the project's scripts, which give it the script last
TIMER = $(PINNED) $(PNR_EXE) -threads $(TOOL_THREADS) -exit

# One script in the router: $(call pnr_script,SCRIPT,LOG)
pnr_script = $(PINNED) $(PNR_EXE) -threads $(TOOL_THREADS) -exit $(1) > $(2) 2>&1
