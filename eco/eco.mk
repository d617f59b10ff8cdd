# ============================================================================
# eco.mk : engineering change 1, software commit
# ============================================================================

ECO_ROOT  := $(abspath .)
ECO_BUILD := $(ECO_ROOT)/build/eco
ECO_TREE  := $(ECO_BUILD)/tree

# Patches in the order they apply, each with paths from the tree's root
ECO_PATCHES := $(ECO_ROOT)/eco/rtl.patch $(wildcard $(ECO_ROOT)/eco/model.patch) \
               $(wildcard $(ECO_ROOT)/eco/murphi.patch) $(wildcard $(ECO_ROOT)/eco/bench.patch)
ECO_COPIED  := rtl tb model murphi

.PHONY: eco-tree eco-close

include $(ECO_ROOT)/eco/model.mk
include $(ECO_ROOT)/eco/checks.mk

# ----------------------------------------------------------------------------
# Patched copy of the tree
# ----------------------------------------------------------------------------
# The copy is made afresh and synchronised by content, so that a file whose
# patched text is unchanged keeps its date and its stages are not redone.
eco-tree:
	rm -rf $(ECO_BUILD)/tree.new
	mkdir -p $(ECO_BUILD)/tree.new $(ECO_TREE)
	cp -r $(addprefix $(ECO_ROOT)/,$(ECO_COPIED)) $(ECO_BUILD)/tree.new/
	set -e; for patch in $(ECO_PATCHES); do \
	  patch -s -p1 -d $(ECO_BUILD)/tree.new --no-backup-if-mismatch < $$patch; \
	done
	rsync -rc --delete $(ECO_BUILD)/tree.new/ $(ECO_TREE)/
	rm -rf $(ECO_BUILD)/tree.new

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
# The top's own script and slice views, so that unchanged registers keep the
# names they have in the routed top of release 1.1.
ECO_SYNTH   := $(ECO_BUILD)/synth
ECO_NETLIST := $(ECO_SYNTH)/bonaire_top.v
ECO_LIST    := $(ECO_BUILD)/bonaire_top.f

.PHONY: eco-synth

# The tree is synchronised first, and a make of its own then finds its files.
# The slice's views are inputs too: a netlist made on older views gave
# another change list than a clean build.
eco-synth: eco-tree
	$(MAKE) --no-print-directory $(ECO_NETLIST)

$(ECO_NETLIST): $(wildcard $(ECO_TREE)/rtl/*) $(ECO_ROOT)/tools/synth_top.tcl $(ECO_ROOT)/constraints/bonaire_top.func.sdc \
                $(TOP_VIEWS)/bonaire_slice_slow.lib $(TOP_SLICE_LEF)
	mkdir -p $(ECO_SYNTH)
	sed 's#^rtl/#$(ECO_TREE)/rtl/#' $(ECO_TREE)/rtl/bonaire_top.f > $(ECO_LIST)
	NUM_CORES=$(TOOL_THREADS) $(call synth_script,$(ECO_ROOT)/tools/synth_top.tcl, \
	  $(ECO_LIST) $(ECO_ROOT)/constraints/bonaire_top.func.sdc $(ECO_NETLIST) $(ECO_SYNTH) \
	  "$(TOP_VIEWS)/bonaire_slice_slow.lib" "$(TOP_SLICE_LEF)",$(ECO_SYNTH)/synth.log)

# ----------------------------------------------------------------------------
# Netlist change
# ----------------------------------------------------------------------------
# The routed top's netlist against the patched RTL's: registers whose next
# state differs get the new logic, reusing every net of the routed top that
# carries the same function. Scan outputs are left out, since the RTL ties
# them and the layout stitches them. The sign-off goals must be the targets
# that the change list gives.
ECO_CHANGES := $(ECO_BUILD)/patch/change.txt

.PHONY: eco-patch eco-layout eco-final eco

eco-patch: eco-synth
	$(MAKE) --no-print-directory $(ECO_CHANGES)

$(ECO_CHANGES): $(ECO_NETLIST) $(TOP_FINAL)/bonaire_top.v $(ECO_ROOT)/scripts/eco_patch.py $(ECO_ROOT)/scripts/netlist_reader.py \
                $(ECO_ROOT)/scripts/eco_targets.py $(ECO_ROOT)/scripts/eco_balance.py $(ECO_ROOT)/signoff/bonaire_top_eco.toml
	mkdir -p $(dir $(ECO_CHANGES))
	python3 $(ECO_ROOT)/scripts/eco_patch.py --routed $(TOP_FINAL)/bonaire_top.v --new $(ECO_NETLIST) \
	  --box $(TOP_VIEWS)/bonaire_slice_slow.lib --ignore 'port:scan_out*' --expect-changes \
	  --out $(ECO_CHANGES).new > $(ECO_BUILD)/patch/change.log || { cat $(ECO_BUILD)/patch/change.log; exit 1; }
	tail -n 4 $(ECO_BUILD)/patch/change.log
	python3 $(ECO_ROOT)/scripts/eco_balance.py $(ECO_CHANGES).new --netlist $(TOP_FINAL)/bonaire_top.v
	python3 $(ECO_ROOT)/scripts/eco_targets.py $(ECO_CHANGES).new --check $(ECO_ROOT)/signoff/bonaire_top_eco.toml
	mv $(ECO_CHANGES).new $(ECO_CHANGES)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The routed top of release 1.1 is the start; the ECO's own flow folder then
# finishes it as the top's flow does: final report, DEF, netlist, SPEF, GDS.
ECO_RESULTS := $(ECO_BUILD)/results/asap7/bonaire_top/base
ECO_REPORTS := $(ECO_BUILD)/reports/asap7/bonaire_top/base
ECO_FINAL   := $(ECO_BUILD)/final
eco_flow     = $(call pnr_flow,$(TOP_CONFIG),$(ECO_BUILD),$(TOP_SETTINGS) $(1))

eco-layout: eco-patch
	mkdir -p $(ECO_RESULTS)
	cp $(TOP_RESULTS)/6_final.odb $(ECO_RESULTS)/5_route.odb
	cp $(TOP_RESULTS)/6_final.sdc $(ECO_RESULTS)/5_route.sdc
	rm -f $(ECO_RESULTS)/6_*
	$(call eco_flow,run RUN_SCRIPT=$(ECO_ROOT)/flow/eco/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_CHANGES=$(ECO_CHANGES) ECO_PREFIX=eco1)

eco-final:
	$(call eco_flow,do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds)
	mkdir -p $(ECO_FINAL)
	cp $(ECO_RESULTS)/6_final.def $(ECO_FINAL)/bonaire_top.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_FINAL)/bonaire_top.v
	cp $(ECO_RESULTS)/6_final.gds $(ECO_FINAL)/bonaire_top.gds
	python3 $(ECO_ROOT)/flow/top/check_chains.py $(ECO_FINAL)/bonaire_top.v

# Closing round: the ECO's repair judges on the flow's extraction, which read
# 8.5 ps more setup than sign-off at a request input of the rebuilt top and
# left 41 cells of the routed top at another threshold voltage. The round
# times the ECO top on sign-off's own parasitics and the slice's own views,
# takes back each threshold voltage that the paths do not need, and swaps
# cells of the worst path faster until setup and hold reach the floor (ps).
# Swaps keep footprints and pins, so no wire changes.
ECO_CLOSE        := $(ECO_BUILD)/close
ECO_CLOSE_FLOOR  ?= 2
ECO_CLOSE_JOBS   ?= $(TOOL_THREADS)
eco_close_flow    = $(call pnr_flow,$(TOP_CONFIG),$(ECO_BUILD),TOP_SLICE_LEF="$(TOP_SLICE_LEF)" \
                      TOP_SLICE_SLOW_LIB="$(TOP_VIEWS)/bonaire_slice_slow.lib" \
                      TOP_SLICE_FAST_LIB="$(TOP_VIEWS)/bonaire_slice_fast.lib" TOP_BUDGET_PORTS="" \
                      TOP_SLICE_GDS="$(TOP_SLICE_GDS)" \
                      -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc $(1))

eco-close:
	$(PINNED) signoff run $(ECO_ROOT)/signoff/bonaire_top_eco.toml --only parasitics -j $(ECO_CLOSE_JOBS) \
	  --out $(ECO_CLOSE)/signoff > $(ECO_CLOSE).log 2>&1 || { tail -n 20 $(ECO_CLOSE).log; exit 1; }
	$(call eco_close_flow,run RUN_SCRIPT=$(ECO_ROOT)/flow/eco/close.tcl RUN_LOG_NAME_STEM=eco_close \
	  ECO_CLOSE_PARASITICS=$(ECO_CLOSE)/signoff/parasitics ECO_CLOSE_FLOOR=$(ECO_CLOSE_FLOOR) \
	  ECO_CLOSE_RESIZED=$(ECO_REPORTS)/eco_resized.tsv)
	grep -h "ECO close" $(ECO_BUILD)/logs/asap7/bonaire_top/base/eco_close.log

eco: eco-layout
	$(MAKE) --no-print-directory eco-final
	$(MAKE) --no-print-directory eco-close
	$(MAKE) --no-print-directory eco-final

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
ECO_IMAGE ?= $(ECO_ROOT)/runs/eco_north.png

.PHONY: eco-image

eco-image:
	QT_QPA_PLATFORM=offscreen $(call eco_flow,run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(ECO_ROOT)/flow/eco/picture.tcl RUN_LOG_NAME_STEM=eco_image \
	  ECO_IMAGE_DEF=$(ECO_FINAL)/bonaire_top.def ECO_IMAGE_PNG=$(ECO_IMAGE) ECO_PREFIX=eco1)
