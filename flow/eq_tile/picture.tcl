# ==============================================================================
# picture.tcl
# eq_tile placed layout as a PNG
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
read_def $out_dir/6_legalize.def

# Cells, M5 pins and straps, M7 supply pins
set options {}
foreach layer {M1 M2 M3 M4 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width 2400 {*}$options $out_dir/eq_tile_placed.png
