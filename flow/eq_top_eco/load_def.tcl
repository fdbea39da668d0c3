# ==============================================================================
# load_def.tcl
# Spliced DEF read back into a checked database
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
set stage $::env(STAGE)

eco_read_def $layout_dir/${stage}_spliced.def

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Supply connection rules live in the database, not in the DEF
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

detailed_route -check_only -output_drc $report_dir/${stage}_drc_check.rpt
set file [open $report_dir/${stage}_drc_check.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
puts "router violations: $markers"

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr open_nets }
}
puts "nets without a wire: $open_nets"

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/$stage.odb
write_def $layout_dir/$stage.def
if {$markers > 0} { error "$markers router violations, see $report_dir/${stage}_drc_check.rpt" }
if {$open_nets > 0} { error "$open_nets nets without a wire" }
