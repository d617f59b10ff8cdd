# ============================================================================
# fourstate.mk : four-state reset check of the slice and the top
# ============================================================================
# From the repository root: make -f tools/fourstate.mk fourstate-slice fourstate-top fourstate-eco

FOURSTATE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef SIM
include $(FOURSTATE_ROOT)/tools/tools.mk
endif

FOURSTATE_WORK  := $(FOURSTATE_ROOT)/build/equiv
FOURSTATE_SEED  ?= 1
FOURSTATE_MODEL := $(FOURSTATE_ROOT)/tb/models/fakeram_256x128.v

FOURSTATE_SLICE_FILES ?= $(FOURSTATE_ROOT)/rtl/bonaire_slice.f
FOURSTATE_TOP_FILES   ?= $(FOURSTATE_ROOT)/rtl/bonaire_top.f

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The top runs with the slices' own RTL, so it lists both. Relative names in
# a file list, the bench and the RTL that a mutant patches are taken from
# SOURCE.
FOURSTATE_SLICE_SOURCE := $(FOURSTATE_ROOT)
FOURSTATE_SLICE_LISTS := $(FOURSTATE_SLICE_FILES)
FOURSTATE_SLICE_BENCH := reset_xcheck_slice
FOURSTATE_SLICE_PATCH := $(FOURSTATE_ROOT)/tests/cases/fourstate_slice_no_reset.patch
FOURSTATE_SLICE_CHECKER := $(FOURSTATE_ROOT)/tb/reset_xcheck_gates.sv

# A gate enable read from a register without reset, which no output shows
FOURSTATE_GATE_SOURCE  := $(FOURSTATE_ROOT)
FOURSTATE_GATE_LISTS   := $(FOURSTATE_SLICE_FILES)
FOURSTATE_GATE_BENCH   := reset_xcheck_slice
FOURSTATE_GATE_CHECKER := $(FOURSTATE_ROOT)/tb/reset_xcheck_gates.sv
FOURSTATE_GATE_PATCH   := $(FOURSTATE_ROOT)/tests/cases/fourstate_gate_unknown_enable.patch

FOURSTATE_TOP_SOURCE  := $(FOURSTATE_ROOT)
FOURSTATE_TOP_LISTS   := $(FOURSTATE_SLICE_FILES) $(FOURSTATE_TOP_FILES)
FOURSTATE_TOP_BENCH   := reset_xcheck_top
FOURSTATE_TOP_PATCH   := $(FOURSTATE_ROOT)/tests/cases/fourstate_top_no_reset.patch
FOURSTATE_TOP_CHECKER := $(FOURSTATE_ROOT)/tb/reset_xcheck_gates.sv
FOURSTATE_TOP_ARGS    := +gate_check_edges=8

# Engineering change 1 runs the top's bench of the patched copy, with a
# checker bound into it for the registers that the change adds.
FOURSTATE_ECO_TREE    ?= $(FOURSTATE_ROOT)/build/eco/tree
FOURSTATE_ECO_SOURCE  := $(FOURSTATE_ECO_TREE)
FOURSTATE_ECO_LISTS   := $(FOURSTATE_ECO_TREE)/rtl/bonaire_slice.f $(FOURSTATE_ECO_TREE)/rtl/bonaire_top.f
FOURSTATE_ECO_BENCH   := reset_xcheck_top
FOURSTATE_ECO_CHECKER := $(FOURSTATE_ROOT)/tb/reset_xcheck_eco.sv $(FOURSTATE_ROOT)/tb/reset_xcheck_gates.sv
FOURSTATE_ECO_PATCH   := $(FOURSTATE_ROOT)/tests/cases/fourstate_eco_no_reset.patch
FOURSTATE_ECO_ARGS    := +gate_check_edges=8

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call fourstate_run,FOLDER,LEVEL[,PATCH]) exits with the simulator's code.
# With a patch, the RTL is copied to FOLDER/src and patched there.
define fourstate_run
	@for list in $(FOURSTATE_$(2)_LISTS); do \
	  test -s $$list || { echo "fourstate: file list $$list is missing"; exit 1; }; \
	done
	rm -rf $(FOURSTATE_WORK)/$(1)
	mkdir -p $(FOURSTATE_WORK)/$(1)

	cat $(FOURSTATE_$(2)_LISTS) | grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$$' \
	  | sed 's#^\([^/]\)#$(FOURSTATE_$(2)_SOURCE)/\1#' | xargs realpath -m | awk '!seen[$$0]++' \
	  > $(FOURSTATE_WORK)/$(1)/rtl.f
	$(if $(3), \
	  mkdir -p $(FOURSTATE_WORK)/$(1)/src && cp -r $(FOURSTATE_$(2)_SOURCE)/rtl $(FOURSTATE_WORK)/$(1)/src/ && \
	  patch -p1 -d $(FOURSTATE_WORK)/$(1)/src < $(3) && \
	  sed -i 's#^$(realpath $(FOURSTATE_$(2)_SOURCE))/rtl/#$(FOURSTATE_WORK)/$(1)/src/rtl/#' $(FOURSTATE_WORK)/$(1)/rtl.f)
	{ cat $(FOURSTATE_WORK)/$(1)/rtl.f; echo $(FOURSTATE_MODEL); \
	  echo $(FOURSTATE_$(2)_SOURCE)/tb/$(FOURSTATE_$(2)_BENCH).sv; \
	  $(foreach checker,$(FOURSTATE_$(2)_CHECKER),echo $(checker);) } > $(FOURSTATE_WORK)/$(1)/files.f

	@cd $(FOURSTATE_WORK)/$(1) && start=$$(date +%s) && \
	  { $(SIM) sim -f files.f --top $(FOURSTATE_$(2)_BENCH) --seed $(FOURSTATE_SEED) $(FOURSTATE_$(2)_ARGS) \
	      > sim.log 2>&1; code=$$?; } ; \
	  printf 'exit %s\nseconds %s\n' $$code $$(( $$(date +%s) - start )) > result.txt; \
	  for bench in $(FOURSTATE_$(2)_BENCH) $(basename $(notdir $(FOURSTATE_$(2)_CHECKER))); do \
	    grep -h "$$bench:" sim.log | tail -1; \
	  done; cat result.txt; exit $$code
endef

# A mutant run passes only where the bench failed on an unknown output.
define fourstate_caught
	-$(MAKE) --no-print-directory -f $(FOURSTATE_ROOT)/tools/fourstate.mk $(1)-run
	@test -s $(FOURSTATE_WORK)/$(2)/result.txt && ! grep -qx 'exit 0' $(FOURSTATE_WORK)/$(2)/result.txt \
	  && grep -q 'is unknown in cycle' $(FOURSTATE_WORK)/$(2)/sim.log \
	  || { echo "fourstate: $(1) was not caught"; exit 1; }
	@echo "fourstate: $(1) was caught"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: fourstate-slice fourstate-top fourstate-eco fourstate-slice-mutant fourstate-top-mutant fourstate-eco-mutant
.PHONY: fourstate-slice-mutant-run fourstate-top-mutant-run fourstate-eco-mutant-run
.PHONY: fourstate-gate-mutant fourstate-gate-mutant-run

fourstate-slice:
	$(call fourstate_run,fourstate_slice,SLICE)

fourstate-top:
	$(call fourstate_run,fourstate_top,TOP)

fourstate-eco:
	$(call fourstate_run,fourstate_eco,ECO)

fourstate-slice-mutant:
	$(call fourstate_caught,fourstate-slice-mutant,fourstate_slice_mutant)

fourstate-top-mutant:
	$(call fourstate_caught,fourstate-top-mutant,fourstate_top_mutant)

fourstate-eco-mutant:
	$(call fourstate_caught,fourstate-eco-mutant,fourstate_eco_mutant)

fourstate-slice-mutant-run:
	$(call fourstate_run,fourstate_slice_mutant,SLICE,$(FOURSTATE_SLICE_PATCH))

fourstate-top-mutant-run:
	$(call fourstate_run,fourstate_top_mutant,TOP,$(FOURSTATE_TOP_PATCH))

fourstate-eco-mutant-run:
	$(call fourstate_run,fourstate_eco_mutant,ECO,$(FOURSTATE_ECO_PATCH))

fourstate-gate-mutant:
	$(call fourstate_caught,fourstate-gate-mutant,fourstate_gate_mutant)

fourstate-gate-mutant-run:
	$(call fourstate_run,fourstate_gate_mutant,GATE,$(FOURSTATE_GATE_PATCH))
