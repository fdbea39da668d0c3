# ==============================================================================
# picture.tcl
# Pictures of an eq_top stage from its DEF
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_legalize"}]
lassign [tile_inputs] tile_lef tile_lib

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
read_def $layout_dir/$stage.def

# ------------------------------------------------------------------------------
# Cells and macros, then the supply mesh
# ------------------------------------------------------------------------------

# Display controls are given to save_image, because the batch session has no
# viewer whose controls could be set. They stay set for the next picture.
proc picture {path controls {area {}} {resolution 0.2}} {
  set options {}
  foreach {control visible} $controls { lappend options -display_option [list $control $visible] }
  if {$area ne ""} { lappend options -area $area }
  save_image -resolution $resolution {*}$options $path
}

set grid_controls {Nets/Power Nets/Ground Layers/M5 Layers/M6 Layers/M7 Layers/M8 Layers/M9
                   Layers/V7 Layers/V8}
set cell_view {}
set grid_view {Nets/Signal false Nets/Clock false}
foreach control $grid_controls {
  lappend cell_view $control false
  lappend grid_view $control true
}
set picture_dir [expr {[info exists ::env(PICTURES)] ? $::env(PICTURES) : $build_dir}]
set resolution  [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.2}]
picture $picture_dir/eq_top_$stage.png $cell_view {} $resolution
picture $picture_dir/eq_top_${stage}_grid.png $grid_view {} $resolution

# Centre channel where it meets the spine, below the mesh
set block  [ord::get_db_block]
set die    [$block getDieArea]
set middle [expr {double([$die xMax] + [$die xMin]) / 2 / [$block getDbUnitsPerMicron]}]
set channel_view {Nets/Signal true Nets/Clock true Layers/M8 false Layers/M9 false Layers/V8 false
                  Nets/Power true Nets/Ground true Layers/M5 true Layers/M6 true Layers/M7 true
                  Layers/V7 true}
picture $picture_dir/eq_top_${stage}_channel.png $channel_view \
  [list [expr {$middle - 15}] 50 [expr {$middle + 15}] 100] 0.02
