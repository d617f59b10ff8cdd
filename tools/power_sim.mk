# ============================================================================
# power_sim.mk : netlist simulation that dumps values for power
# ============================================================================

ifndef SIM
include $(abspath $(dir $(lastword $(MAKEFILE_LIST))))/tools.mk
endif

POWER_CPUS     ?= $(TOOL_CPUS)
POWER_THREADS  ?= 3
POWER_SIM_SEED ?= 1

# Netlist run: $(call power_sim,FOLDER), from FOLDER/sim.f and FOLDER/top.txt
# into FOLDER/power.vcd. Registers start from a random state, as in silicon,
# so that flops never loaded (the media queue's unused entries) are not
# unknown for the whole run. The cell models' timing checks are off, since
# the netlist runs without delays.
power_sim = cd $(1) && taskset -c $(POWER_CPUS) $(SIM) sim -f sim.f --top $$(cat top.txt) --top power_dump \
              -nospecify -initreg random:$(POWER_SIM_SEED) --threads $(POWER_THREADS) \
              +power_vcd=$(1)/power.vcd > sim.log 2>&1
