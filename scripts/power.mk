# ============================================================================
# power.mk : power of the routed slice under workload and idle activity
# ============================================================================

ifndef power_sim
include tools/power_sim.mk
endif

POWER_NETLIST ?= build/slice/final/bonaire_slice.v
POWER_SPEF    ?= build/slice/orfs/results/asap7/bonaire_slice/base/6_final.spef
POWER_OUT     ?= build/power
POWER_DESIGN  := designs/bonaire_slice.json
POWER_SDC     := constraints/bonaire_slice.func.sdc
POWER_SIM_DIR  = $(abspath $(POWER_OUT))/sim

.PHONY: power-slice

# The bench's verdict is read from the log too, because a run that ends
# early would still leave a dump to measure.
power-slice:
	python3 scripts/power_files.py --design $(POWER_DESIGN) --netlist $(POWER_NETLIST) --out $(POWER_SIM_DIR)
	$(call power_sim,$(POWER_SIM_DIR)) || { tail -5 $(POWER_SIM_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_SIM_DIR)/sim.log || { echo "power-slice: the bench did not pass"; exit 1; }
	taskset -c $(POWER_CPUS) python3 scripts/power_report.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --sdc $(POWER_SDC) @$(POWER_SIM_DIR)/libs.args --vcd $(POWER_SIM_DIR)/power.vcd \
	  --out $(POWER_OUT) --threads $(POWER_THREADS)

# Release 1.3's bars: idle at most half of release 1.2's, from this script on
# release 1.2's slice (runs/power/release_1.2.txt), and the workload goal of
# the slice's sign-off configuration.
POWER_REFERENCE ?= runs/power/release_1.2.txt

.PHONY: power-check

power-check: power-slice
	python3 scripts/power_compare.py --reference $(POWER_REFERENCE) --summary $(POWER_OUT)/summary.txt \
	  --idle-share 0.5 --workload-max 60.3
