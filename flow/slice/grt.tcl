# ============================================================================
# grt.tcl : clock layers for global routing
# ============================================================================

# The trunk of the tree keeps to M5 and M6; leaf nets come down to the pins.
set_routing_layers -clock M5-M6
