# ==============================================================================
# legalize.tcl
# eq_tile design repair, legal placement and placed timing
# ==============================================================================

set input_stage 5_scan_stitch
source [file join [file dirname [info script]] load.tcl]

buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
if {$place_repair_timing} {
  repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
}
detailed_placement
check_placement

write_db $out_dir/6_legalize.odb
write_def $out_dir/6_legalize.def
