# ==============================================================================
# check_sdc.tcl
# Hand-off SDC timed at one corner, fresh session
# ==============================================================================

set level       $::env(LEVEL)
set mode        $::env(MODE)
set corner      $::env(CORNER)
set signoff_dir [expr {[info exists ::env(SIGNOFF)] ? $::env(SIGNOFF) : "build/signoff/$level"}]
set sdc_file    [expr {[info exists ::env(SDC_FILE)] ? $::env(SDC_FILE) : "build/handoff/$level.$mode.sdc"}]
set report      [expr {[info exists ::env(REPORT)] ? $::env(REPORT) : "build/h_sdc/$level.$mode.$corner.rpt"}]
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set tile_views  [expr {[info exists ::env(TILE_VIEWS)] ? $::env(TILE_VIEWS) : "build/eq_tile/views"}]

# ------------------------------------------------------------------------------
# Libraries, netlist, constraints, parasitics
# ------------------------------------------------------------------------------

foreach vt {LVT SLVT RVT} {
  foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}
if {$level eq "eq_top"} {
  read_liberty $tile_views/eq_tile_$corner.lib
}

read_verilog $signoff_dir/layout/final.v
link_design $level

source [file join [file dirname [file normalize [info script]]] .. common strict_sdc.tcl]
read_sdc_strict $sdc_file
read_spef $signoff_dir/parasitics/$corner.spef

# ------------------------------------------------------------------------------
# Worst slacks
# ------------------------------------------------------------------------------

set out [open $report w]
puts $out [format "level %s mode %s corner %s" $level $mode $corner]
puts $out [format "setup_wns_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "hold_wns_ps %.3f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay max -digits 3 >> $report
report_checks -path_delay min -digits 3 >> $report
