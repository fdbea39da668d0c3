# ==============================================================================
# route.tcl
# Changed nets of the ECO taken out for held routing
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
read_db $layout_dir/4_clock.odb

set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Changed nets
# ------------------------------------------------------------------------------

# Every net with a pin on a new cell has gained or lost pins, so its wire is
# taken out. The held routing lays these nets again and no other.
set changed [dict create]
foreach name [eco_new_cells] {
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} { continue }
    dict set changed [$net getName] $net
  }
}
foreach name [eco_held_conflicts $changed [eco_new_cells]] {
  dict set changed $name [$block findNet $name]
}

set unrouted 0
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    incr unrouted
  } else {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route: [dict size $changed], $unrouted of them new"
eco_write_nets $report_dir/5_route_nets.txt [dict keys $changed]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/5_route_open.odb
write_def $layout_dir/5_route_open.def
