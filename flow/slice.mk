# ============================================================================
# slice.mk : synthesis and layout targets of the slice partition
# ============================================================================

include tools/tools.mk

SLICE_BUILD           := $(CURDIR)/build/slice
SLICE_WORK            := $(SLICE_BUILD)/orfs
SLICE_CONFIG          := $(CURDIR)/flow/slice/config.mk
SLICE_RESULTS         := $(SLICE_WORK)/results/asap7/bonaire_slice/base
SLICE_FILES           := rtl/bonaire_slice.f
SLICE_SDC             := constraints/bonaire_slice.func.sdc
SLICE_FLOORPLAN_HOOKS := $(addprefix flow/slice/,config.mk floorplan.tcl scan.tcl macros.tcl regions.tcl pdn.tcl pins.tcl)
SLICE_PLACE_HOOKS     := $(addprefix flow/slice/,config.mk scan.tcl resize.tcl) flow/spares.tcl flow/spares.tsv
SLICE_CTS_HOOKS       := $(addprefix flow/slice/,config.mk tree.tcl cts.tcl clock_report.tcl)
SLICE_GRT_HOOKS       := $(addprefix flow/slice/,config.mk grt.tcl grt_check.tcl clock_report.tcl)
SLICE_ROUTE_HOOKS     := $(addprefix flow/slice/,config.mk route.tcl balance.tcl clock_report.tcl)
SLICE_NETLIST         := $(SLICE_BUILD)/synth/bonaire_slice.v
SLICE_PLACED          := $(SLICE_BUILD)/placed/bonaire_slice.def
SLICE_FINAL           := $(SLICE_BUILD)/final
SLICE_VIEWS           := $(SLICE_BUILD)/views
SLICE_PICTURE         := runs/slice_placed.png
SLICE_ROUTED_PICTURE  := runs/slice_routed.png
SLICE_KEEP            := -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc

export ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/slice/config.mk)
export FLOW_HOME

.PHONY: frozen-start-slice synth-slice floorplan-slice place-slice cts-slice grt-slice route-slice final-slice \
        views-slice picture-slice picture-routed-slice early-slice clean-slice slice-def

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): tools/synth_slice.tcl flow/slice/clock_gate_cell.v $(SLICE_SDC) $(SLICE_FILES) $(shell cat $(SLICE_FILES) 2>/dev/null)
	mkdir -p $(dir $@)
	$(call synth_script,tools/synth_slice.tcl,$(SLICE_FILES) $(SLICE_SDC) $(dir $@),$(dir $@)synth.log)

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
# The stock flow follows neither the hooks nor the netlist's date, so each
# stage is cleared before it runs. The place call keeps the flow's copy of the
# netlist (-o), which it would otherwise take again and floorplan anew.
floorplan-slice: $(SLICE_RESULTS)/2_floorplan.odb

$(SLICE_RESULTS)/2_floorplan.odb: $(SLICE_NETLIST) $(SLICE_SDC) $(SLICE_FLOORPLAN_HOOKS)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),clean_synth clean_floorplan clean_place)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),floorplan)
	$(MAKE) -f flow/slice.mk slice-def STAGE=2_floorplan

place-slice: $(SLICE_PLACED)

$(SLICE_PLACED): $(SLICE_RESULTS)/2_floorplan.odb $(SLICE_PLACE_HOOKS)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),clean_place)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),place) $(SLICE_KEEP)
	for stage in 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place; do \
	  $(MAKE) -f flow/slice.mk slice-def STAGE=$$stage || exit 1; \
	done
	mkdir -p $(dir $@)
	cp $(SLICE_BUILD)/def/3_place.def $@

# ----------------------------------------------------------------------------
# Clock tree and routing
# ----------------------------------------------------------------------------
cts-slice: $(SLICE_RESULTS)/4_cts.odb

$(SLICE_RESULTS)/4_cts.odb: $(SLICE_PLACED) $(SLICE_SDC) $(SLICE_CTS_HOOKS)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),clean_cts)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),cts) $(SLICE_KEEP)
	$(MAKE) -f flow/slice.mk slice-def STAGE=4_cts

# Detailed routing starts only from a global route that the router takes as
# routable in detail, with setup and hold within SLICE_GRT_SLACK (ps) of met.
# The global route itself stops with an error on overflow. Global routes read
# 20 to 65 ps worse setup here than the extracted detailed route, so the bar
# is a tenth of the period.
SLICE_GRT_SLACK ?= -70

grt-slice: $(SLICE_RESULTS)/5_1_grt.odb

$(SLICE_RESULTS)/5_1_grt.odb: $(SLICE_RESULTS)/4_cts.odb $(SLICE_GRT_HOOKS)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),clean_route)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),grt) $(SLICE_KEEP)
	$(MAKE) -f flow/slice.mk slice-def STAGE=5_1_grt

route-slice: $(SLICE_RESULTS)/5_route.odb

$(SLICE_RESULTS)/5_route.odb: $(SLICE_RESULTS)/5_1_grt.odb $(SLICE_ROUTE_HOOKS)
	python3 flow/slice/judge_grt.py $(SLICE_WORK)/reports/asap7/bonaire_slice/base/5_grt_judge.txt $(SLICE_GRT_SLACK)
	rm -f $(SLICE_RESULTS)/5_2_route.odb $(SLICE_RESULTS)/5_3_fillcell.odb $(SLICE_RESULTS)/5_route.odb
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),route) $(SLICE_KEEP)
	for stage in 5_2_route 5_route; do \
	  $(MAKE) -f flow/slice.mk slice-def STAGE=$$stage || exit 1; \
	done

# The final DEF and netlist are written before extraction, which drops the
# router's patches. The GDS is the flow's merge of that DEF, with the pin
# shapes drawn on metal too.
final-slice: $(SLICE_FINAL)/bonaire_slice.gds

$(SLICE_FINAL)/bonaire_slice.gds: $(SLICE_RESULTS)/5_route.odb flow/slice/pin_metal.py
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),clean_finish)
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),finish) $(SLICE_KEEP)
	mkdir -p $(SLICE_FINAL)
	cp $(SLICE_RESULTS)/6_final.def $(SLICE_FINAL)/bonaire_slice.def
	cp $(SLICE_RESULTS)/6_final.v $(SLICE_FINAL)/bonaire_slice.v
	python3 flow/slice/pin_metal.py $(SLICE_RESULTS)/6_final.gds $(SLICE_FINAL)/bonaire_slice.gds

slice-def:
	mkdir -p $(SLICE_BUILD)/def
	STAGE_ODB=$(SLICE_RESULTS)/$(STAGE).odb STAGE_DEF=$(SLICE_BUILD)/def/$(STAGE).def \
	  $(call pnr_script,flow/slice/def.tcl,$(SLICE_BUILD)/def/$(STAGE).log)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from an SDC
# without the port drivers, whose cells would count into every arc. The
# routed slice is read with the flow's extracted parasitics. The abstract's
# M5 obstruction is cut to the outline, since the bloated one covers the
# pass-through pins and the top could not reach them.
views-slice: $(SLICE_FINAL)/bonaire_slice.gds flow/slice/views.tcl
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEWS)/bonaire_slice.views.sdc
	for corner in slow fast typical; do \
	  VIEW_ODB=$(SLICE_RESULTS)/6_final.odb VIEW_SPEF=$(SLICE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(SLICE_VIEWS)/bonaire_slice.views.sdc VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) \
	    $(call pnr_script,flow/slice/views.tcl,$(SLICE_VIEWS)/$$corner.log) || exit 1; \
	done
	cp $(SLICE_FINAL)/bonaire_slice.def $(SLICE_VIEWS)/bonaire_slice.def
	python3 flow/top/clip_obstructions.py $(SLICE_VIEWS)/bonaire_slice.lef M5

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
picture-slice: $(SLICE_PLACED)
	mkdir -p $(dir $(SLICE_PICTURE))
	PICTURE_DEF=$(SLICE_PLACED) PICTURE_PNG=$(SLICE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

picture-routed-slice: $(SLICE_FINAL)/bonaire_slice.gds
	mkdir -p $(dir $(SLICE_ROUTED_PICTURE))
	PICTURE_DEF=$(SLICE_FINAL)/bonaire_slice.def PICTURE_PNG=$(SLICE_ROUTED_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/picture_routed.tcl > $(SLICE_BUILD)/picture_routed.log 2>&1

early-slice: $(SLICE_PLACED)
	signoff run signoff/bonaire_slice.toml --early $(SLICE_PLACED)

# ----------------------------------------------------------------------------
# Start of the frozen comparison
# ----------------------------------------------------------------------------
# The floorplan of release 1.2's slice, built from that commit's own files,
# gives the ports, pins, pin order and outline that the slice must keep.
SLICE_FROZEN_COMMIT := 498c928
SLICE_FROZEN        := $(SLICE_BUILD)/frozen
SLICE_FROZEN_DEF    := $(SLICE_FROZEN)/bonaire_slice_1.2_floorplan.def

frozen-start-slice: $(SLICE_FROZEN_DEF)

$(SLICE_FROZEN_DEF):
	rm -rf $(SLICE_FROZEN)
	mkdir -p $(SLICE_FROZEN)/tree $(SLICE_FROZEN)/build
	git archive $(SLICE_FROZEN_COMMIT) | tar -x -C $(SLICE_FROZEN)/tree
	ln -s $(SLICE_FROZEN)/build $(SLICE_FROZEN)/tree/build
	$(MAKE) --no-print-directory -C $(SLICE_FROZEN)/tree -f flow/slice.mk floorplan-slice TOOL_CPUS=$(TOOL_CPUS)
	cp $(SLICE_FROZEN)/build/slice/def/2_floorplan.def $@

clean-slice:
	rm -rf $(SLICE_WORK) $(SLICE_BUILD)/def $(SLICE_BUILD)/placed $(SLICE_FINAL) $(SLICE_VIEWS)
