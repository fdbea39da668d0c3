# ==============================================================================
# load.tcl
# Libraries, design and constraints of one stage
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

foreach lib $lib_files {
  read_liberty $lib
}

if {$input_stage eq ""} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_verilog $::env(NETLIST)
  link_design $design
} else {
  read_db $out_dir/$input_stage.odb
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

read_sdc $::env(SDC)
set_dont_use $dont_use

# Wire estimates by layer, the clock's on M5
source $platform/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_wire_rc -clock -layer $rc_clock_layer

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
