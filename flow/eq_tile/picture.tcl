# ==============================================================================
# picture.tcl
# eq_tile placed layout as a PNG
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef $lef_files {
  read_lef $lef
}
set stage   [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_legalize"}]
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$out_dir/eq_tile_placed.png"}]
set width   [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 2400}]
read_def $out_dir/$stage.def

# Cells, M5 pins and straps, M7 supply pins
set options {}
foreach layer {M1 M2 M3 M4 M6 V1 V2 V3 V4 V5 V6} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -width $width {*}$options $picture
