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
	python3 scripts/power_files.py --design $(POWER_DESIGN) --netlist $(POWER_NETLIST) --idle-stretch --out $(POWER_SIM_DIR)
	$(call power_sim,$(POWER_SIM_DIR)) || { tail -5 $(POWER_SIM_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_SIM_DIR)/sim.log || { echo "power-slice: the bench did not pass"; exit 1; }
	taskset -c $(POWER_CPUS) python3 scripts/power_report.py --netlist $(POWER_NETLIST) --spef $(POWER_SPEF) \
	  --sdc $(POWER_SDC) @$(POWER_SIM_DIR)/libs.args --vcd $(POWER_SIM_DIR)/power.vcd \
	  --idle-signal idle_stretch --min-idle-cycles 1000 --idle-low sreq_valid \
	  --out $(POWER_OUT) --threads $(POWER_THREADS)

# Release 1.3's bars: idle at most half of release 1.2's, from this script on
# release 1.2's slice (runs/power/release_1.2.txt), and the workload goal of
# the slice's sign-off configuration.
POWER_REFERENCE ?= runs/power/release_1.2.txt

.PHONY: power-check

power-check: power-slice
	python3 scripts/power_compare.py --reference $(POWER_REFERENCE) --summary $(POWER_OUT)/summary.txt \
	  --idle-share 0.5 --workload-max 60.3

# ----------------------------------------------------------------------------
# Whole top
# ----------------------------------------------------------------------------
# The ECO top's routed netlist with the routed slice in each of its eight
# places, from one simulation of the top bench's workload run, whose idle
# stretch gives the idle window.
POWER_TOP_NETLIST ?= build/eco/final/bonaire_top.v
POWER_TOP_SPEF    ?= build/eco/results/asap7/bonaire_top/base/6_final.spef
POWER_TOP_OUT     ?= build/power_top
POWER_TOP_DESIGN  := designs/bonaire_top_eco.json
POWER_TOP_SDC     := constraints/bonaire_top.func.sdc
POWER_TOP_SIM_DIR  = $(abspath $(POWER_TOP_OUT))/sim
POWER_TOP_REQUESTS := req0_valid req1_valid commit_req s_axil_awvalid s_axil_wvalid s_axil_arvalid

.PHONY: power-top

power-top:
	python3 scripts/power_files.py --design $(POWER_TOP_DESIGN) --netlist $(POWER_TOP_NETLIST) \
	  --block $(POWER_NETLIST) --dump scripts/power_dump_top.sv --idle-stretch --out $(POWER_TOP_SIM_DIR)
	$(call power_sim,$(POWER_TOP_SIM_DIR)) || { tail -5 $(POWER_TOP_SIM_DIR)/sim.log; exit 1; }
	@grep -q '^BENCH PASS' $(POWER_TOP_SIM_DIR)/sim.log || { echo "power-top: the bench did not pass"; exit 1; }
	taskset -c $(POWER_CPUS) python3 scripts/power_report.py --netlist $(POWER_TOP_NETLIST) --spef $(POWER_TOP_SPEF) \
	  --block $(POWER_NETLIST)=$(POWER_SPEF) --sdc $(POWER_TOP_SDC) @$(POWER_TOP_SIM_DIR)/libs.args \
	  --vcd $(POWER_TOP_SIM_DIR)/power.vcd --bench-scope top_tb --dut-scope top_tb.dut --running ready_rose \
	  --idle-signal idle_stretch --min-idle-cycles 1000 $(addprefix --idle-low ,$(POWER_TOP_REQUESTS)) \
	  --out $(POWER_TOP_OUT) --threads $(POWER_THREADS)
