# ==============================================================================
# finish.tcl
# ECO'd top fill, checks, final DEF, netlist and reports
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
read_corners
read_db $layout_dir/6_repair_2.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set sdc_file [top_sdc]
source $platform_dir/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_wire_rc -clock -layer $clock_rc_layer
set ::clock_tree_built 1
read_sdc -mode flow $sdc_file
read_sdc -mode flow $eco_sdc
read_shift_mode

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

set failures {}

check_placement -verbose -report_file_name $report_dir/final_placement.rpt

set unplaced 0
set loose {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} { incr unplaced }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {$unplaced > 0} { lappend failures "$unplaced instances unplaced" }
if {[llength $loose] > 0} { lappend failures "[llength $loose] supply pins without a net" }

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/final_grid_$net.rpt
}

detailed_route -check_only -output_drc $report_dir/final_drc.rpt
set file [open $report_dir/final_drc.rpt]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
if {$markers > 0} { lappend failures "$markers router violations" }

set file [open $report_dir/final_checks.rpt w]
puts $file "router violations $markers, unplaced instances $unplaced, supply pins without a net [llength $loose]"
foreach failure $failures { puts $file "FAIL $failure" }
close $file

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/7_finish.odb
write_def $layout_dir/7_finish.def
if {[llength $failures] > 0} { error "final checks: [join $failures {; }]" }

set physical [concat $fill_cells [list $tap_cell]]
write_verilog -remove_cells $physical $layout_dir/7_finish.v

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

source $flow_dir/../common/parasitics.tcl
lassign [tile_inputs] tile_lef
extract_routed $layout_dir/7_finish.def $layout_dir/7_finish.spef [concat [list $tech_lef] $cell_lefs [list $tile_lef]]

stage_summary 7_finish

set file [open $report_dir/final_clocks.rpt w]
with_output_to_variable text { report_clock_latency -include_internal_latency -digits 1 }
puts $file $text
with_output_to_variable text { report_clock_skew -digits 1 }
puts $file $text
close $file
report_check_types -max_slew -max_capacitance -violators > $report_dir/final_limits.rpt
puts [format "limits: %d slew and %d load violations on extracted wires" \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -scenes SS -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 10 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/final_hold.rpt

set file [open $report_dir/final_clocks.rpt]
puts [read $file]
close $file

# Hold at FF of the start's own paths
source $flow_dir/../common/start_paths.tcl
set file [open $report_dir/start_hold.rpt w]
foreach line [start_hold_lines $layout_dir/start_cells.txt -scenes FF] {
  puts $file $line
  puts $line
}
close $file

# ------------------------------------------------------------------------------
# New clock pins against the tree's spread
# ------------------------------------------------------------------------------

# Clock arrival at SS of each new core_clk flip-flop against the start's
# spread, which the netlist stage measured on the start's own wires
set file [open $layout_dir/start_clock_spread.txt]
lassign [read $file] low high count
close $file
set file [open $layout_dir/new_cells.txt w]
puts $file [join [eco_new_cells] "\n"]
close $file

set report [open $report_dir/new_clock_pins.rpt w]
puts $report [format "start: %d core_clk flip-flops, clock arrival %.1f to %.1f ps at SS" $count $low $high]
set outside 0
set added 0
foreach name [eco_new_cells] {
  lassign [clock_spread [list $name]] arrival - counted
  if {$counted == 0} { continue }
  incr added
  set mark [expr {$arrival < $low || $arrival > $high ? "outside" : ""}]
  if {$mark ne ""} { incr outside }
  puts $report [format "%-55s %7.1f ps %s" $name $arrival $mark]
}
puts $report "new flip-flops: $added, outside the start's spread: $outside"
close $report
puts [format "clock arrival: start %.1f to %.1f ps, %d new flip-flops, %d outside" $low $high $added $outside]
