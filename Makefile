# ============================================================================
# Makefile : Bonaire-SRE builds, checks and sign-off
# ============================================================================

include tools/tools.mk
include flow/slice.mk
include flow/top.mk
include tools/equiv.mk
include tools/fourstate.mk
include tools/race.mk
include murphi/model.mk
include tools/own_checks.mk
include eco/eco.mk
include scripts/miter.mk
include tools/power_sim.mk
include scripts/power.mk

SIGNOFF_JOBS ?= 3
LEVELS       := bonaire_slice bonaire_top

.PHONY: all ci ci-bench ci-layout ci-quick own-checks own-checks-signoff test bench mutants model-test trace-check flow-slice flow-top \
        floorplan-checks early equiv fourstate reset-reach reset-reach-eco budget-record budget-check signoff handoff clean

all: flow-slice flow-top

# ----------------------------------------------------------------------------
# Benches and models
# ----------------------------------------------------------------------------
# The bench logs of these runs also feed the trace check.
bench: bench-bonaire_slice bench-bonaire_top bench-bonaire_top_eco

bench-bonaire_top_eco: eco-tree

bench-%:
	signoff run signoff/$*.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_JOBS) \
	  --out build/signoff/$*.bench

model-test:
	python3 -m pytest -q tests

trace-check:
	python3 scripts/check_bench_traces.py build/signoff/bonaire_slice.bench/bench \
	  build/signoff/bonaire_top.bench/bench
	python3 scripts/check_bench_traces.py --checker build/eco/tree/model/check_trace.py \
	  build/signoff/bonaire_top_eco.bench/bench

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
flow-slice:
	$(MAKE) --no-print-directory -j 1 views-slice TOOL_CPUS=$(TOOL_CPUS)

# The top's stages share one flow folder, so they run one after another.
flow-top: flow-slice
	$(MAKE) --no-print-directory synth-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory floorplan-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory place-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory cts-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory grt-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory route-top TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory final-top TOOL_CPUS=$(TOOL_CPUS)

floorplan-checks:
	python3 scripts/check_floorplan.py $(SLICE_PLACED)
	python3 scripts/check_top_floorplan.py build/top/placed/bonaire_top.def

early:
	signoff run signoff/bonaire_slice.toml --early $(SLICE_PLACED) -j $(SIGNOFF_JOBS)
	signoff run signoff/bonaire_top.toml --early build/top/placed/bonaire_top.def -j $(SIGNOFF_JOBS)

equiv: equiv-slice equiv-top

# ----------------------------------------------------------------------------
# The project's own checks
# ----------------------------------------------------------------------------
# The slice outline was sized to 63% at RTL freeze and stays frozen; the clock
# gating of release 1.3 took the hold multiplexers out of it.
UTILIZATION_REASON := outline frozen at RTL freeze (62.8% then); release 1.3's clock gating removed the hold multiplexers

# In each recipe of own checks, every check runs even after one before it
# failed, and the recipe fails at its end if any did.
own-checks:
	status=0; \
	python3 scripts/check_utilization.py --below-target-reason "$(UTILIZATION_REASON)" || status=1; \
	python3 scripts/check_slvt_share.py $(SLICE_PLACED) build/top/placed/bonaire_top.def || status=1; \
	python3 scripts/check_pass_through.py $(SLICE_PLACED) build/top/placed/bonaire_top.def \
	  --lib $(SLICE_VIEWS)/bonaire_slice_slow.lib || status=1; \
	$(call spare_check,flow/slice/config.mk,bonaire_slice,$(SLICE_FINAL)/bonaire_slice.def,$(SLICE_PLACED)) || status=1; \
	$(call spare_check,flow/top/config.mk,bonaire_top,$(TOP_FINAL)/bonaire_top.def,$(TOP_PLACED)) || status=1; \
	exit $$status

# Spare cells of a final DEF against their mix and a reference DEF:
# $(call spare_check,CONFIG,LEVEL,DEF,REFERENCE). The spares are added just
# before detailed placement, so the placed DEF holds their first legal places.
spare_setting = $(shell sed -n 's/^export $(2) *= *//p' $(1))
spare_check   = python3 scripts/check_spares.py --mix flow/spares.tsv --level $(2) --def $(3) --reference $(4) \
                  --clusters $(call spare_setting,$(1),SPARE_CLUSTERS) --clock $(call spare_setting,$(1),SPARE_CLOCK) \
                  --reach $(call spare_setting,$(1),SPARE_REACH)

own-checks-signoff:
	status=0; \
	$(MAKE) --no-print-directory own-checks || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory budget-check || status=1; \
	python3 scripts/clock_report.py --slice-def $(SLICE_FINAL)/bonaire_slice.def \
	  --top-def build/top/final/bonaire_top.def \
	  --slice-parasitics build/signoff/bonaire_slice/parasitics \
	  --top-parasitics build/signoff/bonaire_top/parasitics || status=1; \
	python3 scripts/sram_power.py --added $(SRAM_ADDED_MW) || status=1; \
	python3 scripts/scan_shift.py || status=1; \
	python3 scripts/scan_shift.py --netlist build/top/final/bonaire_top.v --top bonaire_top \
	  --chains 16-19 --black-box $(SLICE_FINAL)/bonaire_slice.v || status=1; \
	exit $$status

fourstate: fourstate-slice fourstate-top

# No register may take a reset's asynchronous assertion unless that reset
# resets it on the reset's own clock, and outside the synchronizer wrappers
# no register may take another clock's reset or an unrelated clock's
# register. The slices' reset inputs come from registers of the top, which
# the top's run shows, and the slice has no asynchronous reset of its own.
# csr_clk is generated from clk, so the two are timed together.
SYNCHRONIZERS   := sync_reset sync_level
RESET_REACH      = python3 scripts/check_reset_reach.py --model tb/models/fakeram_256x128.v
RESET_REACH_TOP := --top bonaire_top --blackbox bonaire_slice --expect-sources 2 --clocks clk,csr_clk \
                   $(addprefix --synchronizer ,$(SYNCHRONIZERS))
reset-reach:
	$(RESET_REACH) --files rtl/bonaire_slice.f --top bonaire_slice --expect-sources 0 --clocks clk \
	  --work build/checks/reset_reach/slice
	$(RESET_REACH) --files rtl/bonaire_top.f $(RESET_REACH_TOP) --work build/checks/reset_reach/top

reset-reach-eco:
	cd $(ECO_TREE) && python3 $(CURDIR)/scripts/check_reset_reach.py --model $(CURDIR)/tb/models/fakeram_256x128.v \
	  --files rtl/bonaire_top.f $(RESET_REACH_TOP) --work $(CURDIR)/build/checks/reset_reach/eco

# The top's outside delay at every slice port, from the flat timing of both
# modes, against budget version 2. In shift mode the top's I/O ports take the
# chip's shift budget, so ports joined to them keep their maximum in func.
budget-check:
	python3 scripts/budget_check.py --margin \
	  --check func=build/checks/flat=constraints/bonaire_slice.func.sdc \
	  --check shift=build/checks/flat_shift=constraints/bonaire_slice.shift.sdc --func-only-max shift

# One version of the slice's port budget with its flat slack, from the flat
# timing of both signed-off levels: make budget-record BUDGET_VERSION=N
BUDGET_VERSION ?= 1
BUDGET_COMMIT  ?= $(shell git rev-parse --short HEAD)
budget-record:
	python3 scripts/budget_record.py --version $(BUDGET_VERSION) --sdc constraints/bonaire_slice.func.sdc \
	  --mode-sdc shift=constraints/bonaire_slice.shift.sdc \
	  --commit $(BUDGET_COMMIT) --flat func=build/checks/flat --flat shift=build/checks/flat_shift \
	  --scan-only shift --out runs/budget_v$(BUDGET_VERSION)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
# Benches and layout run side by side: the layout on its pinned cores, the
# sign-off command's simulations on the rest.
ci:
	$(MAKE) --no-print-directory -j 4 ci-bench ci-layout ci-quick

ci-bench:
	$(MAKE) --no-print-directory -j 2 bench
	$(MAKE) --no-print-directory trace-check

ci-layout: flow-top
	python3 scripts/check_route.py
	$(MAKE) --no-print-directory floorplan-checks own-checks early equiv
	$(MAKE) --no-print-directory eco TOOL_CPUS=$(TOOL_CPUS)
	python3 scripts/check_route.py --only bonaire_top_eco=bonaire_top:build/eco
	$(MAKE) --no-print-directory spare-check-eco
	$(MAKE) --no-print-directory equiv-eco

ci-quick: model-test fourstate reset-reach race-check race-check-mutant
	$(MAKE) --no-print-directory eco-tree
	$(MAKE) --no-print-directory fourstate-eco
	$(MAKE) --no-print-directory reset-reach-eco

test: ci

# ----------------------------------------------------------------------------
# Sign-off, outside CI
# ----------------------------------------------------------------------------
# Every level is judged, and the own checks run, even after a failure. The
# slice is judged before the top after engineering change 1, whose checks
# read the slice's report, on SIGNOFF_LEVEL_JOBS cores each; SIGNOFF_FLAGS may
# add --release or --record. The top of release 1.1 is rebuilt as the ECO's
# start and is not judged again. The equivalence and reset checks find the
# built layouts when make reads their files, so they run in a make of their
# own once the layouts exist.
SIGNOFF_FLAGS      ?=
SIGNOFF_LEVEL_JOBS ?= 13
SIGNOFF_LEVELS     := bonaire_slice bonaire_top_eco
signoff: model eco-model flow-top
	$(MAKE) --no-print-directory eco TOOL_CPUS=$(TOOL_CPUS)
	$(MAKE) --no-print-directory -f flow/slice.mk frozen-start-slice TOOL_CPUS=$(TOOL_CPUS)
	status=0; \
	$(MAKE) --no-print-directory -k equiv fourstate equiv-eco fourstate-eco || status=1; \
	for level in $(SIGNOFF_LEVELS); do \
	  signoff run signoff/$$level.toml -j $(SIGNOFF_LEVEL_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	done; \
	$(MAKE) --no-print-directory -k own-checks own-checks-slice-signoff own-checks-signoff-eco || status=1; \
	exit $$status

# The slice's own checks that read its sign-off. The SRAM power that the
# slice's sign-off configuration adds for the drop counts too.
SRAM_ADDED_MW := $(shell sed -n 's/^macro_mw\.fakeram_256x128 *= *//p' signoff/bonaire_slice.toml)
own-checks-slice-signoff:
	status=0; \
	python3 scripts/sram_power.py --added $(SRAM_ADDED_MW) || status=1; \
	python3 scripts/scan_shift.py || status=1; \
	$(MAKE) --no-print-directory power-check POWER_CPUS=$(TOOL_CPUS) || status=1; \
	exit $$status

# Maps of the routed slice and ECO top with their spare clusters in red
spare-pictures:
	python3 scripts/spare_picture.py --def $(SLICE_FINAL)/bonaire_slice.def \
	  --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef --out runs/slice_spares.png
	python3 scripts/spare_picture.py --def build/eco/final/bonaire_top.def \
	  --lef $(SLICE_VIEWS)/bonaire_slice.lef --out runs/top_spares.png --width 260

handoff:
	python3 scripts/handoff.py --out build/handoff

clean:
	rm -rf build/*
