# ==============================================================================
# picture.tcl
# Layout picture of the ECO'd top with the new cells marked
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

lassign [tile_inputs] tile_lef tile_lib
read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "7_finish"}]
read_def $layout_dir/$stage.def

# Cells that the start does not hold, fill left out, in highlight group 0
set file [open $layout_dir/start_cells.txt]
set start [dict create]
foreach name [split [read $file] "\n"] { dict set start $name 1 }
close $file
set block [ord::get_db_block]
set marked 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start [$inst getName]]} { continue }
  gui::highlight_inst [$inst getName] 0
  incr marked
}
puts "marked $marked new cells"

set view {Nets/Signal false Nets/Clock false Nets/Power false Nets/Ground false
          Layers/M5 false Layers/M6 false Layers/M7 false Layers/M8 false Layers/M9 false}
set options {}
foreach {control visible} $view { lappend options -display_option [list $control $visible] }
set picture [expr {[info exists ::env(PICTURE)] ? $::env(PICTURE) : "$layout_dir/eq_top_eco.png"}]
save_image -resolution 0.25 {*}$options $picture

# East end, where the unit sits
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set east [expr {double([$die xMax]) / $dbu}]
save_image -resolution 0.05 -area [list [expr {$east - 70}] 40 $east 86] {*}$options [file rootname $picture]_east.png
