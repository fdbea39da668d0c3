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
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc -mode flow $sdc_file
read_shift_mode

proc extract {spef} {
  global platform_dir
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  read_spef $spef
}

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

extract $layout_dir/8_route.spef
lassign [corner_slacks] setup hold_slow hold_fast
puts [format "extracted: setup %.1f ps at SS, hold %.1f ps at SS, %.1f ps at FF" $setup $hold_slow $hold_fast]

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

if {$setup < $eco_setup_margin || min($hold_slow, $hold_fast) < $eco_hold_margin} {
  set before [cell_states]
  global_route -start_incremental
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

extract $layout_dir/9_eco.spef
stage_summary 9_eco
