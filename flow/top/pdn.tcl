# ============================================================================
# pdn.tcl : power grid of bonaire_top
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Rails and M5/M6 straps feed the top's own cells and stop at the slices.
# The M8 and M9 straps run over the whole die, at twice the density of M7
# and the widest that M8 allows: at M7's pitch and 1.6 um the drop from the
# bumps to the slices read 2.2% on VDD and 2.5% on VSS. The M5 straps stand
# 5.4 um apart, since at 10.8 um a clock buffer beside a slice's corner,
# 8 um from the nearest strap along the rails, read 2.1%. M6 and M8 both run
# east-west, so M7 straps carry the via stacks between them.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 2.0
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 10.256 -pitch 21.6 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 2.0   -spacing 3.4    -pitch 10.8 -offset 4.0 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 2.0   -spacing 3.4    -pitch 10.8 -offset 4.0 -extend_to_boundary

# Cut pitches keep V6 and V7 cuts 45 nm apart and V8 cuts 57 nm apart, as
# the kit's rules want and pdngen's default arrays don't.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------
# The slices' supply pins are their M6 straps, joined to the M7 straps above.
define_pdn_grid -name slices -macro -cells bonaire_slice -voltage_domains CORE \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
