# ==============================================================================
# checks.tcl
# eq_tile placed database: constraints, placement, supplies
# ==============================================================================

set input_stage 6_legalize
source [file join [file dirname [info script]] load.tcl]

set failures 0

# ------------------------------------------------------------------------------
# Constraints: every endpoint constrained
# ------------------------------------------------------------------------------

with_output_to_variable setup_issues { check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks }
if {[string trim $setup_issues] ne ""} {
  puts "CHECK FAIL constraints:\n$setup_issues"
  incr failures
}

# ------------------------------------------------------------------------------
# Placement legal, macros included
# ------------------------------------------------------------------------------

if {[catch {check_placement -verbose} message]} {
  puts "CHECK FAIL placement: $message"
  incr failures
}

# ------------------------------------------------------------------------------
# Every supply pin on its net, and each net in one piece
# ------------------------------------------------------------------------------

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
      incr open_supplies
      if {$open_supplies <= 5} {
        puts "CHECK FAIL supply: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
      }
    }
  }
}
if {$open_supplies > 0} {
  incr failures
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "CHECK FAIL grid $net: $message"
    incr failures
  }
}

# ------------------------------------------------------------------------------
# Netlist for the equivalence proof
# ------------------------------------------------------------------------------

write_verilog $out_dir/$input_stage.v

if {$failures > 0} {
  puts "CHECKS FAIL: $failures"
  exit 1
}
puts "CHECKS PASS"
