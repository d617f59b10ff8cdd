# ============================================================================
# config.mk : ORFS design settings of bonaire_top
# ============================================================================

export TOP_FLOW_DIR := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
TOP_ROOT            := $(abspath $(TOP_FLOW_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = bonaire_top
export DESIGN_NICKNAME = bonaire_top
export PLATFORM        = asap7

# The first Vt gives the clock buffers; the platform's default corner is FF.
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER       = WC

export TOP_CONSTRAINTS = $(TOP_ROOT)/constraints
export SDC_FILE        = $(TOP_CONSTRAINTS)/bonaire_top.flow.sdc
export TOP_SDC         = $(SDC_FILE)

# Slice views, copied from the slice build by top.mk
export ADDITIONAL_LEFS = $(TOP_SLICE_LEF)
export ADDITIONAL_LIBS = $(TOP_SLICE_SLOW_LIB)

# Budget views of the slice, and the south port delays that go with them
export TOP_BUDGET_PORTS

export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(TOP_SLICE_SLOW_LIB)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_SLICE_FAST_LIB)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
export PRE_FLOORPLAN_TCL    = $(TOP_FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL   = $(TOP_FLOW_DIR)/scan.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(TOP_FLOW_DIR)/pins.tcl
export TAPCELL_TCL          = $(TOP_FLOW_DIR)/tapcell.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

export MACRO_PLACE_HALO  = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY   = 0.60
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(TOP_FLOW_DIR)/scan.tcl
export POST_RESIZE_TCL = $(TOP_FLOW_DIR)/resize.tcl
export SPARE_TCL       = $(TOP_ROOT)/flow/spares.tcl
export SPARE_TABLE     = $(TOP_ROOT)/flow/spares.tsv
export SPARE_CLUSTERS  = 8
export SPARE_REACH     = 40
export SPARE_CLOCK     = clk

# ----------------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------------
# The tree builder works only below the register roots; the trunk to the
# slices is built by PRE_CTS_TCL. Arrivals in ps. Sign-off's extraction gives
# each trunk segment 5 to 17% more capacitance than the router's does, which
# put the slice clock pins 40 ps later at SS on budget version 1 (310 in the
# flow, 345 to 354 at sign-off), so the trunk aims that much under the
# slice's clock latency.
export TOP_SLICE_ARRIVAL      = 350
export TOP_TRUNK_LAG          = 40
export TOP_REGISTER_LEAD      = 0
export TOP_REGISTER_ROOT     ?= trunk
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/tree.tcl
export CTS_ARGS               = -clk_nets {clk_registers csr_clk_registers} -apply_ndr none -max_skew 20

# Port budgets follow the built tree, so the SDC is read again after it.
# Repair aims 10 ps past setup, which the global route and extraction
# then take back in part.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 10
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/post_cts.tcl

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL  = $(TOP_FLOW_DIR)/grt.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/grt_check.tcl
export POST_DETAIL_ROUTE_TCL = $(TOP_FLOW_DIR)/post_route.tcl
export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final.tcl

# The GDS merge takes the routed slice's layout, copied by top.mk with its views.
export ADDITIONAL_GDS = $(TOP_SLICE_GDS)
