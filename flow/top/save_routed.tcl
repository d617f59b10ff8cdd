# ============================================================================
# save_routed.tcl : picture of the routed top
# ============================================================================
# TOP_IMAGE_DEF is read with the flow's LEFs and drawn into TOP_IMAGE_PNG.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# Signal and clock wires over the slices' outlines; the supply straps over
# the whole die would hide them.
save_image -width 520 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pins} false} \
  $::env(TOP_IMAGE_PNG)
