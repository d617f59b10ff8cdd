# ============================================================================
# own_checks.mk : flat timing of both levels on the router's timer
# ============================================================================

include tools/tools.mk

# The router times the flat design of eight slices in seconds, where sta
# takes minutes a corner, so it serves both the netlist step and the timing.
CHECK_THREADS ?= 4
CHECK_CPUS    ?= $(TOOL_CPUS)
CHECK_TIMER   := $(PNR_EXE) -threads $(CHECK_THREADS) -exit
FLAT_TIMING   := taskset -c $(CHECK_CPUS) python3 scripts/flat_timing.py \
                   --tool "$(CHECK_TIMER)" --layout-tool "$(CHECK_TIMER)"

.PHONY: flat-timing flat-timing-estimate

# Both levels from their sign-off runs, with extracted parasitics, in both modes
flat-timing:
	$(FLAT_TIMING) --out build/checks/flat
	$(FLAT_TIMING) --sdc constraints/bonaire_top.shift.sdc --slice-sdc constraints/bonaire_slice.shift.sdc \
	  --out build/checks/flat_shift

# Placed layouts with parasitics estimated from placement
flat-timing-estimate:
	$(FLAT_TIMING) --estimate top --estimate slice --out build/checks/flat_estimate
