# ============================================================================
# checks.mk : own checks of the top after engineering change 1
# ============================================================================
# Included by the Makefile after flow/slice.mk and tools/own_checks.mk.

ECO_FINAL   ?= build/eco/final
ECO_SIGNOFF ?= build/signoff/bonaire_top_eco
ECO_CHECKS  ?= build/checks

# Release 1.1's flat timing (run b8), whose margins the budget check sets
# beside those of the changed top
ECO_REFERENCE_FLAT       ?= build/checks/flat
ECO_REFERENCE_FLAT_SHIFT ?= build/checks/flat_shift
ECO_REFERENCE_NAME       ?= b8

ECO_TOP_DEF     = $(ECO_FINAL)/bonaire_top.def
ECO_TOP_NETLIST = $(ECO_FINAL)/bonaire_top.v

# Budget version 2 at every slice port, from the flat timing of both modes
ECO_BUDGET_CHECK = python3 scripts/budget_check.py --margin \
  --check func=$(ECO_CHECKS)/eco_flat=constraints/bonaire_slice.func.sdc \
  --check shift=$(ECO_CHECKS)/eco_flat_shift=constraints/bonaire_slice.shift.sdc --func-only-max shift

# The margins beside run b8's need that top's flat timing, which a release
# run does not rebuild, so they are a target of their own.
ECO_BUDGET_MARGINS = $(ECO_BUDGET_CHECK) \
  --against func=$(ECO_REFERENCE_FLAT) --against shift=$(ECO_REFERENCE_FLAT_SHIFT) \
  --against-name $(ECO_REFERENCE_NAME) --margins $(ECO_CHECKS)/eco_budget_margins.txt

.PHONY: own-checks-eco own-checks-signoff-eco flat-timing-eco budget-check-eco budget-margins-eco spare-check-eco

# ----------------------------------------------------------------------------
# Layout checks
# ----------------------------------------------------------------------------
# The change has no placed stage of its own, so the routed DEF stands where
# release 1.1 checks its placed one. It holds the clock tree and the repair
# buffers, which raise the SLVT share over that of the placed top.
own-checks-eco:
	status=0; \
	python3 scripts/check_utilization.py --top $(ECO_TOP_DEF) --below-target-reason "$(UTILIZATION_REASON)" || status=1; \
	python3 scripts/check_slvt_share.py $(ECO_TOP_DEF) || status=1; \
	python3 scripts/check_pass_through.py $(ECO_TOP_DEF) --lib $(SLICE_VIEWS)/bonaire_slice_slow.lib || status=1; \
	python3 scripts/check_top_floorplan.py $(ECO_TOP_DEF) || status=1; \
	$(MAKE) --no-print-directory spare-check-eco || status=1; \
	exit $$status

# The change must leave every spare of the routed top as it was.
spare-check-eco:
	$(call spare_check,flow/top/config.mk,bonaire_top_eco,$(ECO_TOP_DEF),$(TOP_FINAL)/bonaire_top.def)

# ----------------------------------------------------------------------------
# Checks of the signed-off top
# ----------------------------------------------------------------------------
# The SRAMs of the changed top are those of the slice, which the change keeps,
# so their power is read from the slice's sign-off run.
# Every check runs even after one before it failed, and the recipe fails at
# its end if any did.
own-checks-signoff-eco:
	status=0; \
	$(MAKE) --no-print-directory own-checks-eco || status=1; \
	$(MAKE) --no-print-directory flat-timing-eco || status=1; \
	$(ECO_BUDGET_CHECK) || status=1; \
	taskset -c $(CHECK_CPUS) python3 scripts/clock_report.py --slice-def $(SLICE_FINAL)/bonaire_slice.def \
	  --top-def $(ECO_TOP_DEF) \
	  --slice-parasitics build/signoff/bonaire_slice/parasitics \
	  --top-parasitics $(ECO_SIGNOFF)/parasitics --out $(ECO_CHECKS)/eco_clock || status=1; \
	python3 scripts/sram_power.py --added $(SRAM_ADDED_MW) || status=1; \
	python3 flow/top/check_chains.py $(ECO_TOP_NETLIST) || status=1; \
	python3 scripts/scan_shift.py --netlist $(ECO_TOP_NETLIST) --top bonaire_top \
	  --chains 16-19 --all-on-chains --black-box $(SLICE_FINAL)/bonaire_slice.v \
	  --build $(ECO_CHECKS)/eco_scan --cpus $(CHECK_CPUS) || status=1; \
	$(MAKE) --no-print-directory power-top POWER_CPUS=$(CHECK_CPUS) || status=1; \
	exit $$status

# Both modes, from the change's sign-off run with its extracted parasitics
flat-timing-eco:
	$(FLAT_TIMING) --top-signoff $(ECO_SIGNOFF) --out $(ECO_CHECKS)/eco_flat
	$(FLAT_TIMING) --top-signoff $(ECO_SIGNOFF) --sdc constraints/bonaire_top.shift.sdc \
	  --slice-sdc constraints/bonaire_slice.shift.sdc --out $(ECO_CHECKS)/eco_flat_shift

budget-check-eco:
	$(ECO_BUDGET_CHECK)

budget-margins-eco:
	$(ECO_BUDGET_MARGINS)
