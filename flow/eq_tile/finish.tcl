# ==============================================================================
# finish.tcl
# eq_tile fill, final checks, netlist and extracted timing
# ==============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

define_corners slow fast
foreach lib $lib_files {
  read_liberty -corner slow $lib
  read_liberty -corner fast [string map {_SS_ _FF_} $lib]
}
read_db $out_dir/9_eco.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)

set block [ord::get_db_block]
file mkdir $out_dir/reports
set failures 0

# ------------------------------------------------------------------------------
# Fill
# ------------------------------------------------------------------------------

# Plain fillers only: decaps placed after routing can break spacing to wires
filler_placement $fill_cells
global_connect

# ------------------------------------------------------------------------------
# Final checks
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  puts "CHECK FAIL placement: $message"
  incr failures
}

foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL grid $net: $message"
    incr failures
  }
}

set antennas [check_antennas -report_file $out_dir/reports/10_finish_antennas.rpt]
if {$antennas > 0} {
  puts "CHECK FAIL antennas: $antennas nets"
  incr failures
}

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies > 0} {
  puts "CHECK FAIL supply: $open_supplies supply pins on no net"
  incr failures
}

if {$failures > 0} {
  error "final checks failed: $failures"
}

# ------------------------------------------------------------------------------
# Database, DEF and netlist
# ------------------------------------------------------------------------------

write_db $out_dir/10_finish.odb
write_def $out_dir/10_finish.def
write_verilog $out_dir/10_finish.v

# ------------------------------------------------------------------------------
# Extracted timing
# ------------------------------------------------------------------------------

source [file join [file dirname [info script]] .. common parasitics.tcl]
extract_routed $out_dir/10_finish.def $out_dir/10_finish.spef $lef_files

set prefix $out_dir/reports/10_finish
report_design_area > $prefix.area.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $prefix.limits.rpt
foreach corner {slow fast} {
  report_clock_latency -corner $corner > $prefix.clock_$corner.rpt
  report_checks -corner $corner -path_delay max -group_path_count $report_paths \
    -fields {slew cap fanout} -digits 1 > $prefix.setup_$corner.rpt
  report_checks -corner $corner -path_delay min -group_path_count $report_paths \
    -digits 1 > $prefix.hold_$corner.rpt
}
