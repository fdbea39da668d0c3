# ==============================================================================
# parasitics.tcl
# Routed parasitics by the sign-off's extractor
# ==============================================================================

# The layout tool's own extractor gave 16% more capacitance per net than the
# sign-off's and grounded most couplings, and none of its options closed the
# gap (runs/correlation.rst). Each routed stage therefore writes its DEF and
# has OpenROAD's extractor, with the sign-off's rules and cut resistances,
# write the SPEF that repair, reports and views read.
set extract_script [file join [file dirname [file normalize [info script]]] extract.tcl]

proc extract_routed {def spef lefs} {
  global extract_script
  set ::env(DEF)  $def
  set ::env(SPEF) $spef
  set ::env(LEFS) $lefs
  file delete $spef
  set log [file rootname $spef].extract.log
  if {[catch {exec openroad -no_splash -no_init -threads 4 -exit $extract_script > $log 2>@1} message]} {
    error "extraction of $def failed: $message (see $log)"
  }
  if {![file exists $spef] || [file size $spef] == 0} {
    error "extraction of $def wrote no SPEF (see $log)"
  }
  read_spef $spef
}
