# ==============================================================================
# abstract.tcl
# eq_top abstract pins and supply straps
# ==============================================================================

# The obstructions are added by scripts/abstract_obstructions.py, which reads
# the file written here and writes the abstract itself.
source [file join [file dirname [file normalize [info script]]] settings.tcl]
set_thread_count $thread_count

set view_dir $::env(VIEWS)
file mkdir $view_dir

# Slow corner, loaded as for the views
foreach lib [corner_libs SS] {
  read_liberty $lib
}
read_liberty $tile_views/eq_tile_SS.lib
# The routed top of the frozen flow, or another one such as the ECO's
read_db [expr {[info exists ::env(FINAL_DB)] ? $::env(FINAL_DB) : "$layout_dir/10_finish.odb"}]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die lower left at [$die xMin] [$die yMin], not at the origin"
}

set digits [expr {int(ceil(log10($dbu)))}]
proc um {value} {
  global dbu digits
  format "%.${digits}f" [expr {double($value) / $dbu}]
}

proc rect_line {box} {
  format "        RECT %s %s %s %s ;" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# ------------------------------------------------------------------------------
# Header and outline
# ------------------------------------------------------------------------------

set lines {}
lappend lines "VERSION 5.8 ;" {BUSBITCHARS "[]" ;} {DIVIDERCHAR "/" ;} \
  "UNITS" "  DATABASE MICRONS $dbu ;" "END UNITS" "" \
  "MACRO eq_top" "  CLASS BLOCK ;" "  FOREIGN eq_top 0 0 ;" "  ORIGIN 0 0 ;" \
  "  SIZE [um [$die xMax]] BY [um [$die yMax]] ;"

# ------------------------------------------------------------------------------
# Signal pins
# ------------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  set bterms([$bterm getName]) $bterm
}

set signal_count 0
foreach name [lsort -dictionary [array names bterms]] {
  set bterm $bterms($name)
  set use   [$bterm getSigType]
  if {$use in {POWER GROUND}} { continue }
  if {[llength [$bterm getBPins]] == 0} { error "pin $name has no shape" }
  lappend lines "  PIN $name" "    DIRECTION [$bterm getIoType] ;" "    USE $use ;"
  foreach bpin [$bterm getBPins] {
    lappend lines "    PORT"
    foreach box [$bpin getBoxes] {
      lappend lines "      LAYER [[$box getTechLayer] getName] ;" [rect_line $box]
    }
    lappend lines "    END"
  }
  lappend lines "  END $name"
  incr signal_count
}

# ------------------------------------------------------------------------------
# Supply pins
# ------------------------------------------------------------------------------

# The bumps land on the M9 straps, so these straps alone are the supply pins.
# Straps of the lower layers stay under the obstructions.
foreach {net_name use} {VDD POWER VSS GROUND} {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || ![$net isSpecial] || [$net getSigType] ne $use} {
    error "no special $use net $net_name"
  }
  set straps {}
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M9"} {
        lappend straps [rect_line $sbox]
      }
    }
  }
  if {[llength $straps] == 0} { error "net $net_name has no M9 strap" }
  lappend lines "  PIN $net_name" "    DIRECTION INOUT ;" "    USE $use ;" "    PORT" "      LAYER M9 ;"
  lappend lines {*}$straps "    END" "  END $net_name"
  puts "supply $net_name: [llength $straps] M9 straps"
}

lappend lines "END eq_top" "" "END LIBRARY"

set pin_file $view_dir/eq_top.pins.lef
set file [open $pin_file w]
puts $file [join $lines \n]
close $file
puts "abstract pins: $signal_count signal pins, outline [um [$die xMax]] x [um [$die yMax]] um, to $pin_file"
