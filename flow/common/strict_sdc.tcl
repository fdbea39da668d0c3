# ==============================================================================
# strict_sdc.tcl
# SDC read that refuses names matching nothing
# ==============================================================================

# A name in the SDC that matches nothing only warns, and its constraint is
# lost without showing in the slacks. The finders refuse it while the SDC is
# read, and are restored after.
proc read_sdc_strict {sdc} {
  set finders {get_ports get_pins get_clocks get_cells get_nets}
  foreach finder $finders {
    rename ::$finder ::lenient_$finder
    proc ::$finder {args} [format {
      set found [uplevel 1 [linsert $args 0 lenient_%1$s]]
      if {![llength $found]} {
        error "%1$s [join $args] matches nothing"
      }
      return $found
    } $finder]
  }
  set failed [catch {uplevel #0 [list read_sdc $sdc]} message]
  foreach finder $finders {
    rename ::$finder {}
    rename ::lenient_$finder ::$finder
  }
  if {$failed} {
    error "$sdc: $message"
  }
}
