# ==============================================================================
# report.tcl
# eq_tile placed area and timing in one mode
# ==============================================================================

set input_stage 6_legalize
source [file join [file dirname [info script]] load.tcl]

set mode [file rootname [file tail $::env(SDC)]]
set prefix $out_dir/reports/7_report_$mode
file mkdir $out_dir/reports

estimate_parasitics -placement

# ------------------------------------------------------------------------------
# Utilization over the core less the keep-out
# ------------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
set blocked 0.0
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set overlap_x [expr {max(0, min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin]))}]
  set overlap_y [expr {max(0, min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin]))}]
  set blocked [expr {$blocked + $overlap_x * $overlap_y / double($dbu * $dbu)}]
}
set cell_area 0.0
set cell_count 0
set tap_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isFiller] || [string match DECAP* [$master getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  incr cell_count
  if {[$master getType] eq "CORE_WELLTAP"} {
    incr tap_count
  }
}
set die [$block getDieArea]

set report [open $prefix.rpt w]
puts $report [format "die             %.3f x %.3f um" [expr {[$die dx] / double($dbu)}] [expr {[$die dy] / double($dbu)}]]
puts $report [format "core            %.1f um2, %.1f um2 under the keep-out" $core_area $blocked]
puts $report [format "cells           %d, %d of them taps, %.1f um2" $cell_count $tap_count $cell_area]
puts $report [format "utilization     %.1f %%" [expr {100 * $cell_area / ($core_area - $blocked)}]]
puts $report [format "setup WNS       %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "setup TNS       %.1f ps" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "hold WNS        %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $report

# ------------------------------------------------------------------------------
# Paths and limits
# ------------------------------------------------------------------------------

report_checks -path_delay max -group_path_count $report_paths -fields {slew cap fanout} -digits 1 > $prefix.setup.rpt
report_checks -path_delay min -group_path_count $report_paths -digits 1 > $prefix.hold.rpt
with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $limits] eq ""} {
  set limits "No pin breaks a slew, capacitance or fanout limit."
}
set report [open $prefix.limits.rpt w]
puts $report $limits
close $report
