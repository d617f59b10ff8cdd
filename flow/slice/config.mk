# ============================================================================
# config.mk : layout settings of the slice partition
# ============================================================================

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR    := $(abspath $(SLICE_FLOW_DIR)/../..)
SLICE_BUILD    ?= $(PROJECT_DIR)/build/slice

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------
export PLATFORM            = asap7
export DESIGN_NAME         = bonaire_slice
export DESIGN_NICKNAME     = bonaire_slice

export SYNTH_NETLIST_FILES = $(SLICE_BUILD)/synth/bonaire_slice.v
export VERILOG_FILES       = $(SYNTH_NETLIST_FILES)
export SDC_FILE            = $(PROJECT_DIR)/constraints/bonaire_slice.func.sdc
export SLICE_SDC           = $(SDC_FILE)

export ASAP7_USE_VT        = LVT RVT SLVT
export CORNER              = WC
export CORNERS             = slow fast
export SRAM_LEF            = $(PLATFORM_DIR)/lef/fakeram_256x128.lef
export SRAM_LIB            = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
export ADDITIONAL_LEFS     = $(SRAM_LEF)
export ADDITIONAL_LIBS     = $(SRAM_LIB)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(SRAM_LIB)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(SRAM_LIB)

export NUM_CORES           = 8

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export SLICE_UTILIZATION   = 0.63
export SLICE_OUTLINE       = 156.816 180.090
export SLICE_CHANNEL       = 12.0
export SLICE_COLUMN        = 20.0
export SRAM_MASTER         = fakeram_256x128

export PRE_FLOORPLAN_TCL   = $(SLICE_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL  = $(SLICE_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(SLICE_FLOW_DIR)/regions.tcl
export MACRO_PLACE_HALO    = 1.0 1.0
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = $(SLICE_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL        = $(SLICE_FLOW_DIR)/pins.tcl

export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M6

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export SCAN_CHAINS         = 16
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(SLICE_FLOW_DIR)/scan.tcl
export PLACE_DENSITY       = 0.60
export GPL_TIMING_DRIVEN   = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_RESIZE_TCL     = $(SLICE_FLOW_DIR)/resize.tcl
export SPARE_TCL           = $(PROJECT_DIR)/flow/spares.tcl
export SPARE_TABLE         = $(PROJECT_DIR)/flow/spares.tsv
export SPARE_CLUSTERS      = 8
export SPARE_REACH         = 40
export SPARE_CLOCK         = clk

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
export SLICE_CLOCK_SKEW    = 20
export SRAM_GATE_MASTER    = ICGx5_ASAP7_75t_L
export PRE_CTS_TCL         = $(SLICE_FLOW_DIR)/tree.tcl
export CTS_BUFFERS         = $(foreach vt,L R,$(foreach size,4f 6f 8 12f 16f 24,BUFx$(size)_ASAP7_75t_$(vt)))
export CTS_ARGS            = -apply_ndr none -max_skew $(SLICE_CLOCK_SKEW) -clone_clock_gates \
                             -sink_clustering_size 40 -sink_clustering_max_diameter 80 -buf_list {$(CTS_BUFFERS)}
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL        = $(SLICE_FLOW_DIR)/cts.tcl
export HOLD_SLACK_MARGIN   = 10
export SETUP_SLACK_MARGIN  = 0

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(SLICE_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/grt_check.tcl
export POST_DETAIL_ROUTE_TCL = $(SLICE_FLOW_DIR)/route.tcl
export POST_FINAL_REPORT_TCL = $(SLICE_FLOW_DIR)/clock_report.tcl
