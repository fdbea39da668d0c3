# ==============================================================================
# settings.tcl
# eq_top ECO paths and knobs by stage
# ==============================================================================

# The frozen top's settings, with the ECO's own layout folder
set eco_layout_dir          [expr {[info exists ::env(OUT)] ? $::env(OUT) : ""}]
source [file join [file dirname [file normalize [info script]]] .. eq_top settings.tcl]
set eco_flow_dir            [file dirname [file normalize [info script]]]
if {$eco_layout_dir eq ""} { set layout_dir $project_dir/build/eq_top_eco/layout }
set report_dir              $layout_dir/reports
file mkdir $layout_dir $report_dir

# ------------------------------------------------------------------------------
# Start
# ------------------------------------------------------------------------------

# The routed top of the frozen design, as the build makes it, and its
# extracted wires
set start_db                [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "$build_dir/layout/10_finish.odb"}]
set start_spef              [file rootname $start_db].spef

# The ECO's additions to the frozen top's constraints, read after them
set eco_sdc                 $project_dir/constraints/eq_top_eco/flow.sdc

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The unit's fence is the east guide of the output register, as far in from
# the east core edge; legalization may move a cell this far (um)
set eco_unit_pattern        {u_quality_monitor.*}
set eco_unit_reach          $guide_reach
set eco_max_displacement    60

# A new cell in the way of start wires looks this many rows up and down, and
# this far along them (um), for a site clear of them
set eco_clear_rows          4
set eco_clear_reach         6.0

# New cells keep a site free at each side, as the start cells have it from
# global placement, so that their pins stay reachable
proc eco_padding {} {
  global place_padding
  set cells [lmap name [eco_new_cells] { sta::find_instance $name }]
  set_placement_padding -instances $cells -left $place_padding -right $place_padding
}

# Legal places for the given cells, every other placed cell locked meanwhile
proc eco_legalize {cells} {
  global eco_max_displacement
  if {[llength $cells] == 0} { return }
  set held {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $cells $inst] < 0 && [$inst isPlaced]} {
      lappend held [list $inst [$inst getPlacementStatus]]
      $inst setPlacementStatus LOCKED
    }
  }
  eco_padding
  detailed_placement -max_displacement $eco_max_displacement
  foreach pair $held { [lindex $pair 0] setPlacementStatus [lindex $pair 1] }
  global_connect
}

# Cells of the database that the start does not hold, fill left out
proc eco_new_cells {} {
  global layout_dir
  set file [open $layout_dir/start_cells.txt]
  set start [dict create]
  foreach name [split [read $file] "\n"] { dict set start $name 1 }
  close $file
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER" || [dict exists $start [$inst getName]]} { continue }
    lappend names [$inst getName]
  }
  return $names
}

# A DEF read into an empty design, on the kit's and the tile's LEF
proc eco_read_def {path} {
  global tech_lef cell_lefs
  lassign [tile_inputs] tile_lef
  read_lef $tech_lef
  foreach lef $cell_lefs { read_lef $lef }
  read_lef $tile_lef
  read_def $path
}

# Net names, one a line, for the held routing
proc eco_write_nets {path names} {
  set file [open $path w]
  puts $file [join [lsort $names] "\n"]
  close $file
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Without the noise cures the monitor's compare and count path keeps its slow
# edges: a 5 ps aim left 2.9 ps on extracted wires. Setup is repaired by
# sizing the new cells alone, aimed 50 ps past zero, since buffering one
# synthesis of the monitor up to that aim took 119 buffers and 126 rerouted
# nets. An 80 ps aim upsized a cell whose pin the held wires then shut in
# (DRT-0073) (ps).
set eco_setup_margin        50

# The monitor's limit register drives about 56 compare gates. Unbuffered,
# that cone missed setup by 146 ps after slew repair, and setup repair set it
# apart as too far behind and changed nothing. New nets keep this fanout.
set eco_max_fanout          20

# Routes laid after repair run longer than its estimates: at a 5% slew
# margin three pins ended 23 to 34 ps over the limit. Slew and load keep the
# flow's 20% (percent)
set eco_slew_margin         $slew_margin

# ------------------------------------------------------------------------------
# Held routing
# ------------------------------------------------------------------------------

# M2 tracks of a row, as offsets from its bottom edge (dbu), and the room
# that an access via needs beside a pin (dbu)
set eco_m2_tracks           {45 81 117 153 189 225}
set eco_row_height          270
set eco_access_reach        54

# How far from a violation between routed nets the held wires are released
# for the next round of held routing (um)
set eco_release_reach       0.3

# Start wires on M1 and M2, binned by micron, of every routed net that is not
# listed as changed
proc eco_held_shapes {changed} {
  global eco_shapes eco_bins
  set eco_shapes {}
  set eco_bins [dict create]
  set iterator [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [dict exists $changed [$net getName]]} { continue }
    set wire [$net getWire]
    if {$wire eq "NULL"} { continue }
    $iterator begin $wire
    while {[$iterator next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} { set via [$shape getVia] }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$shape getTechLayer] getName]]
      }
      foreach layer $layers {
        if {$layer ni {M1 M2}} { continue }
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        lappend eco_shapes [list [$net getName] $layer {*}$box]
        set id [expr {[llength $eco_shapes] - 1}]
        lassign $box x0 y0 x1 y1
        for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
          for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} { dict lappend eco_bins $bx,$by $id }
        }
      }
    }
  }
}

proc eco_shapes_in {x0 y0 x1 y1} {
  global eco_shapes eco_bins
  set ids {}
  for {set bx [expr {$x0 / 1000}]} {$bx <= $x1 / 1000} {incr bx} {
    for {set by [expr {$y0 / 1000}]} {$by <= $y1 / 1000} {incr by} {
      if {[dict exists $eco_bins $bx,$by]} { lappend ids {*}[dict get $eco_bins $bx,$by] }
    }
  }
  set found {}
  foreach id [lsort -unique -integer $ids] {
    lassign [lindex $eco_shapes $id] - - a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} { lappend found [lindex $eco_shapes $id] }
  }
  return $found
}

# Obstruction boxes of an instance on a layer, placed
proc eco_obstructions {inst layer} {
  set master [$inst getMaster]
  lassign [$inst getLocation] x y
  set width  [$master getWidth]
  set height [$master getHeight]
  set orient [$inst getOrient]
  set boxes {}
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $layer} { continue }
    set x0 [$box xMin]
    set x1 [$box xMax]
    set y0 [$box yMin]
    set y1 [$box yMax]
    if {$orient in {FS MX R180 FN MY}} {
      if {$orient in {FS MX R180}} { lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1 }
      if {$orient in {FN MY R180}} { lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1 }
    }
    lappend boxes [list [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]]
  }
  return $boxes
}

# Start nets in the way of a new cell where it stands: those whose wire
# would short its M1 or an obstruction on M2, and those that cover all but
# fewer than the given number of M2 tracks over one of its pins. The held
# shapes come from eco_held_shapes.
proc eco_cell_conflicts {inst tracks} {
  global eco_m2_tracks eco_row_height eco_access_reach
  set conflicts [dict create]
  set box [$inst getBBox]
  foreach shape [eco_shapes_in [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {[lindex $shape 1] eq "M1"} { dict set conflicts [lindex $shape 0] 1 }
  }
  foreach obstruction [eco_obstructions $inst M2] {
    foreach shape [eco_shapes_in {*}$obstruction] {
      if {[lindex $shape 1] eq "M2"} { dict set conflicts [lindex $shape 0] 1 }
    }
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} || [$iterm getNet] eq "NULL"} { continue }
    set pin [$iterm getBBox]
    set shapes [eco_shapes_in [expr {[$pin xMin] - $eco_access_reach}] [$pin yMin] \
      [expr {[$pin xMax] + $eco_access_reach}] [$pin yMax]]
    set free 0
    set covering {}
    set row [expr {[$pin yMin] - [$pin yMin] % $eco_row_height}]
    for {set base $row} {$base <= [$pin yMax]} {incr base $eco_row_height} {
      foreach offset $eco_m2_tracks {
        set y [expr {$base + $offset}]
        if {$y < [$pin yMin] || $y > [$pin yMax]} { continue }
        set blocked 0
        foreach shape $shapes {
          lassign $shape net layer - y0 - y1
          if {$layer eq "M2" && $y0 < $y + 9 && $y1 > $y - 9} {
            set blocked 1
            lappend covering $net
          }
        }
        if {!$blocked} { incr free }
      }
    }
    if {$free < $tracks} {
      foreach net $covering { dict set conflicts $net 1 }
    }
  }
  return [dict keys $conflicts]
}

# Start nets that the held routing must let the router move, around the
# named new cells. Each counts as rerouted.
proc eco_held_conflicts {changed names} {
  eco_held_shapes $changed
  set block [ord::get_db_block]
  set release [dict create]
  foreach name $names {
    foreach net [eco_cell_conflicts [$block findInst $name] 1] { dict set release $net 1 }
  }
  puts "held routing: [dict size $release] start nets released"
  return [dict keys $release]
}

# Nets with a pin on one of the named cells
proc eco_cell_nets {names} {
  set block [ord::get_db_block]
  set nets [dict create]
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
  }
  return $nets
}

# A box lies inside one of the fence's boxes, or there is no fence
proc eco_inside {fence x0 y0 x1 y1} {
  if {[llength $fence] == 0} { return 1 }
  foreach box $fence {
    lassign $box a b c d
    if {$x0 >= $a && $y0 >= $b && $x1 <= $c && $y1 <= $d} { return 1 }
  }
  return 0
}

# New cells that stand in the way of start wires move to the nearest free
# site where none is in their way, within reach, each pin keeping two free
# M2 tracks. Legal places follow the rows and fences, with the cells' padding; the
# orientation is set ahead of the location, which it would shift. Returns
# the cells that found no such site.
proc eco_clear_held {names reach_rows reach_um} {
  global place_padding eco_row_height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  eco_held_shapes [eco_cell_nets $names]
  set new_set [dict create]
  foreach name $names { dict set new_set $name 1 }

  # Rows and their occupied spans, padded for new cells
  set site_width 0
  set rows [dict create]
  foreach row [$block getRows] {
    lassign [$row getOrigin] x y
    set site_width [[$row getSite] getWidth]
    dict lappend rows $y [list $x [expr {$x + [$row getSiteCount] * $site_width}] [$row getOrient]]
  }
  set pad [expr {$place_padding * $site_width}]
  set spans [dict create]
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} { continue }
    set box [$inst getBBox]
    set extra [expr {[dict exists $new_set [$inst getName]] ? $pad : 0}]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $eco_row_height} {
      dict lappend spans $y [list [expr {[$box xMin] - $extra}] [expr {[$box xMax] + $extra}] [$inst getName]]
    }
  }

  set moved 0
  set stuck {}
  foreach name $names {
    set inst [$block findInst $name]
    if {[llength [eco_cell_conflicts $inst 2]] == 0} { continue }
    lassign [$inst getLocation] x0 y0
    set orient0 [$inst getOrient]
    set width [[$inst getMaster] getWidth]
    set fence {}
    if {[$inst getGroup] ne "NULL" && [[$inst getGroup] getRegion] ne "NULL"} {
      foreach box [[[$inst getGroup] getRegion] getBoundaries] {
        lappend fence [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set candidates {}
    for {set dy -$reach_rows} {$dy <= $reach_rows} {incr dy} {
      set y [expr {$y0 + $dy * $eco_row_height}]
      if {![dict exists $rows $y]} { continue }
      set steps [expr {int($reach_um * $dbu / $site_width)}]
      for {set dx -$steps} {$dx <= $steps} {incr dx} {
        set x [expr {$x0 + $dx * $site_width}]
        foreach segment [dict get $rows $y] {
          lassign $segment row_x0 row_x1 orient
          if {$x - $pad >= $row_x0 && $x + $width + $pad <= $row_x1 && ($x - $row_x0) % $site_width == 0
              && [eco_inside $fence $x $y [expr {$x + $width}] [expr {$y + $eco_row_height}]]} {
            lappend candidates [list [expr {abs($dx) * $site_width + abs($dy) * $eco_row_height}] $x $y $orient]
          }
        }
      }
    }
    set placed 0
    foreach candidate [lsort -integer -index 0 $candidates] {
      lassign $candidate - x y orient
      set low [expr {$x - $pad}]
      set high [expr {$x + $width + $pad}]
      set free 1
      if {[dict exists $spans $y]} {
        foreach span [dict get $spans $y] {
          lassign $span a b other
          if {$other ne $name && $a < $high && $b > $low} { set free 0; break }
        }
      }
      if {!$free} { continue }
      $inst setOrient $orient
      $inst setLocation $x $y
      if {[llength [eco_cell_conflicts $inst 2]] == 0} {
        set placed 1
        break
      }
    }
    if {!$placed} {
      $inst setOrient $orient0
      $inst setLocation $x0 $y0
      lappend stuck $name
      continue
    }
    incr moved
    foreach key [list $y0 $y] {
      if {![dict exists $spans $key]} { continue }
      dict set spans $key [lsearch -all -inline -not -exact -index 2 [dict get $spans $key] $name]
    }
    set box [$inst getBBox]
    dict lappend spans [$box yMin] [list [expr {[$box xMin] - $pad}] [expr {[$box xMax] + $pad}] $name]
  }
  puts "cells clear of start wires: $moved moved, [llength $stuck] without a clear site"
  return $stuck
}

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

# The top's core_clk chains (scan ports 32 to 38); none may pass the longest
# tile chain
set eco_scan_ports          {32 33 34 35 36 37 38}
set eco_chain_limit         274
set eco_scan_buffer         BUFx2_ASAP7_75t_L

# ------------------------------------------------------------------------------
# Clock
# ------------------------------------------------------------------------------

# A leaf takes new pins up to the tree's largest leaf fanout (0), within
# two thirds of the tree builder's cluster diameter (um), and at most this
# many new ones; a um of distance is priced as this many ps of arrival. With
# no pins on start leaves, every new flip-flop is one stage deeper than the
# start's, like those behind the new gates, so that the copy from the
# running count into LOWCONF and the scan shifts between them keep their
# hold (25 hold buffers in all, against 74 with pins on start leaves).
set eco_leaf_fanout         0
set eco_leaf_reach          20
set eco_leaf_added          0
set eco_leaf_weight         0.3

# A new leaf buffer takes at most this many pins, half a leaf, because its
# pins lie farther apart than a built leaf's
set eco_new_leaf_fanout     10

# New clock gates take the strength of the leaf buffers they stand in for
set eco_gate_cell           ICGx5_ASAP7_75t_SL

# New clock gates and leaf buffers hang on a start leaf net (leaf), so that
# no branch of the start tree gains a pin, or in place of a leaf buffer on
# its branch (branch), as release 1.2 had them
set eco_clock_hang          leaf

# Hung on a leaf, a gate drives up to this many flip-flops, and a copy of it
# each further group, so that they see one stage more than the start's
set eco_gate_fanout         16

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# Calls of the detailed router while its count of violations falls
set eco_route_calls         3

# Detailed routing into reports/STAGE_drc*.rpt. A further call goes on from
# the last one's wires. Where the count of violations stops falling, the
# wires of the nets in them are taken out first, so that the call lays those
# nets anew on their guides, as for pins that the first wires left no access
# to. The count left is returned.
# Violations of a router report as {sources layer x0 y0 x1 y1}. One between
# the clock rule's blockages of the held routing and held shapes alone lies
# in the scratch design only, which the final layout does not hold, and is
# left out.
proc eco_violations {path} {
  set block [ord::get_db_block]
  set file [open $path]
  set text [read $file]
  close $file
  set found {}
  set entries [regexp -all -line {^\s*violation type:} $text]
  foreach {- sources x0 y0 x1 y1 layer} [regexp -all -inline \
    {srcs:([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $text] {
    if {[string match *obstruction* $sources]} {
      set routed 0
      foreach source [regexp -all -inline {net:\S+} $sources] {
        set net [$block findNet [string range $source 4 end]]
        if {$net ne "NULL" && ![$net isSpecial]} { set routed 1 }
      }
      if {!$routed} { incr entries -1; continue }
    }
    lappend found [list $sources $layer $x0 $y0 $x1 $y1]
  }
  if {[llength $found] != $entries} { error "$path: [expr {$entries - [llength $found]}] violations not read" }
  return $found
}

proc eco_detailed_route {stage} {
  global report_dir route_iterations eco_route_calls
  set block [ord::get_db_block]
  set markers -1
  for {set call 1} {$call <= $eco_route_calls} {incr call} {
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    detailed_route -check_only -output_drc $report_dir/${stage}_drc_check.rpt
    set violations [eco_violations $report_dir/${stage}_drc_check.rpt]
    set count [llength $violations]
    set text [join [lmap violation $violations { lindex $violation 0 }] "\n"]
    puts "router violations after call $call: $count"
    if {$count == 0} { return 0 }
    if {$markers >= 0 && $count >= $markers && $call < $eco_route_calls} {
      set names [lsort -unique [regexp -all -inline {net:[^ \n]+} $text]]
      foreach name $names {
        set net [$block findNet [string range $name 4 end]]
        if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} { continue }
        odb::dbWire_destroy [$net getWire]
      }
      puts "wires taken out of [llength $names] nets in violations"
    }
    set markers $count
  }
  return $markers
}

# ------------------------------------------------------------------------------
# Netlist helpers of the scan and clock stages
# ------------------------------------------------------------------------------

proc location {inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Earliest and latest clock arrival at SS, in ps, over the named instances'
# core_clk flip-flops, and their count
proc clock_spread {names} {
  set block [ord::get_db_block]
  set low 1e9
  set high -1e9
  set count 0
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![string match *DFF* $master] && ![string match SDF* $master]} { continue }
    set pin [sta::find_pin $name/CLK]
    if {$pin eq "NULL" || "core_clk" ni [lmap clock [get_property $pin clocks] { get_name $clock }]} { continue }
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} { continue }
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    incr count
  }
  list $low $high $count
}
