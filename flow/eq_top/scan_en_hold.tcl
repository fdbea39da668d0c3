# ==============================================================================
# scan_en_hold.tcl
# Hold of scan_en at the reg_clk flip-flops and gates
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set corner $::env(CORNER)
set report $::env(REPORT)

# ------------------------------------------------------------------------------
# Routed top, its tile view and parasitics
# ------------------------------------------------------------------------------

foreach lib [corner_libs $corner] {
  read_liberty $lib
}
read_liberty $tile_views/eq_tile_$corner.lib
read_verilog $::env(NETLIST)
link_design eq_top
read_spef $::env(SPEF)

# The ECO's flow constraints are read after the frozen top's
set ::clock_tree_built 1
foreach sdc $::env(SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# ------------------------------------------------------------------------------
# Hold paths from scan_en
# ------------------------------------------------------------------------------

# Every scan-enable pin of a cell clocked by reg_clk must end a timed hold
# path from scan_en. An exception that removes the path leaves it
# unconstrained, and a pin that scan_en does not reach has no path at all.
set lines {}
set ends 0
set faults 0
set worst ""
foreach pin [get_pins -quiet */SE] {
  set cell [get_cells -of_objects $pin]
  set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
  if {$clock_pin eq ""} { continue }
  if {"reg_clk" ni [lmap clock [get_property $clock_pin clocks] { get_name $clock }]} { continue }
  incr ends
  set paths [find_timing_paths -from [get_ports scan_en] -to $pin -path_delay min -unconstrained]
  if {[llength $paths] == 0} {
    set state "no path"
  } elseif {[[lindex $paths 0] is_unconstrained]} {
    set state "not timed"
  } else {
    set slack [get_property [lindex $paths 0] slack]
    set state [format "%+.1f ps" $slack]
    if {$worst eq "" || $slack < $worst} { set worst $slack }
  }
  if {![string match *ps $state]} { incr faults }
  lappend lines [format "%-50s %-22s %s" [get_full_name $pin] [get_property $cell ref_name] $state]
}

# ------------------------------------------------------------------------------
# Report
# ------------------------------------------------------------------------------

set out [open $report w]
puts $out "sdc $::env(SDC)"
puts $out "netlist $::env(NETLIST) corner $corner"
puts $out [join $lines "\n"]
if {$ends == 0} {
  set verdict "SCAN EN HOLD FAIL: no scan-enable pin clocked by reg_clk found"
} elseif {$faults > 0} {
  set verdict "SCAN EN HOLD FAIL: $faults of $ends reg_clk scan-enable pins not timed for hold from scan_en"
} else {
  set verdict [format "SCAN EN HOLD PASS: %d of %d reg_clk scan-enable pins timed, worst hold %+.1f ps" $ends $ends $worst]
}
puts $out $verdict
close $out
puts $verdict
if {![string match "*PASS*" $verdict]} { exit 1 }
