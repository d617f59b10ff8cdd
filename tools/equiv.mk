# ============================================================================
# equiv.mk : equivalence of each level's last netlist with the RTL
# ============================================================================
# From the repository root: make -f tools/equiv.mk equiv-slice equiv-top equiv-eco

EQUIV_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

ifndef EQUIV
include $(EQUIV_ROOT)/tools/tools.mk
endif

# eqcheck refuses paths through a symbolic link, and build/ is one.
EQUIV_WORK := $(shell mkdir -p $(EQUIV_ROOT)/build && realpath $(EQUIV_ROOT)/build)/equiv

EQUIV_THREADS ?= 4
EQUIV_BUDGET  ?= 600

# ----------------------------------------------------------------------------
# Libraries and LEFs
# ----------------------------------------------------------------------------
EQUIV_PLATFORM := $(FLOW_HOME)/platforms/asap7
EQUIV_VTS      := LVT RVT SLVT
EQUIV_LIBS     := $(foreach vt,$(EQUIV_VTS),$(foreach group,AO INVBUF OA SIMPLE SEQ, \
                    $(wildcard $(EQUIV_PLATFORM)/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
EQUIV_SRAM_LIB := $(EQUIV_PLATFORM)/lib/NLDM/fakeram_256x128.lib
EQUIV_LEFS     := $(EQUIV_PLATFORM)/lef/asap7_tech_1x_201209.lef \
                  $(foreach flavour,L R SL,$(EQUIV_PLATFORM)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------
# The last stage that exists is checked: the routed layout, else the placed
# one with its scan flops, else the synthesized netlist. Set EQUIV_SLICE_NETLIST or
# EQUIV_TOP_NETLIST to check another one.
EQUIV_SLICE_FILES   ?= $(EQUIV_ROOT)/rtl/bonaire_slice.f
EQUIV_SLICE_LAST    := $(EQUIV_ROOT)/build/slice/final/bonaire_slice.def \
                       $(EQUIV_ROOT)/build/slice/placed/bonaire_slice.def \
                       $(EQUIV_ROOT)/build/slice/synth/bonaire_slice.v
EQUIV_SLICE_NETLIST ?= $(firstword $(wildcard $(EQUIV_SLICE_LAST)) $(lastword $(EQUIV_SLICE_LAST)))

EQUIV_TOP_FILES     ?= $(EQUIV_ROOT)/rtl/bonaire_top.f
EQUIV_TOP_LAST      := $(EQUIV_ROOT)/build/top/final/bonaire_top.def \
                       $(EQUIV_ROOT)/build/top/results/asap7/bonaire_top/base/3_place.def \
                       $(EQUIV_ROOT)/build/top/synth/bonaire_top.v
EQUIV_TOP_NETLIST   ?= $(firstword $(wildcard $(EQUIV_TOP_LAST)) $(lastword $(EQUIV_TOP_LAST)))

# Engineering change 1 checks the netlist of the changed top against the
# patched copy of the RTL, whose file list names its files from the copy's
# root. Its netlist follows ECO_FINAL where that is set.
EQUIV_ECO_TREE      ?= $(EQUIV_ROOT)/build/eco/tree
EQUIV_ECO_FILES     ?= $(EQUIV_ECO_TREE)/rtl/bonaire_top.f
EQUIV_ECO_NETLIST   ?= $(or $(ECO_FINAL),$(EQUIV_ROOT)/build/eco/final)/bonaire_top.v

# The top's layout is read with the slice abstract that it was placed with.
EQUIV_TOP_SLICE_LEF ?= $(firstword $(wildcard $(EQUIV_ROOT)/build/slice/views/bonaire_slice.lef \
                                              $(EQUIV_ROOT)/build/top/standin/bonaire_slice.lef))
EQUIV_TOP_SLICE_LIB ?= $(wildcard $(EQUIV_ROOT)/build/slice/views/bonaire_slice_slow.lib)

# ----------------------------------------------------------------------------
# Hints
# ----------------------------------------------------------------------------
# The inner stages of synthesis (synthesize -stages) guide the search.
# Without them the set-line counts of the way units were left undecided at
# 600 s. Where the flow keeps no stages, its script is run again here on the
# same inputs, which gives the same netlist, and the stages of that run serve.
EQUIV_SLICE_HINTS   ?= $(wildcard $(EQUIV_ROOT)/build/slice/synth/stages)
EQUIV_TOP_HINTS     ?= $(wildcard $(EQUIV_ROOT)/build/top/synth/stages)
EQUIV_ECO_HINTS     ?= $(wildcard $(EQUIV_ROOT)/build/eco/synth/stages)

EQUIV_SLICE_SYNTH         := $(firstword $(filter %.v,$(EQUIV_SLICE_NETLIST)) $(lastword $(EQUIV_SLICE_LAST)))
EQUIV_SLICE_RERUN          = $(EQUIV_ROOT)/tools/synth_slice.tcl $(EQUIV_SLICE_FILES) \
                             $(EQUIV_ROOT)/constraints/bonaire_slice.func.sdc $(1)/
EQUIV_SLICE_RERUN_NETLIST  = $(1)/bonaire_slice.v

EQUIV_TOP_SYNTH           := $(firstword $(filter %.v,$(EQUIV_TOP_NETLIST)) $(lastword $(EQUIV_TOP_LAST)))
EQUIV_TOP_RERUN            = $(EQUIV_ROOT)/tools/synth_top.tcl $(EQUIV_TOP_FILES) \
                             $(EQUIV_ROOT)/constraints/bonaire_top.func.sdc $(1)/bonaire_top.v $(1) \
                             "$(EQUIV_TOP_SLICE_LIB)" ""
EQUIV_TOP_RERUN_NETLIST    = $(1)/bonaire_top.v

EQUIV_ECO_SYNTH           ?= $(EQUIV_ROOT)/build/eco/synth/bonaire_top.v
EQUIV_ECO_RERUN            = $(EQUIV_ROOT)/tools/synth_top.tcl $(EQUIV_ECO_FILES) \
                             $(EQUIV_ROOT)/constraints/bonaire_top.func.sdc $(1)/bonaire_top.v $(1) \
                             "$(EQUIV_TOP_SLICE_LIB)" ""
EQUIV_ECO_RERUN_NETLIST    = $(1)/bonaire_top.v

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# Relative names in a file list are taken from SOURCE.
EQUIV_SLICE_SOURCE  := $(EQUIV_ROOT)
EQUIV_SLICE_MODULE  := bonaire_slice
EQUIV_SLICE_CLOCKS  := clk
EQUIV_SLICE_REF     :=
EQUIV_SLICE_MACROS  := $(EQUIV_SRAM_LIB)
EQUIV_SLICE_LEFS    := $(EQUIV_PLATFORM)/lef/fakeram_256x128.lef
EQUIV_SLICE_MUTANT  := media_valid sreq_credit cmt_done stat_alloc

# Slices are black boxes at the top, compared at their pins.
EQUIV_TOP_SOURCE    := $(EQUIV_ROOT)
EQUIV_TOP_MODULE    := bonaire_top
EQUIV_TOP_CLOCKS    := clk csr_clk
EQUIV_TOP_REF       := --blackbox bonaire_slice
EQUIV_TOP_MACROS    :=
EQUIV_TOP_LEFS      := $(EQUIV_TOP_SLICE_LEF)
EQUIV_TOP_MUTANT    := commit_done req0_ready s_axil_bvalid media0_valid

EQUIV_ECO_SOURCE    := $(EQUIV_ECO_TREE)
EQUIV_ECO_MODULE    := $(EQUIV_TOP_MODULE)
EQUIV_ECO_CLOCKS    := $(EQUIV_TOP_CLOCKS)
EQUIV_ECO_REF       := $(EQUIV_TOP_REF)
EQUIV_ECO_MACROS    := $(EQUIV_TOP_MACROS)
EQUIV_ECO_LEFS      := $(EQUIV_TOP_LEFS)
EQUIV_ECO_MUTANT    := $(EQUIV_TOP_MUTANT)

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# $(call equiv_run,FOLDER,LEVEL[,MUTANT_PORTS]) leaves FOLDER/result.txt and
# exits with eqcheck's code, so only 0 passes. The reference takes the clock
# gate's mapping on the kit's cell, as synthesis does, so that the gates and
# their copies in the layout pair with it. A mutant run swaps the gate
# that drives the first of MUTANT_PORTS that has a swappable one.
define equiv_run
	@test -s $(EQUIV_$(2)_FILES) || { echo "equiv: file list $(EQUIV_$(2)_FILES) is missing"; exit 1; }
	@test -s $(EQUIV_$(2)_NETLIST) || { echo "equiv: netlist $(EQUIV_$(2)_NETLIST) is missing"; exit 1; }
	rm -rf $(EQUIV_WORK)/$(1)
	mkdir -p $(EQUIV_WORK)/$(1)/in

	$(if $(filter %.def,$(EQUIV_$(2)_NETLIST)), \
	  EQUIV_LEFS="$(EQUIV_LEFS) $(EQUIV_$(2)_LEFS)" EQUIV_DEF=$(abspath $(EQUIV_$(2)_NETLIST)) \
	  EQUIV_VERILOG=$(EQUIV_WORK)/$(1)/in/source.v \
	    $(PNR_EXE) -threads $(EQUIV_THREADS) -exit $(EQUIV_ROOT)/tools/equiv_netlist.tcl \
	    > $(EQUIV_WORK)/$(1)/netlist.log 2>&1, \
	  cp $(EQUIV_$(2)_NETLIST) $(EQUIV_WORK)/$(1)/in/source.v)
	$(if $(3), \
	  python3 $(EQUIV_ROOT)/tests/cases/equiv_gate_mutant.py $(EQUIV_WORK)/$(1)/in/source.v \
	    $(addprefix --port ,$(3)) -o $(EQUIV_WORK)/$(1)/in/source.v)
	python3 $(EQUIV_ROOT)/tools/equiv_job.py strip $(EQUIV_WORK)/$(1)/in/source.v \
	  --top $(EQUIV_$(2)_MODULE) --port scan_out -o $(EQUIV_WORK)/$(1)/in/net.v
	$(if $(EQUIV_$(2)_HINTS), \
	  cp -r $(EQUIV_$(2)_HINTS) $(EQUIV_WORK)/$(1)/in/stages, \
	  $(call equiv_rerun,$(EQUIV_WORK)/$(1),$(2)))

	cd $(EQUIV_$(2)_SOURCE) && $(SYNTH) ref --top $(EQUIV_$(2)_MODULE) $(EQUIV_$(2)_REF) \
	  $(addprefix --lib ,$(EQUIV_$(2)_MACROS) $(filter %SEQ_LVT_SS_nldm_220123.lib,$(EQUIV_LIBS))) --remove-port scan_out \
	  --findings $(EQUIV_WORK)/$(1)/in/ref.findings -o $(EQUIV_WORK)/$(1)/in/ref.v \
	  $$(grep -v -e '^[[:space:]]*#' -e '^[[:space:]]*$$' $(EQUIV_$(2)_FILES) \
	     | sed 's#^.*clock_gate\.sv$$#$(EQUIV_ROOT)/flow/slice/clock_gate_cell.v#') > $(EQUIV_WORK)/$(1)/ref.log 2>&1

	python3 $(EQUIV_ROOT)/tools/equiv_job.py job --top $(EQUIV_$(2)_MODULE) \
	  --findings $(EQUIV_WORK)/$(1)/in/ref.findings $(addprefix --lib ,$(EQUIV_LIBS) $(EQUIV_$(2)_MACROS)) \
	  $(addprefix --clock ,$(EQUIV_$(2)_CLOCKS)) --const scan_en=0 --hints in/stages \
	  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET) -o $(EQUIV_WORK)/$(1)/job.yaml

	@cd $(EQUIV_WORK)/$(1) && start=$$(date +%s) && \
	  { $(EQUIV) --config job.yaml > run.log 2>&1; code=$$?; } ; \
	  printf 'netlist %s\nexit %s\nseconds %s\n' $(abspath $(EQUIV_$(2)_NETLIST)) $$code \
	    $$(( $$(date +%s) - start )) > result.txt; \
	  grep -h 'Verdict' run.log | tail -1; cat result.txt; exit $$code
endef

# $(call equiv_rerun,FOLDER,LEVEL) writes FOLDER/in/stages.
define equiv_rerun
	mkdir -p $(1)/rerun
	cd $(EQUIV_$(2)_SOURCE) && ASAP7_USE_VT="$(EQUIV_VTS)" NUM_CORES=$(EQUIV_THREADS) EQUIV_THREADS=$(EQUIV_THREADS) \
	  EQUIV_STAGES=$(1)/in/stages $(SYNTH) $(EQUIV_ROOT)/tools/equiv_stages.tcl \
	  $(call EQUIV_$(2)_RERUN,$(1)/rerun) > $(1)/rerun/synth.log 2>&1
	@cmp -s $(call EQUIV_$(2)_RERUN_NETLIST,$(1)/rerun) $(EQUIV_$(2)_SYNTH) \
	  && echo "equiv: the rerun gives the synthesized netlist" \
	  || echo "equiv: the rerun differs from the synthesized netlist; its stages are hints only"
endef

# A mutant run passes only where eqcheck answered NOT-EQUIVALENT (exit 1).
define equiv_caught
	-$(MAKE) --no-print-directory -f $(EQUIV_ROOT)/tools/equiv.mk $(1)-run
	@grep -qx 'exit 1' $(EQUIV_WORK)/$(subst -,_,$(patsubst equiv-%,%,$(1)))/result.txt \
	  || { echo "equiv: $(1) was not caught"; exit 1; }
	@echo "equiv: $(1) was caught"
endef

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
.PHONY: equiv-slice equiv-top equiv-eco equiv-slice-mutant equiv-top-mutant equiv-eco-mutant
.PHONY: equiv-slice-mutant-run equiv-top-mutant-run equiv-eco-mutant-run

equiv-slice:
	$(call equiv_run,slice,SLICE)

equiv-top:
	$(call equiv_run,top,TOP)

equiv-eco:
	$(call equiv_run,eco,ECO)

equiv-slice-mutant:
	$(call equiv_caught,equiv-slice-mutant)

equiv-top-mutant:
	$(call equiv_caught,equiv-top-mutant)

equiv-eco-mutant:
	$(call equiv_caught,equiv-eco-mutant)

equiv-slice-mutant-run:
	$(call equiv_run,slice_mutant,SLICE,$(EQUIV_SLICE_MUTANT))

equiv-top-mutant-run:
	$(call equiv_run,top_mutant,TOP,$(EQUIV_TOP_MUTANT))

equiv-eco-mutant-run:
	$(call equiv_run,eco_mutant,ECO,$(EQUIV_ECO_MUTANT))
