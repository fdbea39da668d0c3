# ==============================================================================
# write_sdc.tcl
# Plain SDC of one level and mode for hand-off
# ==============================================================================

set level       $::env(LEVEL)
set mode        $::env(MODE)
set signoff_dir [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff/$level"}]
set sdc_out     [expr {[info exists ::env(SDC_OUT)] ? $::env(SDC_OUT) : "build/handoff/$level.$mode.sdc"}]
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set tile_views  [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/eq_tile/views"}]

# ------------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ------------------------------------------------------------------------------

# Both corners are loaded, so that every port delay refers to a register that
# sits near the mean clock arrival at SS and at FF alike.
set corners {SS FF}
define_corners {*}$corners
foreach corner $corners {
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  if {$level eq "eq_top"} {
    read_liberty -corner $corner $tile_views/eq_tile_$corner.lib
  }
}

read_verilog $signoff_dir/layout/final.v
link_design $level

foreach corner $corners {
  read_spef -corner $corner $signoff_dir/parasitics/$corner.spef
}

# ------------------------------------------------------------------------------
# Constraints against the built tree
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc

# ------------------------------------------------------------------------------
# Plain SDC
# ------------------------------------------------------------------------------

file mkdir [file dirname $sdc_out]
set raw_sdc $sdc_out.raw
write_sdc -no_timestamp -digits 6 $raw_sdc

# The layout tool's own notes ahead of current_design go, and so does the
# driving cell's -library. With both corners loaded it names the SS library,
# which a session at FF does not hold.
set raw_file [open $raw_sdc]
set lines [split [string trimright [read $raw_file] \n] \n]
close $raw_file
set first [lsearch -regexp $lines {^current_design }]
if {$first < 0} {
  error "no current_design in $raw_sdc"
}

set rule [string repeat = 78]
set sdc_file [open $sdc_out w]
puts $sdc_file "# $rule"
puts $sdc_file "# [file tail $sdc_out]"
puts $sdc_file "# $level constraints in mode $mode, plain SDC"
puts $sdc_file "# $rule"
puts $sdc_file ""
puts $sdc_file "# Written by flow/handoff/write_sdc.tcl from constraints/$level/$mode.sdc"
puts $sdc_file "# on the routed design in $signoff_dir. The reason for each exception"
puts $sdc_file "# and case analysis is given in that constraints file. Port delays refer to"
puts $sdc_file "# the clock pin of the register nearest the mean clock arrival at SS and FF."
puts $sdc_file ""
puts $sdc_file "set_units -time ps -capacitance fF"
foreach line [lrange $lines $first end] {
  if {[string match "set_driving_cell *" $line]} {
    regsub { -library \S+} $line "" line
  }
  puts $sdc_file $line
}
close $sdc_file
file delete $raw_sdc
