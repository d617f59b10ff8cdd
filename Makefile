# ============================================================================
# Makefile : Bonaire-SRE builds, checks and sign-off
# ============================================================================

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tools/equiv.mk
include tools/fourstate.mk
include murphi/model.mk

SIGNOFF_JOBS ?= 4
LEVELS       := bonaire_slice bonaire_top

.PHONY: all ci test bench mutants model-test trace-check flow-slice flow-top \
        floorplan-checks early equiv fourstate signoff clean

all: flow-slice flow-top

# ----------------------------------------------------------------------------
# Benches and models
# ----------------------------------------------------------------------------
# The bench logs of these runs also feed the trace check.
bench:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only lock,design,bench,mutants -j $(SIGNOFF_JOBS) \
	    --out build/signoff/$$level.bench || exit 1; \
	done

model-test:
	python3 -m pytest -q tests

trace-check:
	python3 scripts/check_bench_traces.py build/signoff/bonaire_slice.bench/bench \
	  build/signoff/bonaire_top.bench/bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
flow-slice: synth-slice floorplan-slice place-slice views-slice

flow-top: flow-slice
	$(MAKE) --no-print-directory synth-top floorplan-top place-top TOOL_CPUS=$(TOOL_CPUS)

floorplan-checks:
	python3 scripts/check_floorplan.py $(SLICE_PLACED)
	python3 scripts/check_top_floorplan.py build/top/placed/bonaire_top.def

early:
	signoff run signoff/bonaire_slice.toml --early $(SLICE_PLACED) -j $(SIGNOFF_JOBS)
	signoff run signoff/bonaire_top.toml --early build/top/placed/bonaire_top.def -j $(SIGNOFF_JOBS)

equiv: equiv-slice equiv-top

fourstate: fourstate-slice fourstate-top

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
ci: bench model-test trace-check flow-top floorplan-checks early equiv fourstate

test: ci

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------
signoff: model flow-top equiv fourstate
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_JOBS) || exit 1; \
	done

clean:
	rm -rf build/*
