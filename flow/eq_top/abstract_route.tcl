# ==============================================================================
# abstract_route.tcl
# Route to every eq_top signal pin through its abstract
# ==============================================================================

# OUT is the scratch folder, ABSTRACT the abstract under test and DESIGN the
# scratch DEF that scripts/abstract_route.py writes from it.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count
set started [clock milliseconds]

read_lef $tech_lef
read_lef $::env(ABSTRACT)
read_def $::env(DESIGN)
source $platform_dir/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Route
# ------------------------------------------------------------------------------

global_route -congestion_report_file $layout_dir/congestion.rpt
detailed_route -output_drc $layout_dir/route_drc.rpt -droute_end_iter $route_iterations -verbose 1

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $layout_dir/route_drc_check.rpt
write_def $layout_dir/routed.def
puts [format "run time: %.1f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
