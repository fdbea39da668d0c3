# ==============================================================================
# floorplan.tcl
# eq_tile outline, rows, keep-out, taps, pins, slices
# ==============================================================================

set input_stage ""
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]

# ------------------------------------------------------------------------------
# Cell area with scan flops
# ------------------------------------------------------------------------------

set cell_area 0.0
set scan_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  set twin_name [regsub $scan_twin_pattern [$master getName] $scan_twin_name]
  if {$twin_name ne [$master getName]} {
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
      error "no scan twin $twin_name for [$inst getName]"
    }
    set twin_area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    set scan_area [expr {$scan_area + $twin_area - $area}]
  }
}

# ------------------------------------------------------------------------------
# Die at 1:2, long edge horizontal
# ------------------------------------------------------------------------------

# The keep-out sits in the die corner, so the core loses it less the margins.
# Taps are counted at one per tap distance in each row and two end caps.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set keepout_core_x [expr {$keepout_size - $margin_right}]
set keepout_core_y [expr {$keepout_size - $margin_top}]
set tap_master [$db findMaster $tap_cell]
set tap_area [expr {[$tap_master getWidth] * [$tap_master getHeight] / double($dbu * $dbu)}]
set margin_x [expr {$margin_left + $margin_right}]
set margin_y [expr {$margin_bottom + $margin_top}]

set tap_total 0.0
for {set pass 0} {$pass < 4} {incr pass} {
  set needed [expr {(($cell_area + $scan_area) * $placement_growth + $tap_total) / $utilization}]
  # (W - mx)(H - my) - kx * ky = needed, with W = H / aspect
  set a [expr {1.0 / $aspect}]
  set b [expr {-($margin_y / $aspect + $margin_x)}]
  set c [expr {$margin_x * $margin_y - $keepout_core_x * $keepout_core_y - $needed}]
  set height [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
  set rows [expr {int(ceil(($height - $margin_y) / $row_height))}]
  set height [expr {$margin_y + $rows * $row_height}]
  set width [expr {$height / $aspect}]
  set core_width [expr {$width - $margin_x}]
  set row_taps [expr {2 + ceil($core_width / $tap_distance)}]
  set tap_total [expr {$rows * $row_taps * $tap_area}]
}

set core_box [list $margin_left $margin_bottom [expr {$width - $margin_right}] [expr {$height - $margin_top}]]
initialize_floorplan -site $site -die_area [list 0 0 $width $height] -core_area $core_box
source $platform/openRoad/make_tracks.tcl

lassign $core_box core_x0 core_y0 core_x1 core_y1
set core_height [expr {$core_y1 - $core_y0}]
puts [format "Die %.3f x %.3f um, %d rows; cells %.1f um2, scan flops add %.1f um2" \
  $width $height $rows $cell_area $scan_area]

# ------------------------------------------------------------------------------
# Keep-out in the outer corner away from the west end
# ------------------------------------------------------------------------------

set keepout_box [list [expr {$width - $keepout_size}] [expr {$height - $keepout_size}] $width $height]
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1

# Rows that reach into the keep-out end at its west edge
set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= round($keepout_y0 * $dbu)} {
    continue
  }
  set name [$row getName]
  set site_object [$row getSite]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set sites [expr {int(floor(($keepout_x0 - [lindex $origin 0] / double($dbu)) / $site_width))}]
  odb::dbRow_destroy $row
  odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites \
    [expr {round($site_width * $dbu)}]
}

create_blockage -region $keepout_box

foreach layer_name $keepout_layers {
  set layer [[$db getTech] findLayer $layer_name]
  odb::dbObstruction_create $block $layer {*}[lmap value $keepout_box { expr {round($value * $dbu)} }]
}

# ------------------------------------------------------------------------------
# Taps
# ------------------------------------------------------------------------------

tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell

# ------------------------------------------------------------------------------
# Slices
# ------------------------------------------------------------------------------

# The slices stand above a band along the pin edge, which keeps the window,
# taps, gradient and other shared logic, because the placer closes a region to
# every cell outside it. Columns from the west get the same free area, and the
# last one takes the rest and with it the keep-out.
set band_top [expr {$core_y0 + round($shared_band * $core_height / $row_height) * $row_height}]

proc free_area {x0 x1 y0 y1} {
  global keepout_x0 keepout_x1 keepout_y0 keepout_y1
  set overlap_x [expr {max(0.0, min($x1, $keepout_x1) - max($x0, $keepout_x0))}]
  set overlap_y [expr {max(0.0, min($y1, $keepout_y1) - max($y0, $keepout_y0))}]
  expr {($x1 - $x0) * ($y1 - $y0) - $overlap_x * $overlap_y}
}

set slice_share [expr {[free_area $core_x0 $core_x1 $band_top $core_y1] / $slice_count}]
set edges [list $core_x0]
for {set slice 0} {$slice < $slice_count - 1} {incr slice} {
  set low [lindex $edges end]
  set high $core_x1
  for {set step 0} {$step < 40} {incr step} {
    set middle [expr {($low + $high) / 2}]
    if {[free_area [lindex $edges end] $middle $band_top $core_y1] < $slice_share} {
      set low $middle
    } else {
      set high $middle
    }
  }
  set edge [expr {$core_x0 + round(($high - $core_x0) / $site_width) * $site_width}]
  lappend edges $edge
}
lappend edges $core_x1

# Members: the registers and clock gates of each slice by name, and the logic
# that feeds only that slice. Shared logic stays free.
set slice_cells [dict create]
foreach inst [$block getInsts] {
  if {[regexp $slice_pattern [string map {\\ ""} [$inst getName]] -> slice]} {
    dict lappend slice_cells $slice $inst
  }
}

set claims [dict create]
dict for {slice seeds} $slice_cells {
  set seen [dict create]
  set pending $seeds
  while {[llength $pending]} {
    set inst [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} {
          continue
        }
        set source [$driver getInst]
        set source_name [$source getName]
        if {[dict exists $seen $source_name] || [$source findITerm CLK] ne "NULL"} {
          continue
        }
        dict set seen $source_name 1
        dict lappend claims $source_name $slice
        lappend pending $source
      }
    }
  }
}
dict for {name slices} $claims {
  if {[llength $slices] == 1} {
    dict lappend slice_cells [lindex $slices 0] [$block findInst $name]
  }
}

set slice_report {}
for {set slice 0} {$slice < $slice_count} {incr slice} {
  set x0 [lindex $edges $slice]
  set x1 [lindex $edges [expr {$slice + 1}]]
  set region [odb::dbRegion_create $block slice_$slice]
  $region setRegionType INCLUSIVE
  if {$x0 < $keepout_x0} {
    odb::dbBox_create $region {*}[lmap value [list $x0 $band_top [expr {min($x1, $keepout_x0)}] $core_y1] { expr {round($value * $dbu)} }]
  }
  if {$x1 > $keepout_x0} {
    odb::dbBox_create $region {*}[lmap value [list [expr {max($x0, $keepout_x0)}] $band_top $x1 $keepout_y0] { expr {round($value * $dbu)} }]
  }
  set group [odb::dbGroup_create $region slice_$slice]
  set members 0
  if {[dict exists $slice_cells $slice]} {
    foreach inst [dict get $slice_cells $slice] {
      $group addInst $inst
      incr members
    }
  }
  lappend slice_report [format "slice %d: x %.3f to %.3f um, free %.1f um2, %d cells" \
    $slice $x0 $x1 [free_area $x0 $x1 $band_top $core_y1] $members]
}

# ------------------------------------------------------------------------------
# Pins on the bottom edge, in sample order
# ------------------------------------------------------------------------------

# A bus bit aims at its place in the bus along the edge, an output of a slice
# at that slice, a scan port at the end of its quarter and a single port at the
# middle. Pins then take the nearest free track in that order.
set targets {}
foreach port [$block getBTerms] {
  set name [$port getName]
  if {[$port getSigType] in {POWER GROUND}} {
    continue
  }
  if {[regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus_width [llength [get_ports $bus\[*\]]]
    set share [expr {($bit + 0.5) / $bus_width}]
    if {$bus in $slice_outputs} {
      set slice [expr {$bit * $slice_count / $bus_width}]
      set share [expr {(([lindex $edges $slice] + [lindex $edges [expr {$slice + 1}]]) / 2 - $core_x0) / ($core_x1 - $core_x0)}]
    } elseif {$bus eq $scan_in_port} {
      set share [expr {($bit + 0.05) / $bus_width}]
    } elseif {$bus eq $scan_out_port} {
      set share [expr {($bit + 0.95) / $bus_width}]
    }
  } else {
    set share 0.5
  }
  lappend targets [list [expr {$core_x0 + $share * ($core_x1 - $core_x0)}] $name]
}
set targets [lsort -real -index 0 [lsort -dictionary -index 1 $targets]]

set pin_layer_object [[$db getTech] findLayer $pin_layer]
set track_grid [$block findTrackGrid $pin_layer_object]
set track_origin [expr {[lindex [$track_grid getGridPatternX 0] 0] / double($dbu)}]
set track_pitch [expr {[lindex [$track_grid getGridPatternX 0] 2] / double($dbu)}]
set first_track [expr {int(ceil(($core_x0 - $track_origin) / $track_pitch))}]
set last_track [expr {int(floor(($core_x1 - $track_origin) / $track_pitch))}]

set tracks {}
set previous [expr {$first_track - $pin_min_tracks}]
foreach target $targets {
  set track [expr {max(round(([lindex $target 0] - $track_origin) / $track_pitch), $previous + $pin_min_tracks)}]
  lappend tracks $track
  set previous $track
}
set next [expr {$last_track + $pin_min_tracks}]
for {set index [expr {[llength $tracks] - 1}]} {$index >= 0} {incr index -1} {
  set track [expr {min([lindex $tracks $index], $next - $pin_min_tracks)}]
  if {$track < $first_track} {
    error "the bottom edge is too short for [llength $targets] pins"
  }
  lset tracks $index $track
  set next $track
}

foreach target $targets track $tracks {
  place_pin -pin_name [lindex $target 1] -layer $pin_layer \
    -location [list [expr {$track_origin + $track * $track_pitch}] 0] -force_to_die_boundary
}

# ------------------------------------------------------------------------------
# Reports and database
# ------------------------------------------------------------------------------

file mkdir $out_dir/reports
set report [open $out_dir/reports/1_floorplan.rpt w]
puts $report [format "die             %.3f x %.3f um" $width $height]
puts $report [format "core            %.3f x %.3f um" [expr {$core_x1 - $core_x0}] $core_height]
puts $report [format "keep-out        %.1f x %.1f um at %.3f %.3f" $keepout_size $keepout_size $keepout_x0 $keepout_y0]
puts $report [format "free core       %.1f um2" [free_area $core_x0 $core_x1 $core_y0 $core_y1]]
puts $report [format "shared band     %.3f to %.3f um" $core_y0 $band_top]
puts $report [format "cells           %.1f um2 synthesized, %.1f um2 scan flops" $cell_area $scan_area]
puts $report [join $slice_report "\n"]
close $report

write_db $out_dir/1_floorplan.odb
write_def $out_dir/1_floorplan.def
