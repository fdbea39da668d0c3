# ==============================================================================
# repair.tcl
# ECO timing and slew repair on extracted wires
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# A second round repairs what the first round's routes left, which run
# longer than its estimates
set from  [expr {[info exists ::env(REPAIR_FROM)] ? $::env(REPAIR_FROM) : "5_route"}]
set stage [expr {[info exists ::env(REPAIR_STAGE)] ? $::env(REPAIR_STAGE) : "6_repair"}]

set_thread_count $route_threads
read_corners
read_db $layout_dir/$from.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

set sdc_file [top_sdc]
source $platform_dir/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc -mode flow $sdc_file
read_sdc -mode flow $eco_sdc
read_shift_mode

source $flow_dir/../common/parasitics.tcl
lassign [tile_inputs] tile_lef
set extract_lefs [concat [list $tech_lef] $cell_lefs [list $tile_lef]]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_routed $layout_dir/$from.def $layout_dir/$from.spef $extract_lefs
lassign [corner_slacks] setup hold_slow hold_fast
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "extracted: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew and load violations" \
  $setup $hold_slow $hold_fast $limits]

# ------------------------------------------------------------------------------
# Repair with the start held
# ------------------------------------------------------------------------------

# Start cells may not be moved, resized or removed, and start nets get no
# buffers unless they reach a new cell, so repair works on the new logic and
# on the nets that the ECO loaded.
set new_set [dict create]
foreach name [eco_new_cells] { dict set new_set $name 1 }
set held 0
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]] || [[$inst getMaster] isBlock]} { continue }
  $inst setDoNotTouch 1
  incr held
}
set new_nets [dict create]
foreach name [dict keys $new_set] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL"} { dict set new_nets [$net getName] 1 }
  }
}
set held_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial]} { continue }
  set touches_new 0
  foreach iterm [$net getITerms] {
    if {[dict exists $new_set [[$iterm getInst] getName]]} { set touches_new 1 }
  }
  if {!$touches_new} {
    $net setDoNotTouch 1
    incr held_nets
  }
}
puts "held: $held start cells, $held_nets start nets"

proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Start cells are locked through repair and legalization, so that only new
# and added cells take free sites
set before [cell_states]
set states {}
foreach inst [$block getInsts] {
  if {![dict exists $new_set [$inst getName]] && [$inst isPlaced]} {
    lappend states [list $inst [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
}

# The layout tool's own settings for this repair: its noise cures, which
# buffer nets among the hardened tiles for sharper edges than any sign-off
# limit asks, added 222 cells here and are off
source $::env(REPAIR_HOOK)
set_max_fanout $eco_max_fanout [current_design]

set touched [dict create]
if {$setup < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin || $limits > 0} {
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin -skip_buffering
  repair_timing -hold -hold_margin $eco_hold_margin
  eco_padding
  detailed_placement -max_displacement $eco_max_displacement
  foreach pair $states { [lindex $pair 0] setPlacementStatus [lindex $pair 1] }
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  global_connect

  set after [cell_states]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} { continue }
    if {[dict exists $before $name] && ![dict exists $new_set $name]} {
      error "repair changed start cell $name: [dict get $before $name] -> $state"
    }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  set added [lmap name [dict keys $after] { expr {[dict exists $before $name] ? [continue] : $name} }]
  foreach name [eco_held_conflicts $touched $added] {
    dict set touched $name [$block findNet $name]
  }
  global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "repair: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets to route again"
} else {
  foreach pair $states { [lindex $pair 0] setPlacementStatus [lindex $pair 1] }
  foreach inst [$block getInsts] { $inst setDoNotTouch 0 }
  foreach net [$block getNets] { $net setDoNotTouch 0 }
  puts "repair: timing met on extracted wires, nothing changed"
}
eco_write_nets $report_dir/${stage}_nets.txt [dict keys $touched]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/${stage}_open.odb
write_def $layout_dir/${stage}_open.def
