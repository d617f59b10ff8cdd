# ============================================================================
# fourstate.mk : four-state reset check of the slice and the top
# ============================================================================
# From the repository root: make -f tools/fourstate.mk fourstate-slice fourstate-top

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
# The top runs with the slices' own RTL, so it lists both.
FOURSTATE_SLICE_LISTS := $(FOURSTATE_SLICE_FILES)
FOURSTATE_SLICE_BENCH := reset_xcheck_slice
FOURSTATE_SLICE_PATCH := $(FOURSTATE_ROOT)/tests/cases/fourstate_slice_no_reset.patch

FOURSTATE_TOP_LISTS   := $(FOURSTATE_SLICE_FILES) $(FOURSTATE_TOP_FILES)
FOURSTATE_TOP_BENCH   := reset_xcheck_top
FOURSTATE_TOP_PATCH   := $(FOURSTATE_ROOT)/tests/cases/fourstate_top_no_reset.patch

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
	  | sed 's#^\([^/]\)#$(FOURSTATE_ROOT)/\1#' | xargs realpath -m | awk '!seen[$$0]++' \
	  > $(FOURSTATE_WORK)/$(1)/rtl.f
	$(if $(3), \
	  mkdir -p $(FOURSTATE_WORK)/$(1)/src && cp -r $(FOURSTATE_ROOT)/rtl $(FOURSTATE_WORK)/$(1)/src/ && \
	  patch -p1 -d $(FOURSTATE_WORK)/$(1)/src < $(3) && \
	  sed -i 's#^$(FOURSTATE_ROOT)/rtl/#$(FOURSTATE_WORK)/$(1)/src/rtl/#' $(FOURSTATE_WORK)/$(1)/rtl.f)
	{ cat $(FOURSTATE_WORK)/$(1)/rtl.f; echo $(FOURSTATE_MODEL); \
	  echo $(FOURSTATE_ROOT)/tb/$(FOURSTATE_$(2)_BENCH).sv; } > $(FOURSTATE_WORK)/$(1)/files.f

	@cd $(FOURSTATE_WORK)/$(1) && start=$$(date +%s) && \
	  { $(SIM) sim -f files.f --top $(FOURSTATE_$(2)_BENCH) --seed $(FOURSTATE_SEED) > sim.log 2>&1; code=$$?; } ; \
	  printf 'exit %s\nseconds %s\n' $$code $$(( $$(date +%s) - start )) > result.txt; \
	  grep -h '$(FOURSTATE_$(2)_BENCH):' sim.log | tail -1; cat result.txt; exit $$code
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
.PHONY: fourstate-slice fourstate-top fourstate-slice-mutant fourstate-top-mutant
.PHONY: fourstate-slice-mutant-run fourstate-top-mutant-run

fourstate-slice:
	$(call fourstate_run,fourstate_slice,SLICE)

fourstate-top:
	$(call fourstate_run,fourstate_top,TOP)

fourstate-slice-mutant:
	$(call fourstate_caught,fourstate-slice-mutant,fourstate_slice_mutant)

fourstate-top-mutant:
	$(call fourstate_caught,fourstate-top-mutant,fourstate_top_mutant)

fourstate-slice-mutant-run:
	$(call fourstate_run,fourstate_slice_mutant,SLICE,$(FOURSTATE_SLICE_PATCH))

fourstate-top-mutant-run:
	$(call fourstate_run,fourstate_top_mutant,TOP,$(FOURSTATE_TOP_PATCH))
