# ============================================================================
# picture.tcl : north end of the spine with the ECO cells
# ============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_IMAGE_DEF)

set block  [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Area around the new cells
set boxes {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match $::env(ECO_PREFIX)_* $name] || [string match *soft_*_q* $name]
      || [string match *select_commit_q* $name]} {
    lappend boxes [$inst getBBox]
  }
}
set x0 [tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]]
set y0 [tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]]
set x1 [tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]]
set y1 [tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]]
set margin [expr {10 * $micron}]
set area [lmap value [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] \
                           [expr {$x1 + $margin}] [expr {$y1 + $margin}]] {expr {$value / double($micron)}}]

select -type Inst -name "$::env(ECO_PREFIX)_*" -highlight 0
select -type Inst -name "*soft_*_q*" -highlight 0
select -type Inst -name "*select_commit_q*" -highlight 0

save_image -area $area -width 900 \
  -display_option {{Nets/Power} false} \
  -display_option {{Nets/Ground} false} \
  -display_option {{Nets/Signal} false} \
  -display_option {{Nets/Clock} false} \
  $::env(ECO_IMAGE_PNG)
