# ============================================================================
# picture.tcl : placement density image of the placed slice
# ============================================================================

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $::env(ASAP7_USE_VT) {
  read_lef $lef_dir/asap7sc7p5t_28_[string map {VT {}} $vt]_1x_220121a.lef
}
read_lef $lef_dir/fakeram_256x128.lef
read_def $::env(PICTURE_DEF)

# Single cells drawn at this size make an image of over 500 KB, so the
# placement shows as a density map on a 3 um grid.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild

set options {}
foreach layer {V0 M1 V1 M2 V2 M3 V3} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 600 {*}$options \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Misc/Instances/Names} false} \
  -display_option {{Heat Maps/Placement Density} true} \
  $::env(PICTURE_PNG)
