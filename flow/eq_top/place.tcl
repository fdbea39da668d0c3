# ==============================================================================
# place.tcl
# eq_top global placement
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/3_scan_swap.odb

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

lassign [tile_inputs] tile_lef tile_lib
set sdc_file [top_sdc]

foreach lib $cell_libs { read_liberty $lib }
if {$tile_lib ne ""} { read_liberty $tile_lib }
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_dont_use $dont_use
set_routing_layers -signal $signal_layers

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

global_placement -density $place_density -timing_driven -routability_driven \
  -pad_left $place_padding -pad_right $place_padding

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/4_place.odb
write_def $layout_dir/4_place.def
