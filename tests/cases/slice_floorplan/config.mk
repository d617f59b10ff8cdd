# ============================================================================
# config.mk : layout settings of the small slice cases
# ============================================================================

export SLICE_UTILIZATION = 0.63
export SLICE_COLUMN      = 4.0
export SRAM_MASTER       = fakeram_64x20
export MACRO_PLACE_HALO  = 0.5 0.5
export MACRO_ROWS_HALO_X = 0.5
export MACRO_ROWS_HALO_Y = 0.5
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export SCAN_CHAINS       = 16
