# ============================================================================
# top.mk : make targets of the bonaire_top layout
# ============================================================================
# From the repository root: make -f flow/top.mk synth-top floorplan-top place-top

TOP_ROOT  := $(abspath .)
TOP_BUILD := $(TOP_ROOT)/build/top
TOP_RTL   ?= $(TOP_ROOT)/rtl/bonaire_top.f
TOP_IMAGE ?= $(TOP_ROOT)/runs/top_placed.png

include $(TOP_ROOT)/tools/tools.mk

# ----------------------------------------------------------------------------
# Slice views
# ----------------------------------------------------------------------------
# synth-top copies the slice build's abstract, timing views and layout, so
# that every stage of one run sees the same ones. The layout flow repairs
# against budget views: the slice's own views with each port's slack on
# budget version 2 added to its arcs, so that the top keeps the budget in
# every placement and does not spend what the slice left. Synthesis, flat
# timing and sign-off read the slice's own views.
TOP_SLICE_BUILD     = $(TOP_ROOT)/build/slice/views
TOP_SLICE_ROUTED    = $(TOP_ROOT)/build/slice/orfs/results/asap7/bonaire_slice/base
TOP_VIEWS           = $(TOP_BUILD)/slice_views
TOP_SLICE_LEF      ?= $(TOP_VIEWS)/bonaire_slice.lef
TOP_SLICE_GDS      ?= $(TOP_VIEWS)/bonaire_slice.gds
TOP_BUDGET_SDC      = $(TOP_ROOT)/constraints/bonaire_slice.func.sdc

# TOP_BUDGET_VIEWS = 0 builds the top of release 1.0 on the slice's own views
# (runs/budget_hold_1.1.rst).
TOP_BUDGET_VIEWS ?= 1
ifeq ($(TOP_BUDGET_VIEWS),1)
TOP_SLICE_SLOW_LIB ?= $(TOP_VIEWS)/bonaire_slice_slow.budget.lib
TOP_SLICE_FAST_LIB ?= $(TOP_VIEWS)/bonaire_slice_fast.budget.lib
TOP_BUDGET_PORTS    = $(TOP_VIEWS)/bonaire_slice_slow.budget.sdc $(TOP_VIEWS)/bonaire_slice_fast.budget.sdc
else
TOP_SLICE_SLOW_LIB ?= $(TOP_VIEWS)/bonaire_slice_slow.lib
TOP_SLICE_FAST_LIB ?= $(TOP_VIEWS)/bonaire_slice_fast.lib
TOP_BUDGET_PORTS    =
endif

# Each port's offset also takes a calibration, the most that the flow's slack
# on these views lay above the flat slack on the budget over the eight
# placements (make budget-calibration-top), and a guard band for what a
# rebuild of the top moves: one standard deviation of the gap between the two
# placements of a row, rounded up. The views are compared with the netlist at
# the slice clock pins' transition in the top (ps).
TOP_BUDGET_GUARD_slow   ?= 4
TOP_BUDGET_GUARD_fast   ?= 2
TOP_BUDGET_CALIBRATION   = $(TOP_ROOT)/flow/top/budget_calibration.tsv
TOP_BUDGET_ADJUST        = $(TOP_ROOT)/flow/top/budget_adjust.tsv
TOP_CLOCK_SLEW_slow      = 46
TOP_CLOCK_SLEW_fast      = 33

# The hold repair's margin stays only at ports where the fast view's
# calibration was seen below the flow's hold error at some placement
# (flow/top/budget_gaps.tsv, from make budget-calibration-top). Elsewhere the
# margin only spends the room between setup and hold, and the guard band
# covers what a rebuild moves. The room
# is the budget less what the views and margins take and the spread that the
# top needs from the maximum at SS to the minimum at FF (make
# budget-spread-top, from a signed-off top's flat timing); a port without
# room fails the views.
TOP_BUDGET_GAPS_SEEN     = $(TOP_ROOT)/flow/top/budget_gaps.tsv
TOP_BUDGET_SPREAD        = $(TOP_ROOT)/flow/top/budget_spread.tsv
TOP_BUDGET_WINDOW        = $(TOP_VIEWS)/budget_window.tsv
TOP_BUDGET_FLAT         ?= $(TOP_ROOT)/build/checks/flat
top_setting              = $(shell sed -n 's/^export $(1) *= *//p' $(TOP_ROOT)/flow/top/config.mk)

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
TOP_CONFIG  = $(TOP_ROOT)/flow/top/config.mk
TOP_RESULTS = $(TOP_BUILD)/results/asap7/bonaire_top/base
TOP_REPORTS = $(TOP_BUILD)/reports/asap7/bonaire_top/base
TOP_NETLIST = $(TOP_BUILD)/synth/bonaire_top.v
TOP_PLACED  = $(TOP_BUILD)/placed/bonaire_top.def

# The flow takes the synthesized netlist as its own and redoes no synthesis.
TOP_SETTINGS = TOP_SLICE_LEF="$(TOP_SLICE_LEF)" TOP_SLICE_SLOW_LIB="$(TOP_SLICE_SLOW_LIB)" \
               TOP_BUDGET_PORTS="$(TOP_BUDGET_PORTS)" \
               TOP_SLICE_FAST_LIB="$(TOP_SLICE_FAST_LIB)" TOP_SLICE_GDS="$(TOP_SLICE_GDS)" \
               -o $(TOP_RESULTS)/1_2_yosys.v -o $(TOP_RESULTS)/1_2_yosys.sdc

top_flow   = $(call pnr_flow,$(TOP_CONFIG),$(TOP_BUILD),$(TOP_SETTINGS) $(1))
top_report = $(call top_flow,run RUN_SCRIPT=$(TOP_ROOT)/flow/top/report_stage.tcl \
               TOP_STAGE=$(1) TOP_STAGE_SDC=$(2) RUN_LOG_NAME_STEM=top_$(1))

.PHONY: synth-top synth-top-netlist budget-views-top budget-spread-top budget-calibration-top floorplan-top place-top cts-top grt-top route-top final-top check-top image-top image-routed-top early-top clean-top

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-top:
	mkdir -p $(TOP_BUILD)/synth $(TOP_RESULTS) $(TOP_VIEWS)
	cp $(TOP_SLICE_BUILD)/bonaire_slice.lef $(TOP_SLICE_BUILD)/bonaire_slice_slow.lib \
	   $(TOP_SLICE_BUILD)/bonaire_slice_fast.lib $(TOP_VIEWS)/
	cp $(TOP_ROOT)/build/slice/final/bonaire_slice.gds $(TOP_VIEWS)/
	python3 $(TOP_ROOT)/flow/top/clip_obstructions.py $(TOP_VIEWS)/bonaire_slice.lef M5
	$(if $(TOP_BUDGET_PORTS),$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk budget-views-top)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk synth-top-netlist

budget-views-top:
	python3 $(TOP_ROOT)/scripts/budget_window.py judge --sdc $(TOP_BUDGET_SDC) \
	  --corrections $(TOP_BUDGET_CALIBRATION) --adjust $(TOP_BUDGET_ADJUST) \
	  --guard slow=$(TOP_BUDGET_GUARD_slow) --guard fast=$(TOP_BUDGET_GUARD_fast) \
	  --repair-margin slow=$(call top_setting,SETUP_SLACK_MARGIN) --repair-margin fast=$(call top_setting,HOLD_SLACK_MARGIN) \
	  --spread $(TOP_BUDGET_SPREAD) --gaps $(TOP_BUDGET_GAPS_SEEN) --out $(TOP_BUDGET_WINDOW)
	python3 $(TOP_ROOT)/scripts/budget_view.py --corner slow --clock-slew $(TOP_CLOCK_SLEW_slow) \
	  --lib $(TOP_VIEWS)/bonaire_slice_slow.lib --netlist $(TOP_ROOT)/build/slice/final/bonaire_slice.v \
	  --spef $(TOP_SLICE_ROUTED)/6_final.spef --sdc $(TOP_BUDGET_SDC) --margin $(TOP_BUDGET_GUARD_slow) \
	  --corrections $(TOP_BUDGET_CALIBRATION) --adjust $(TOP_BUDGET_ADJUST) --window $(TOP_BUDGET_WINDOW) --tool "$(TIMER)" \
	  --out $(TOP_VIEWS)/bonaire_slice_slow.budget.lib --port-sdc $(TOP_VIEWS)/bonaire_slice_slow.budget.sdc
	python3 $(TOP_ROOT)/scripts/budget_view.py --corner fast --clock-slew $(TOP_CLOCK_SLEW_fast) \
	  --lib $(TOP_VIEWS)/bonaire_slice_fast.lib --netlist $(TOP_ROOT)/build/slice/final/bonaire_slice.v \
	  --spef $(TOP_SLICE_ROUTED)/6_final.spef --sdc $(TOP_BUDGET_SDC) --margin $(TOP_BUDGET_GUARD_fast) \
	  --corrections $(TOP_BUDGET_CALIBRATION) --adjust $(TOP_BUDGET_ADJUST) --window $(TOP_BUDGET_WINDOW) --tool "$(TIMER)" \
	  --out $(TOP_VIEWS)/bonaire_slice_fast.budget.lib --port-sdc $(TOP_VIEWS)/bonaire_slice_fast.budget.sdc

synth-top-netlist:
	NUM_CORES=$(TOOL_THREADS) $(call synth_script,$(TOP_ROOT)/tools/synth_top.tcl, \
	  $(TOP_RTL) $(TOP_ROOT)/constraints/bonaire_top.func.sdc $(TOP_NETLIST) $(TOP_BUILD)/synth \
	  "$(TOP_VIEWS)/bonaire_slice_slow.lib" "$(TOP_SLICE_LEF)",$(TOP_BUILD)/synth/synth.log)
	cp $(TOP_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_ROOT)/constraints/bonaire_top.flow.sdc $(TOP_RESULTS)/1_2_yosys.sdc
	rm -f $(TOP_RESULTS)/1_synth.*
	$(call top_flow,synth)

# ----------------------------------------------------------------------------
# Floorplan: die, slices, pins, taps, power grid
# ----------------------------------------------------------------------------
floorplan-top:
	$(call top_flow,clean_floorplan floorplan)
	$(call top_report,2_floorplan,2_floorplan.sdc)

# ----------------------------------------------------------------------------
# Placement: global, repair, detailed
# ----------------------------------------------------------------------------
place-top:
	$(call top_flow,clean_place place)
	$(call top_report,3_3_place_gp,2_floorplan.sdc)
	$(call top_report,3_4_place_resized,2_floorplan.sdc)
	$(call top_report,3_place,3_place.sdc)
	mkdir -p $(dir $(TOP_PLACED))
	cp $(TOP_RESULTS)/3_place.def $(TOP_PLACED)
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk check-top image-top

# ----------------------------------------------------------------------------
# Clock tree: spine trunk, register trees, repair
# ----------------------------------------------------------------------------
cts-top:
	$(call top_flow,clean_cts cts)
	$(call top_report,4_cts,4_cts.sdc)

# ----------------------------------------------------------------------------
# Routing: global route judged before the detailed route
# ----------------------------------------------------------------------------
# Detailed routing starts only from a global route that the router takes as
# routable, with setup and hold within TOP_GRT_SLACK (ps) of met.
TOP_GRT_SLACK ?= -10

grt-top:
	$(call top_flow,clean_route grt)

route-top:
	python3 $(TOP_ROOT)/flow/top/judge_grt.py $(TOP_REPORTS)/5_grt_judge.txt $(TOP_GRT_SLACK)
	rm -f $(TOP_RESULTS)/5_2_route.odb $(TOP_RESULTS)/5_3_fillcell.odb $(TOP_RESULTS)/5_route.odb
	$(call top_flow,route)

# ----------------------------------------------------------------------------
# Final DEF, netlist and merged GDS
# ----------------------------------------------------------------------------
# The flow writes the DEF and netlist before extraction, which drops the
# router's patches.
TOP_FINAL = $(TOP_BUILD)/final

final-top:
	$(call top_flow,clean_finish finish)
	mkdir -p $(TOP_FINAL)
	cp $(TOP_RESULTS)/6_final.def $(TOP_FINAL)/bonaire_top.def
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/bonaire_top.v
	cp $(TOP_RESULTS)/6_final.gds $(TOP_FINAL)/bonaire_top.gds
	python3 $(TOP_ROOT)/flow/top/check_chains.py $(TOP_FINAL)/bonaire_top.v
	$(MAKE) --no-print-directory -f $(TOP_ROOT)/flow/top.mk image-routed-top

image-routed-top:
	QT_QPA_PLATFORM=offscreen $(call top_flow,run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/save_routed.tcl RUN_LOG_NAME_STEM=top_routed_image \
	  TOP_IMAGE_DEF=$(TOP_FINAL)/bonaire_top.def TOP_IMAGE_PNG=$(TOP_ROOT)/runs/top_routed.png)

check-top:
	python3 $(TOP_ROOT)/scripts/check_top_floorplan.py $(TOP_PLACED) $(TOP_SLICE_LEF) $(TOP_CONFIG)

image-top:
	QT_QPA_PLATFORM=offscreen $(call top_flow,run OPENROAD_EXE=$(shell command -v openroad) \
	  RUN_SCRIPT=$(TOP_ROOT)/flow/top/save_image.tcl RUN_LOG_NAME_STEM=top_image \
	  TOP_IMAGE_DEF=$(TOP_PLACED) TOP_IMAGE_PNG=$(TOP_IMAGE))

# ----------------------------------------------------------------------------
# Budget view calibration
# ----------------------------------------------------------------------------
# The flow's slack at every slice pin of the routed top, on the views that it
# was built with, against flat timing of the same top (make flat-timing after
# sign-off's extraction). This target writes budget_calibration.tsv, which is
# committed with it.
TOP_BUDGET_SLACK       = $(TOP_BUILD)/budget_slack.tsv
TOP_BUDGET_GAPS        = $(TOP_BUILD)/budget_gaps.tsv
TOP_BUDGET_PATH_REPORT = $(TOP_BUILD)/budget_paths.rpt
TOP_BUDGET_PATHS      ?=
TOP_BUDGET_SPREAD_SOURCE ?= the flat timing in $(TOP_BUDGET_FLAT) at commit $(shell git -C $(TOP_ROOT) rev-parse --short HEAD)
TOP_BUDGET_SOURCE     ?= the routed top of commit $(shell git -C $(TOP_ROOT) rev-parse --short HEAD) and its flat timing

budget-spread-top:
	python3 $(TOP_ROOT)/scripts/budget_window.py spread --flat $(TOP_BUDGET_FLAT) --sdc $(TOP_BUDGET_SDC) \
	  --source "$(TOP_BUDGET_SPREAD_SOURCE)" --out $(TOP_BUDGET_SPREAD)

budget-calibration-top:
	$(call top_flow,run RUN_SCRIPT=$(TOP_ROOT)/flow/top/budget_slack.tcl RUN_LOG_NAME_STEM=top_budget_slack \
	  TOP_BUDGET_SLACK=$(TOP_BUDGET_SLACK) TOP_BUDGET_PATHS="$(TOP_BUDGET_PATHS)" \
	  TOP_BUDGET_PATH_REPORT=$(TOP_BUDGET_PATH_REPORT))
	python3 $(TOP_ROOT)/scripts/budget_calibration.py --flow $(TOP_BUDGET_SLACK) \
	  --offsets slow=$(TOP_VIEWS)/bonaire_slice_slow.budget.offsets.tsv \
	  --offsets fast=$(TOP_VIEWS)/bonaire_slice_fast.budget.offsets.tsv \
	  --flat $(TOP_ROOT)/build/checks/flat --guard slow=$(TOP_BUDGET_GUARD_slow) --guard fast=$(TOP_BUDGET_GUARD_fast) \
	  --source "$(TOP_BUDGET_SOURCE)" --gaps $(TOP_BUDGET_GAPS) --out $(TOP_BUDGET_CALIBRATION)

# ----------------------------------------------------------------------------
# Early sign-off of the placed top
# ----------------------------------------------------------------------------
early-top:
	signoff run signoff/bonaire_top.toml --early $(TOP_PLACED)

clean-top:
	rm -rf $(TOP_BUILD)/results $(TOP_BUILD)/logs $(TOP_BUILD)/reports $(TOP_BUILD)/objects
