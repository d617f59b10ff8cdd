# ============================================================================
# race.mk : core reset race check of the AXI4-Lite slave
# ============================================================================
# From the repository root: make -f tools/race.mk race-check race-check-mutant

RACE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(RACE_ROOT)/tools/tools.mk
endif

RACE_WORK  := $(RACE_ROOT)/build/race
RACE_SEED  ?= 1
RACE_LIST  := $(RACE_ROOT)/tb/axil_reset_race_tb.f
RACE_BENCH := axil_reset_race_tb
RACE_PATCH := $(RACE_ROOT)/tests/cases/race_old_slave.patch

# Another slave under the same bench: make race-check RACE_SLAVE=FILE
RACE_SLAVE ?= $(RACE_ROOT)/rtl/spine_axil_slave.sv

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call race_run,FOLDER,SLAVE[,PATCH]) exits with the simulator's code, or 1
# where the bench printed no PASS. With a patch, SLAVE is copied to
# FOLDER/src and patched there.
define race_run
	@test -s $(RACE_LIST) || { echo "race: file list $(RACE_LIST) is missing"; exit 1; }
	@test -s $(2) || { echo "race: slave $(2) is missing"; exit 1; }
	rm -rf $(RACE_WORK)/$(1)
	mkdir -p $(RACE_WORK)/$(1)

	$(if $(3), \
	  mkdir -p $(RACE_WORK)/$(1)/src/rtl && cp $(2) $(RACE_WORK)/$(1)/src/rtl/spine_axil_slave.sv && \
	  patch -p1 -d $(RACE_WORK)/$(1)/src < $(3))
	grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$$' $(RACE_LIST) | sed 's#^\([^/]\)#$(RACE_ROOT)/\1#' \
	  | sed 's#^.*/spine_axil_slave\.sv$$#$(if $(3),$(RACE_WORK)/$(1)/src/rtl/spine_axil_slave.sv,$(abspath $(2)))#' \
	  > $(RACE_WORK)/$(1)/files.f

	@cd $(RACE_WORK)/$(1) && start=$$(date +%s) && \
	  { $(SIM) sim -f files.f --top $(RACE_BENCH) --seed $(RACE_SEED) > sim.log 2>&1; code=$$?; } ; \
	  if [ $$code = 0 ] && ! grep -q '^$(RACE_BENCH): PASS' sim.log; then code=1; fi; \
	  printf 'exit %s\nseconds %s\n' $$code $$(( $$(date +%s) - start )) > result.txt; \
	  grep -h -e '$(RACE_BENCH): [0-9]* cases' -e '$(RACE_BENCH): PASS' -e '$(RACE_BENCH): FAIL' sim.log; \
	  cat result.txt; exit $$code
endef

# The old slave must fail on a real outcome, a hang in RESPONSE without
# BVALID, and not on a fault of the bench.
define race_caught
	-$(MAKE) --no-print-directory -f $(RACE_ROOT)/tools/race.mk $(1)-run
	@test -s $(RACE_WORK)/$(2)/result.txt && ! grep -qx 'exit 0' $(RACE_WORK)/$(2)/result.txt \
	  && grep -q 'hangs in RESPONSE with BVALID and RVALID 0' $(RACE_WORK)/$(2)/sim.log \
	  && grep -q '$(RACE_BENCH): [0-9]* cases, [0-9]* edges, [0-9]* runs, [1-9][0-9]* failed, 0 bench faults' \
	       $(RACE_WORK)/$(2)/sim.log \
	  || { echo "race: $(1) was not caught"; exit 1; }
	@echo "race: $(1) was caught"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: race-check race-check-mutant race-check-mutant-run

race-check:
	$(call race_run,race_check,$(RACE_SLAVE))

race-check-mutant:
	$(call race_caught,race-check-mutant,race_check_mutant)

race-check-mutant-run:
	$(call race_run,race_check_mutant,$(RACE_ROOT)/rtl/spine_axil_slave.sv,$(RACE_PATCH))
