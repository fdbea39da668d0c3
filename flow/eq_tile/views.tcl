# ==============================================================================
# views.tcl
# eq_tile abstract and timing view of one corner
# ==============================================================================

# One corner a session: with several corners loaded, the fast view takes the
# slow clock-to-output and hides hold misses at the top.
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

set corner     $::env(CORNER)
set view_dir   $::env(VIEWS)
set stage      $::env(STAGE)
file mkdir $view_dir

foreach lib $lib_files {
  read_liberty [string map [list _SS_ _${corner}_] $lib]
}
read_db $out_dir/$stage.odb

# A routed stage has its extracted wires and a built tree, whose latency the
# views carry
set routed [file exists $out_dir/$stage.spef]
set ::clock_tree_built $routed

# Views are timed without the port driver, which the top's own constraints
# supply; a driver here would count into every arc of the view.
set sdc_file [open $::env(SDC)]
set sdc_text [regsub -all -line {^\s*set_driving_cell.*$} [read $sdc_file] ""]
close $sdc_file
set view_sdc $view_dir/eq_tile_$corner.sdc
set view_file [open $view_sdc w]
puts $view_file $sdc_text
close $view_file
read_sdc $view_sdc

# SPEF names other parasitics of the routed stage, for a comparison of views
if {$routed} {
  read_spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : "$out_dir/$stage.spef"}]
} else {
  source $platform/setRC.tcl
  set_wire_rc -signal {*}$signal_wire_rc
  set_wire_rc -clock -layer $rc_clock_layer
  estimate_parasitics -placement
}

write_timing_model -library_name eq_tile_$corner $view_dir/eq_tile_$corner.lib
# Each layer that the tile uses is one obstruction round its pins. The default
# bloat capped some M5 pins and left end-of-line markers at the top's router,
# and no bloat kept 350,000 shapes, which the sign-off's router check could not
# get through in an hour.
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/eq_tile.lef
}
