# ==============================================================================
# floorplan.tcl
# eq_top die, tile macros, pins and placement guides
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count

# ------------------------------------------------------------------------------
# Inputs
# ------------------------------------------------------------------------------

lassign [tile_inputs] tile_lef tile_lib
set netlist  [input_file NETLIST [list \
  $project_dir/build/eq_top/synth/eq_top.v \
  $build_dir/trial/eq_top.v]]

read_lef $tech_lef
foreach lef $cell_lefs { read_lef $lef }
read_lef $tile_lef
foreach lib $cell_libs { read_liberty $lib }
if {$tile_lib ne ""} { read_liberty $tile_lib }
read_verilog $netlist
link_design eq_top

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value grid} { expr {ceil($value / $grid - 1e-9) * $grid} }
proc snap_down {value grid} { expr {floor($value / $grid + 1e-9) * $grid} }

# ------------------------------------------------------------------------------
# Die and core
# ------------------------------------------------------------------------------

set tile_master [[ord::get_db] findMaster $tile_cell]
set tile_width  [expr {double([$tile_master getWidth]) / $dbu}]
set tile_height [expr {double([$tile_master getHeight]) / $dbu}]

set column_pitch [snap_down [expr {$tile_width + $channel_max}] $macro_grid_x]
set channel      [expr {$column_pitch - $tile_width}]
set west_x       [snap_up $edge_margin $macro_grid_x]
set south_y      [snap_up $edge_margin $macro_grid_y]
set spine_y0     [snap_up [expr {$south_y + $tile_height}] $macro_grid_y]
set spine_y1     [snap_up [expr {$spine_y0 + $spine_height}] $macro_grid_y]
set north_y      $spine_y1
set die_width    [snap_up [expr {2 * $west_x + 3 * $column_pitch + $tile_width}] $macro_grid_x]
set die_height   [snap_up [expr {$north_y + $tile_height + $south_y}] $macro_grid_y]

initialize_floorplan -site $site \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_inset $core_inset \
                   [expr {$die_width - $core_inset}] [expr {$die_height - $core_inset}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "die %.3f x %.3f um, tile %.3f x %.3f um, channel %.3f um, spine %.3f um" \
  $die_width $die_height $tile_width $tile_height $channel [expr {$spine_y1 - $spine_y0}]]

# ------------------------------------------------------------------------------
# Tile macros
# ------------------------------------------------------------------------------

# Tile 2c is the north tile of column c (R0), tile 2c+1 the south one (MX), so
# both rows face the spine.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    if {![regexp $tile_pattern [$inst getName] -> index]} {
      error "tile instance [$inst getName] has no index"
    }
    lappend tiles [list $index $inst]
  }
}
if {[llength $tiles] != 8} { error "expected 8 $tile_cell instances, found [llength $tiles]" }

foreach entry [lsort -integer -index 0 $tiles] {
  lassign $entry index inst
  set column [expr {$index / 2}]
  set x [expr {$west_x + $column * $column_pitch}]
  if {$index % 2 == 0} {
    place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  } else {
    place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  }
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "%-12s column %d %-2s at %8.3f %8.3f to %8.3f %8.3f" [$inst getName] $column \
    [$inst getOrient] [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

# ------------------------------------------------------------------------------
# Rows and taps
# ------------------------------------------------------------------------------

lassign $macro_halo halo_x halo_y
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $halo_x -halo_width_y $halo_y

# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

set spine_middle [expr {($spine_y0 + $spine_y1) / 2.0}]
set pin_band     [expr {($spine_y1 - $spine_y0) / 2.0 - $halo_y}]
set centre_x0    [expr {$west_x + $column_pitch + $tile_width + $halo_x}]
set centre_x1    [expr {$west_x + 2 * $column_pitch - $halo_x}]

set_io_pin_constraint -pin_names $west_pins \
  -region [format "left:%.3f-%.3f" [expr {$spine_middle - $pin_band}] [expr {$spine_middle + $pin_band}]]
set_io_pin_constraint -pin_names $east_pins \
  -region [format "right:%.3f-%.3f" [expr {$spine_middle - $pin_band}] [expr {$spine_middle + $pin_band}]]
set_io_pin_constraint -pin_names $south_pins \
  -region [format "bottom:%.3f-%.3f" $centre_x0 $centre_x1]
place_pins -hor_layers $pin_layers_h -ver_layers $pin_layers_v -min_distance 1 -min_distance_in_tracks

# ------------------------------------------------------------------------------
# Placement guides
# ------------------------------------------------------------------------------

# Each guide is a fence around its registers and the logic that feeds them, up
# to the previous registers, ports or tiles. Global placement keeps other cells
# out of a fence, so a guide that held the registers alone would push their
# logic outside. A cell fed to two guides stays with the first.
set guide_y0 [expr {$spine_y0 + $halo_y}]
set guide_y1 [expr {$spine_y1 - $halo_y}]
set core_x1  [expr {$die_width - $core_inset}]

proc fanin_cone {registers} {
  global claimed
  set cone {}
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend nets [$iterm getNet] }
    }
  }
  while {[llength $nets] > 0} {
    set net  [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} { continue }
      set cell [$driver getInst]
      set master [$cell getMaster]
      if {[info exists claimed($cell)] || [$master isBlock] || [$cell findITerm CLK] ne "NULL"} { continue }
      set inputs {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [$iterm getNet] }
      }
      if {[llength $inputs] == 0} { continue }
      set claimed($cell) 1
      lappend cone $cell
      lappend nets {*}$inputs
    }
  }
  return $cone
}

proc add_guide {name x0 x1 registers} {
  global block dbu guide_y0 guide_y1 claimed
  if {[llength $registers] == 0} { error "guide $name: no instances" }
  foreach inst $registers { set claimed($inst) 1 }
  set cone [fanin_cone $registers]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($guide_y0 * $dbu)}] \
    [expr {round($x1 * $dbu)}] [expr {round($guide_y1 * $dbu)}]
  $region setRegionType INCLUSIVE
  set group [odb::dbGroup_create $region $name]
  foreach inst [concat $registers $cone] { $group addInst $inst }
  puts [format "guide %-8s %4d registers and gates, %4d cells of logic, x %7.3f to %7.3f" \
    $name [llength $registers] [llength $cone] $x0 $x1]
}

# The netlist escapes brackets in register names, so names are matched with
# the escapes taken out.
proc plain_name {inst} { string map {\\ {}} [$inst getName] }

proc match_insts {patterns} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [plain_name $inst]]} { lappend found $inst; break }
    }
  }
  return $found
}

set die_middle [expr {$die_width / 2.0}]
add_guide west   $core_inset [expr {$core_inset + $guide_reach}] [match_insts $west_guide]
add_guide east   [expr {$core_x1 - $guide_reach}] $core_x1 [match_insts $east_guide]
add_guide centre [expr {$die_middle - $centre_width / 2}] [expr {$die_middle + $centre_width / 2}] \
  [match_insts $centre_guide]

# Column registers: the first index of the register name, or of its flat bit
# number, selects the column.
set columns 4
set column_sets {}
foreach base $column_guide {
  set members {}
  foreach inst [match_insts [list "$base\\\[*"]] {
    set name [plain_name $inst]
    set tail [string range $name [string length $base] end]
    regexp {^((?:\[[0-9]+\])+)} $tail -> indices
    lappend members [list [regexp -all -inline {[0-9]+} $indices] $inst]
  }
  if {[llength $members] == 0} { error "column guide $base: no instances" }
  set count [llength $members]
  foreach member $members {
    lassign $member indices inst
    if {[llength $indices] > 1} {
      set column [lindex $indices 0]
    } else {
      set column [expr {[lindex $indices 0] * $columns / $count}]
    }
    dict lappend column_sets $column $inst
  }
}
for {set column 0} {$column < $columns} {incr column} {
  set middle [expr {$west_x + $column * $column_pitch + $tile_width / 2.0}]
  add_guide column$column [expr {$middle - $column_width / 2}] [expr {$middle + $column_width / 2}] \
    [dict get $column_sets $column]
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/1_floorplan.odb
write_def $layout_dir/1_floorplan.def
