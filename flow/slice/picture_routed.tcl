# ============================================================================
# picture_routed.tcl : clock tree image of the routed slice
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# All signal wires drawn make an image of over 600 KB, so the picture shows
# the routed clock nets over the SRAMs and the outline.
save_image -width 520 \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  $::env(PICTURE_PNG)
