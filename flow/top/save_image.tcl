# ============================================================================
# save_image.tcl : picture of a top-level DEF
# ============================================================================
# TOP_IMAGE_DEF is read with the flow's LEFs and drawn into TOP_IMAGE_PNG.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(TOP_IMAGE_DEF)

# Cells are under a pixel at this scale, so the placement density map shows
# where they are. Supply straps and pin markers would hide it.
save_image -width 700 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Shape Types/Pins} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(TOP_IMAGE_PNG)
