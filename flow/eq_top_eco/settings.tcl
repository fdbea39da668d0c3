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

# ------------------------------------------------------------------------------
# Placement
# ------------------------------------------------------------------------------

# The unit's fence is the east guide of the output register, as far in from
# the east core edge; legalization may move a cell this far (um)
set eco_unit_pattern        {u_quality_monitor.*}
set eco_unit_reach          $guide_reach
set eco_max_displacement    60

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
# many new ones; a um of distance is priced as this many ps of arrival
set eco_leaf_fanout         0
set eco_leaf_reach          20
set eco_leaf_added          4
set eco_leaf_weight         0.3

# A new leaf buffer takes at most this many pins, half a leaf, because its
# pins lie farther apart than a built leaf's
set eco_new_leaf_fanout     10

# New clock gates take the strength of the leaf buffers they stand in for
set eco_gate_cell           ICGx5_ASAP7_75t_SL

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
proc eco_detailed_route {stage} {
  global report_dir route_iterations eco_route_calls
  set block [ord::get_db_block]
  set markers -1
  for {set call 1} {$call <= $eco_route_calls} {incr call} {
    detailed_route -output_drc $report_dir/${stage}_drc.rpt -droute_end_iter $route_iterations -verbose 1
    detailed_route -check_only -output_drc $report_dir/${stage}_drc_check.rpt
    set file [open $report_dir/${stage}_drc_check.rpt]
    set text [read $file]
    close $file
    set count [regexp -all -line {^\s*violation type:} $text]
    puts "router violations after call $call: $count"
    if {$count == 0} { return 0 }
    if {$markers >= 0 && $count >= $markers} {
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
