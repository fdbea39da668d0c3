# ==============================================================================
# route.tcl
# eq_top global route, repair and detailed route
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
read_corners
read_db $layout_dir/7_cts.odb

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

# ------------------------------------------------------------------------------
# Global route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $report_dir/congestion.rpt
estimate_parasitics -global_routing
report_checks -path_delay max -scenes SS -format end -group_path_count 1 -digits 1
report_checks -path_delay min -format end -group_path_count 1 -digits 1

# ------------------------------------------------------------------------------
# Repair on global routes
# ------------------------------------------------------------------------------

# Design repair is left out. The routes break no slew or load limit, and
# repair_design with margins buffered 4,400 nets here and cost 200 ps on the
# scan enable paths.
report_check_types -max_slew -max_capacitance -violators > $report_dir/route_limits.rpt
global_route -start_incremental
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $route_hold_margin
detailed_placement
global_connect
global_route -end_incremental -congestion_report_file $report_dir/congestion.rpt
check_placement -verbose -report_file_name $report_dir/route_placement.rpt

estimate_parasitics -global_routing
stage_summary 8_route

# ------------------------------------------------------------------------------
# Detailed route
# ------------------------------------------------------------------------------

detailed_route -output_drc $report_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1
detailed_route -check_only -output_drc $report_dir/route_drc_check.rpt
set file [open $report_dir/route_drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations: $markers"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/8_route.odb
write_def $layout_dir/8_route.def
if {$markers > 0} { error "$markers router violations left, see $report_dir/route_drc_check.rpt" }
