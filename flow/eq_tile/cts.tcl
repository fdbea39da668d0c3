# ==============================================================================
# cts.tcl
# eq_tile clock tree, setup and hold repair
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Hold is repaired at SS and FF together, so both corners are loaded
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $out_dir/6_legalize.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
read_sdc $::env(SDC)
set_dont_use $dont_use

source $platform/setRC.tcl
set_wire_rc -signal -layers $rc_signal_layers
set_wire_rc -clock -layer $rc_clock_layer

# ------------------------------------------------------------------------------
# Clock tree
# ------------------------------------------------------------------------------

estimate_parasitics -placement
clock_tree_synthesis -root_buf $cts_buffer -buf_list $cts_buffer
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
