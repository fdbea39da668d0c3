# ==============================================================================
# place.tcl
# ECO placement of the new cells in free sites
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/1_netlist.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Start cells held, fill taken out
# ------------------------------------------------------------------------------

# Fill goes from every row, so that the new cells find free sites near their
# connections. The finish stage puts it back around them.
set fill 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    odb::dbInst_destroy $inst
    incr fill
  }
}
puts "fill removed: $fill cells"

set new_cells {}
set held [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set held [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  } else {
    lappend new_cells $inst
  }
}
puts "new cells: [llength $new_cells], start cells held: [dict size $held]"

# ------------------------------------------------------------------------------
# Global placement of the new cells
# ------------------------------------------------------------------------------

# Start cells are locked, so the placer moves only the new cells, towards their
# drivers and loads. The unit is fenced into the east end beside the output
# register; the register block's new cells and the read patch go where their
# nets pull them.
set core [$block getCoreArea]
set region [odb::dbRegion_create $block eco_unit]
odb::dbBox_create $region [expr {[$core xMax] - round($eco_unit_reach * $dbu)}] [$core yMin] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region eco_unit]
foreach inst $new_cells {
  if {[string match $eco_unit_pattern [$inst getName]]} { $group addInst $inst }
}

set_dont_use $dont_use
set_routing_layers -signal $signal_layers
global_placement -density $place_density -pad_left $place_padding -pad_right $place_padding -skip_io
set first_place [dict create]
foreach inst $new_cells { dict set first_place [$inst getName] [$inst getLocation] }

# ------------------------------------------------------------------------------
# Legal places
# ------------------------------------------------------------------------------

eco_padding
detailed_placement -max_displacement $eco_max_displacement
eco_clear_held [lmap inst $new_cells { $inst getName }] $eco_clear_rows $eco_clear_reach
check_placement -verbose -report_file_name $report_dir/2_place.rpt

dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}
foreach inst $new_cells {
  if {[$inst getGroup] ne "NULL"} { $group removeInst $inst }
}
odb::dbGroup_destroy $group
odb::dbRegion_destroy $region
global_connect

# Distance of each new cell from its first place
set file [open $report_dir/2_place_moves.rpt w]
set worst 0.0
foreach inst $new_cells {
  lassign [dict get $first_place [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set distance [expr {(abs($placed_x - $x) + abs($placed_y - $y)) / double($dbu)}]
  set worst [expr {max($worst, $distance)}]
  puts $file [format "%-60s %8.2f um" [$inst getName] $distance]
}
close $file
puts [format "new cells placed, farthest %.1f um from its first place" $worst]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/2_place.odb
write_def $layout_dir/2_place.def
