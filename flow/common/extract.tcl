# ==============================================================================
# extract.tcl
# Routed parasitics of a layout, with the sign-off's extraction settings
# ==============================================================================

# Run in openroad: openroad -no_splash -exit -threads N extract.tcl
# Environment: DEF (routed layout), SPEF (output), LEFS (technology LEF first,
# then cell and block LEFs), PLATFORM_DIR.
#
# The layout tool's own extractor could not be brought to the sign-off's
# figures by any of its options (runs/correlation.rst), so this step runs the
# open extractor that the sign-off runs, with the same rules file, model and
# coupling threshold. The rules file holds no via resistance and the kit's
# technology LEF gives none, so each cut layer takes the value of the
# platform's estimate script, in ohms.

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

set platform $::env(PLATFORM_DIR)
set cuts 0
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] "\n"] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    if {$tech_layer eq "NULL"} {
      error "extract: the estimate script names cut layer $layer, which the technology lacks"
    }
    # The estimate script is in the kit's units of kilohms
    $tech_layer setResistance [expr {$kilohms * 1000.0}]
    puts [format "extract: cut %s %.1f ohm" $layer [expr {$kilohms * 1000.0}]]
    incr cuts
  }
}
close $rc_file
if {$cuts == 0} {
  error "extract: no cut resistance found in $platform/setRC.tcl"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF)
