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
SLICE_PLACE_HOOKS     := $(addprefix flow/slice/,config.mk scan.tcl resize.tcl)
SLICE_NETLIST         := $(SLICE_BUILD)/synth/bonaire_slice.v
SLICE_PLACED          := $(SLICE_BUILD)/placed/bonaire_slice.def
SLICE_VIEWS           := $(SLICE_BUILD)/views
SLICE_PICTURE         := runs/slice_placed.png

export ASAP7_USE_VT := $(shell sed -n 's/^export ASAP7_USE_VT *= *//p' flow/slice/config.mk)
export FLOW_HOME

.PHONY: synth-slice floorplan-slice place-slice views-slice picture-slice early-slice clean-slice slice-def

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synth-slice: $(SLICE_NETLIST)

$(SLICE_NETLIST): tools/synth_slice.tcl $(SLICE_SDC) $(SLICE_FILES) $(shell cat $(SLICE_FILES) 2>/dev/null)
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
	$(call pnr_flow,$(SLICE_CONFIG),$(SLICE_WORK),place) \
	  -o $(SLICE_RESULTS)/1_2_yosys.v -o $(SLICE_RESULTS)/1_2_yosys.sdc
	for stage in 3_1_place_gp_skip_io 3_3_place_gp 3_4_place_resized 3_place; do \
	  $(MAKE) -f flow/slice.mk slice-def STAGE=$$stage || exit 1; \
	done
	mkdir -p $(dir $@)
	cp $(SLICE_BUILD)/def/3_place.def $@

slice-def:
	mkdir -p $(SLICE_BUILD)/def
	STAGE_ODB=$(SLICE_RESULTS)/$(STAGE).odb STAGE_DEF=$(SLICE_BUILD)/def/$(STAGE).def \
	  $(call pnr_script,flow/slice/def.tcl,$(SLICE_BUILD)/def/$(STAGE).log)

# ----------------------------------------------------------------------------
# Views for the top
# ----------------------------------------------------------------------------
# Each corner's timing view is written in a session of its own, from an SDC
# without the port drivers, whose cells would count into every arc.
views-slice: $(SLICE_PLACED)
	mkdir -p $(SLICE_VIEWS)
	grep -v '^set_driving_cell' $(SLICE_SDC) > $(SLICE_VIEWS)/bonaire_slice.views.sdc
	for corner in slow fast typical; do \
	  VIEW_ODB=$(SLICE_RESULTS)/3_place.odb VIEW_SDC=$(SLICE_VIEWS)/bonaire_slice.views.sdc \
	  VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) \
	    $(call pnr_script,flow/slice/views.tcl,$(SLICE_VIEWS)/$$corner.log) || exit 1; \
	done
	cp $(SLICE_PLACED) $(SLICE_VIEWS)/bonaire_slice.def

# ----------------------------------------------------------------------------
# Picture and early sign-off
# ----------------------------------------------------------------------------
picture-slice: $(SLICE_PLACED)
	mkdir -p $(dir $(SLICE_PICTURE))
	PICTURE_DEF=$(SLICE_PLACED) PICTURE_PNG=$(SLICE_PICTURE) QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/slice/picture.tcl > $(SLICE_BUILD)/picture.log 2>&1

early-slice: $(SLICE_PLACED)
	signoff run signoff/bonaire_slice.toml --early $(SLICE_PLACED)

clean-slice:
	rm -rf $(SLICE_WORK) $(SLICE_BUILD)/def $(SLICE_BUILD)/placed $(SLICE_VIEWS)
