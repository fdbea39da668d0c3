# ==============================================================================
# ir.tcl
# eq_top static drop from the bumps to the tile pins
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "6_legalize"}]
read_db $layout_dir/$stage.odb

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

set sdc_file [top_sdc]
foreach lib [corner_libs $ir_corner] { read_liberty $lib }
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $m8_resistance
set_layer_rc -layer M9 -resistance $m9_resistance

set_power_activity -global -activity $top_activity
report_power

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} {
    set_pdnsim_inst_power -inst [$inst getName] -power $tile_power
  }
}

# ------------------------------------------------------------------------------
# Drop
# ------------------------------------------------------------------------------

# The source files come from scripts/bumps.py and hold the feed points of the
# sign-off configuration.
set source_dir $build_dir/ir
foreach net {VDD VSS} {
  analyze_power_grid -net $net -vsrc $source_dir/$net.vsrc \
    -voltage_file $source_dir/$net.voltage.csv -error_file $source_dir/$net.errors
}

# ------------------------------------------------------------------------------
# Drop at the tile pins and at the top's own cells
# ------------------------------------------------------------------------------

set summary {}
foreach net {VDD VSS} {
  set nominal [expr {$net eq "VDD" ? $ir_supply : 0.0}]
  set worst_tile 0.0
  set worst_cell 0.0
  set file [open $source_dir/$net.voltage.csv]
  gets $file
  while {[gets $file line] >= 0} {
    set fields [split $line ,]
    set drop [expr {abs([lindex $fields end] - $nominal)}]
    if {[regexp $tile_pattern [string map {\\ {}} [lindex $fields 0]]]} {
      set worst_tile [expr {max($worst_tile, $drop)}]
    } else {
      set worst_cell [expr {max($worst_cell, $drop)}]
    }
  }
  close $file
  lappend summary [format "%s: tile pins %.2f mV (%.2f%%), top cells %.2f mV (%.2f%%)" $net \
    [expr {1000 * $worst_tile}] [expr {100 * $worst_tile / $ir_supply}] \
    [expr {1000 * $worst_cell}] [expr {100 * $worst_cell / $ir_supply}]]
}
set file [open $report_dir/ir.rpt w]
puts $file [join $summary \n]
close $file
puts [join $summary \n]
