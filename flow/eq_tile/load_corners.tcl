# ==============================================================================
# load_corners.tcl
# SS and FF libraries, stage database, constraints
# ==============================================================================

# Set by the stage: input_stage, and tree_built once the clock tree exists
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# Hold is repaired at SS and FF together, so both corners are loaded
define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $out_dir/$input_stage.odb
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built $tree_built
read_sdc $::env(SDC)
set_dont_use $dont_use

source $platform/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_wire_rc -clock -layer $rc_clock_layer

set block [ord::get_db_block]
