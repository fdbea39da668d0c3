# ==============================================================================
# eco.tcl
# eq_tile repair on extracted wires and incremental route
# ==============================================================================

set input_stage 8_route
set tree_built  1
source [file join [file dirname [info script]] load_corners.tcl]

# Pins and places of a net, to find the nets that the repair touched
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [$inst getOrient]]
  }
  lsort $pins
}

# ------------------------------------------------------------------------------
# Repair on extracted wires
# ------------------------------------------------------------------------------

read_spef $out_dir/8_route.spef

set before [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set before [$net getName] [net_signature $net]
  }
}

global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

# A net whose pins changed or moved loses its wires and is routed again
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr touched
  }
}
puts "ECO: $touched nets to route again"
global_route -end_incremental

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Rerouted nets can break antenna rules again, and ASAP7 has no diode cell
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $out_dir/reports/9_eco_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
}
if {[file size $drc_report] > 0} {
  error "router violations left, see $drc_report"
}

write_db $out_dir/9_eco.odb
write_def $out_dir/9_eco.def
