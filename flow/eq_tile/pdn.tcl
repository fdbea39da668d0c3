# ==============================================================================
# pdn.tcl
# eq_tile supply grid, M7 straps as the block pins
# ==============================================================================

set input_stage 1_floorplan
source [file join [file dirname [info script]] load.tcl]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name tile -pins M7

# Rails
add_pdn_stripe -grid tile -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid tile -layer M2 -width $rail_width -followpins

# Straps over the whole core, the keep-out included
foreach {layer strap} [list M5 $strap_m5 M6 $strap_m6 M7 $strap_m7] {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid tile -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

# Register band along the pin edge: M6 straps at half the pitch, because the
# window, tap, delay-line and gradient registers and their clock leaves draw
# the densest current there
lassign $strap_m6_band width spacing pitch offset count
add_pdn_stripe -grid tile -layer M6 -width $width -spacing $spacing -pitch $pitch -offset $offset \
  -number_of_straps $count

add_pdn_connect -grid tile -layers {M1 M2}
add_pdn_connect -grid tile -layers {M2 M5}
add_pdn_connect -grid tile -layers {M5 M6}
add_pdn_connect -grid tile -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

pdngen

write_db $out_dir/2_pdn.odb
write_def $out_dir/2_pdn.def
