# ==============================================================================
# pdn.tcl
# eq_top supply grid from the cell rails to M9
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/1_floorplan.odb

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Spine and channel grid, M8 and M9 mesh
# ------------------------------------------------------------------------------

proc add_straps {grid layer strap} {
  add_pdn_stripe -grid $grid -layer $layer -width [dict get $strap width] \
    -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
    -offset [dict get $strap offset]
}

define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_straps top M5 $m5_strap
add_straps top M6 $m6_strap
add_straps top M7 $m7_strap
add_straps top M8 $m8_strap
add_straps top M9 $m9_strap

# The tile halo cuts the M6 pair nearest the north row, which leaves the
# repeaters and tile clock drivers along the spine's north edge on M5 alone.
# They get a pair of their own just below the halo.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set north_row_y {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell && [$inst getOrient] eq "R0"} {
    lappend north_row_y [expr {[lindex [$inst getLocation] 1] / double($dbu)}]
  }
}
set core_y0      [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set strap_width  [dict get $m6_strap width]
set strap_gap    [dict get $m6_strap spacing]
set vdd_centre   [expr {[tcl::mathfunc::min {*}$north_row_y] - [lindex $macro_halo 1] - $spine_edge_clearance - $strap_width / 2}]
set vss_centre   [expr {$vdd_centre - $strap_width - $strap_gap}]
add_pdn_stripe -grid top -layer M6 -width $strap_width -spacing $strap_gap \
  -pitch [dict get $m6_strap pitch] -offset [expr {$vss_centre - $core_y0}] -number_of_straps 1

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $cut_pitch_m6
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch $cut_pitch_m7
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch $cut_pitch_m8

# ------------------------------------------------------------------------------
# Tile connection
# ------------------------------------------------------------------------------

# The tiles' M7 straps are their supply pins; the mesh's M8 straps cross them.
lassign $macro_halo halo_x halo_y
define_pdn_grid -name tiles -macro -cells $tile_cell -voltage_domains CORE \
  -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid tiles -layers {M7 M8} -cut_pitch $cut_pitch_m7

pdngen

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $report_dir/pdn_$net.rpt
}

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/2_pdn.odb
write_def $layout_dir/2_pdn.def
