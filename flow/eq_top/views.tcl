# ==============================================================================
# views.tcl
# eq_top abstract and timing view of one corner
# ==============================================================================

# One corner a session, as for the tile
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

set corner   $::env(CORNER)
set view_dir $::env(VIEWS)
file mkdir $view_dir

lassign [tile_inputs] tile_lef tile_lib
foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $tile_views/eq_tile_$corner.lib
# The routed top of the frozen flow, or another one such as the ECO's
read_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$layout_dir/10_finish.odb"}]

# Timed with the built trees and without the port driver. The ECO'd top
# adds its own constraints to the frozen top's.
set ::clock_tree_built 1
set sdc_text ""
foreach path [concat [top_sdc] [expr {[info exists ::env(EXTRA_SDC)] ? $::env(EXTRA_SDC) : ""}]] {
  set sdc_file [open $path]
  append sdc_text [regsub -all -line {^\s*set_driving_cell.*$} [read $sdc_file] ""] "\n"
  close $sdc_file
}
set view_sdc $view_dir/eq_top_$corner.sdc
set view_file [open $view_sdc w]
puts $view_file $sdc_text
close $view_file
read_sdc $view_sdc

# Each corner's own sign-off parasitics, which the routed top is timed with.
# The flow's extraction grounds the coupling and sets no via resistance.
read_spef $::env(SPEF)

write_timing_model -library_name eq_top_$corner $view_dir/eq_top_$corner.lib
