# ==============================================================================
# eco.tcl
# eq_top timing repair on extracted wires after routing
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
read_corners
read_db $layout_dir/8_route.odb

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
read_shift_mode

source $flow_dir/../common/parasitics.tcl
lassign [tile_inputs] tile_lef
set extract_lefs [concat [list $tech_lef] $cell_lefs [list $tile_lef]]

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract_routed $layout_dir/8_route.def $layout_dir/8_route.spef $extract_lefs
lassign [corner_slacks] setup hold_slow hold_fast
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
puts [format "extracted: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF, %d slew and load violations" \
  $setup $hold_slow $hold_fast $limits]

# ------------------------------------------------------------------------------
# Repair and reroute
# ------------------------------------------------------------------------------

# Cells that repair adds, resizes or moves change the pins of their nets; the
# wires of those nets are taken out so that the router lays them anew.
proc cell_states {} {
  global block
  set states [dict create]
  foreach inst [$block getInsts] {
    dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $states
}

# Setup repair after the tree can take out the buffers that split a long
# net, and estimates can miss the slew that its extracted wire gives. Design
# repair here mends only what the extracted wires break.
if {$setup < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin || $limits > 0} {
  set before [cell_states]
  global_route -start_incremental
  repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  detailed_placement
  global_connect

  set touched {}
  set after [cell_states]
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} { continue }
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
  }
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
  puts "eco: [expr {[dict size $after] - [dict size $before]}] cells added, [dict size $touched] nets rerouted"

  global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt
  detailed_route -output_drc $report_dir/eco_drc.rpt -droute_end_iter $route_iterations -verbose 1
} else {
  puts "eco: timing met on extracted wires, nothing changed"
}

detailed_route -check_only -output_drc $report_dir/eco_drc_check.rpt
set file [open $report_dir/eco_drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations: $markers"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/9_eco.odb
write_def $layout_dir/9_eco.def
if {$markers > 0} { error "$markers router violations left, see $report_dir/eco_drc_check.rpt" }

extract_routed $layout_dir/9_eco.def $layout_dir/9_eco.spef $extract_lefs
stage_summary 9_eco
