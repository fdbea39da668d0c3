# ==============================================================================
# timing.tcl
# Flat timing of the top with its eight tiles
# ==============================================================================

# One mode and one corner a session, from the final netlists and the
# parasitics that sign-off extracted at each level.
set mode      $::env(MODE)
set corner    $::env(CORNER)
set tile_out  $::env(TILE_SIGNOFF)
set top_out   $::env(TOP_SIGNOFF)
set report    $::env(REPORT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM

foreach vt {LVT SLVT RVT} {
  foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
  }
}

read_verilog $tile_out/layout/final.v
read_verilog $top_out/layout/final.v
link_design eq_top

set ::clock_tree_built 1
read_sdc constraints/eq_top/$mode.sdc
set_propagated_clock [all_clocks]

# Parasitics of the top, then of each tile under its instance
read_spef $top_out/parasitics/$corner.spef
foreach tile [get_cells u_tile*] {
  read_spef -path [get_full_name $tile] $tile_out/parasitics/$corner.spef
}

set out [open $report w]
puts $out [format "mode %s corner %s" $mode $corner]
puts $out [format "setup_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $out [format "setup_tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $out [format "hold_wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
close $out
report_checks -path_delay max -group_path_count 5 -digits 1 >> $report
report_checks -path_delay min -group_path_count 5 -digits 1 >> $report

# Every net must carry parasitics
with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set out [open $report a]
puts $out $annotation
close $out

# Ten worst hold paths of the whole top, and ten that cross a tile's edge
if {[info exists ::env(HOLD_PATHS)]} {
  set tile_pins [get_pins -of_objects [get_cells u_tile*] -filter "direction != internal"]
  report_checks -path_delay min -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(HOLD_PATHS)
  report_checks -path_delay min -through $tile_pins -group_path_count 10 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 >> $::env(HOLD_PATHS)
}

# Five worst setup and five worst hold paths through the cells that an ECO
# added, named one a line in NEW_CELLS
if {[info exists ::env(NEW_CELLS)]} {
  set file [open $::env(NEW_CELLS)]
  set cells {}
  foreach name [split [string trim [read $file]] "\n"] {
    set cell [sta::find_instance $name]
    if {$cell eq "NULL" || $cell eq ""} { error "no cell $name in the netlist" }
    lappend cells $cell
  }
  close $file
  if {[llength $cells] == 0} { error "$::env(NEW_CELLS) names no cell" }
  report_checks -path_delay max -through $cells -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $::env(NEW_PATHS)
  report_checks -path_delay min -through $cells -group_path_count 5 -endpoint_path_count 1 \
    -format full_clock_expanded -fields {slew cap fanout} -digits 1 >> $::env(NEW_PATHS)
}

# Hold of the start's own paths, against the start cells of an ECO named one
# a line in START_CELLS
if {[info exists ::env(START_CELLS)]} {
  source [file join [file dirname [file normalize [info script]]] .. common start_paths.tcl]
  set out [open $::env(START_HOLD) w]
  puts $out [join [start_hold_lines $::env(START_CELLS)] "\n"]
  close $out
}
