# ==============================================================================
# cts.tcl
# eq_tile clock tree, setup and hold repair
# ==============================================================================

set input_stage 6_legalize
set tree_built  0
source [file join [file dirname [info script]] load_corners.tcl]

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer \
  -sink_clustering_size $cts_cluster_size -sink_clustering_max_diameter $cts_cluster_diameter \
  -sink_clustering_buffer $cts_leaf_buffer
report_cts

# ------------------------------------------------------------------------------
# Port budgets against the built tree
# ------------------------------------------------------------------------------

# The SDC sets its port delays against the mean register arrival once it sees
# the tree, so it is read again before any repair.
set ::clock_tree_built 1
read_sdc $::env(SDC)

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement
check_placement

estimate_parasitics -placement
foreach corner {slow fast} {
  report_clock_latency -corner $corner
  report_checks -corner $corner -path_delay min_max -format end -group_path_count 3
}

write_db $out_dir/7_cts.odb
write_def $out_dir/7_cts.def
