# ==============================================================================
# route.tcl
# eq_tile global route, repair, antennas, detailed route
# ==============================================================================

set input_stage 7_cts
set tree_built  1
source [file join [file dirname [info script]] load_corners.tcl]

file mkdir $out_dir/reports

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

# The router writes its congestion report only where it leaves overflow
set congestion_report $out_dir/reports/8_route_congestion.rpt
file delete $congestion_report
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $congestion_report

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

global_route -start_incremental
detailed_placement
global_route -end_incremental
check_placement

estimate_parasitics -global_routing
foreach corner {slow fast} {
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 3
}

# ------------------------------------------------------------------------------
# Antennas
# ------------------------------------------------------------------------------

# ASAP7 has no antenna rules and no diode cell, so the check finds nothing
# today and a cure could only use metal bridges.
if {[check_antennas] > 0} {
  repair_antennas -jumper_only
}

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

# Violations left here are the ECO's to clear; it fails on any that remain
lassign [split $signal_layers -] bottom_layer top_layer
set drc_report $out_dir/reports/8_route_drc.rpt
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -output_drc $drc_report
if {[file size $drc_report] > 0} {
  puts "WARNING: router violations left, see $drc_report"
}
check_antennas -report_file $out_dir/reports/8_route_antennas.rpt

write_db $out_dir/8_route.odb
write_def $out_dir/8_route.def

# ------------------------------------------------------------------------------
# Parasitics for the ECO
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common parasitics.tcl]
extract_routed $out_dir/8_route.def $out_dir/8_route.spef $lef_files
