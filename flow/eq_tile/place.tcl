# ==============================================================================
# place.tcl
# eq_tile global placement
# ==============================================================================

set input_stage 3_scan_swap
source [file join [file dirname [info script]] load.tcl]

# OpenROAD's placer counted the keep-out blockage into every slice region and
# stopped at GPL-0301. The rows already end at the keep-out, so the blockage is
# lifted for this step and laid again after it.
set keepout_boxes {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepout_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  odb::dbBlockage_destroy $blockage
}

global_placement -timing_driven -density $place_density

foreach box $keepout_boxes {
  odb::dbBlockage_create $block {*}$box
}

# The slice regions only guide this step. Kept, they would close the slices to
# the buffers that repair and the clock tree add later.
foreach group [$block getGroups] {
  foreach inst [$group getInsts] {
    $group removeInst $inst
  }
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

write_db $out_dir/4_place.odb
write_def $out_dir/4_place.def
