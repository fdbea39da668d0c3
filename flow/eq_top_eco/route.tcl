# ==============================================================================
# route.tcl
# Incremental routing of the new and changed nets
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
read_db $layout_dir/[expr {[info exists ::env(ROUTE_FROM)] ? $::env(ROUTE_FROM) : "4_clock"}].odb

set block [ord::get_db_block]
set stage [expr {[info exists ::env(ROUTE_STAGE)] ? $::env(ROUTE_STAGE) : "5_route"}]

set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net with a pin on a new cell has gained or lost pins. Its wire is
# taken out inside the incremental session, and the session reroutes it.
global_route -start_incremental

set changed [dict create]
foreach name [eco_new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set changed [$net getName] $net
  }
}
set unrouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    odb::dbWire_destroy $wire
  }
  set iterm [lindex [$net getITerms] 0]
  $iterm disconnect
  $iterm connect $net
}
puts "changed nets: [dict size $changed], $unrouted of them new"
set file [open $report_dir/${stage}_nets.txt w]
puts $file [join [lsort [dict keys $changed]] "\n"]
close $file

global_route -end_incremental -congestion_report_file $report_dir/${stage}_congestion.rpt

# ------------------------------------------------------------------------------
# Detailed routing
# ------------------------------------------------------------------------------

set markers [eco_detailed_route $stage]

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
if {$markers > 0} { error "$markers router violations left, see $report_dir/${stage}_drc_check.rpt" }
if {$open_nets > 0} { error "$open_nets nets without a wire" }
