# ==============================================================================
# legalize.tcl
# eq_top design repair, legal placement and reports
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/5_scan_stitch.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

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
# Repair and legalization
# ------------------------------------------------------------------------------

estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/placement.rpt

# ------------------------------------------------------------------------------
# Supply checks
# ------------------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $loose] > 0} { error "supply pins without a net: [lrange $loose 0 9]" }
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/grid_$net.rpt
}

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/setup.rpt

# Paths into and out of the tiles, against the tile views
set tile_pins [get_pins -of_objects [get_cells u_tile*]]
report_checks -path_delay max -to $tile_pins -format end -group_path_count 10 -digits 1 \
  > $report_dir/tiles.rpt
report_checks -path_delay max -from $tile_pins -format end -group_path_count 10 -digits 1 \
  >> $report_dir/tiles.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > $report_dir/limits.rpt

# Spine use: cell area over row area, in the band between the tile rows and in
# all rows (spine, channels and edge margins)
set band_y0 0
set band_y1 [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set band_y0 [expr {max($band_y0, [$box yMax])}]
  } else {
    set band_y1 [expr {min($band_y1, [$box yMin])}]
  }
}

set row_area  0.0
set band_rows 0.0
foreach row [$block getRows] {
  set box  [$row getBBox]
  set area [expr {double([$box dx]) * [$box dy]}]
  set row_area [expr {$row_area + $area}]
  if {[$box yMin] >= $band_y0 && [$box yMax] <= $band_y1} { set band_rows [expr {$band_rows + $area}] }
}
set cell_area 0.0
set band_cells 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} { continue }
  set box  [$inst getBBox]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  set cell_area [expr {$cell_area + $area}]
  set middle [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$middle >= $band_y0 && $middle <= $band_y1} { set band_cells [expr {$band_cells + $area}] }
}
set square [expr {double($dbu) * $dbu}]
set summary [format "spine band %.3f to %.3f um: cells %.1f um2 of rows %.1f um2, %.1f%%\n" \
  [expr {double($band_y0) / $dbu}] [expr {double($band_y1) / $dbu}] \
  [expr {$band_cells / $square}] [expr {$band_rows / $square}] [expr {100 * $band_cells / $band_rows}]]
append summary [format "all rows: cells %.1f um2 of rows %.1f um2, %.1f%%" \
  [expr {$cell_area / $square}] [expr {$row_area / $square}] [expr {100 * $cell_area / $row_area}]]
puts $summary
set file [open $report_dir/spine_use.rpt w]
puts $file $summary
close $file

# Reach of the port registers from their edges
set die_x1 [[$block getDieArea] xMax]
set reach {}
foreach {edge patterns} [list west $west_guide east $east_guide] {
  set farthest 0
  foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach pattern $patterns {
      if {![string match $pattern $name]} { continue }
      set box [$inst getBBox]
      set distance [expr {$edge eq "west" ? [$box xMax] : $die_x1 - [$box xMin]}]
      set farthest [expr {max($farthest, $distance)}]
    }
  }
  lappend reach [format "%s registers: farthest %.1f um from the %s edge" $patterns \
    [expr {double($farthest) / $dbu}] $edge]
}
puts [join $reach \n]
set file [open $report_dir/spine_use.rpt a]
puts $file [join $reach \n]
close $file

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/6_legalize.odb
write_def $layout_dir/6_legalize.def
