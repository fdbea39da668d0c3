# ==============================================================================
# tile_placeholder.tcl
# Placeholder eq_tile abstract and budget timing model
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

# ------------------------------------------------------------------------------
# Tile ports
# ------------------------------------------------------------------------------

set package [open $project_dir/rtl/eq_pkg.sv]
set text [read $package]
close $package
if {![regexp {localparam\s+int\s+TAPS\s*=\s*([0-9]+)} $text -> taps]} {
  error "TAPS not found in eq_pkg.sv"
}
set window [expr {$taps + 5}]

# Order of the tile port table, bit 0 first
set ports [list \
  core_clk       INPUT  1 \
  core_rst_n     INPUT  1 \
  win_valid      INPUT  1 \
  win_data       INPUT  [expr {6 * $window}] \
  tap_value      INPUT  [expr {8 * $taps}] \
  cfg_threshold  INPUT  16 \
  cfg_level      INPUT  16 \
  cfg_soft_shift INPUT  4 \
  sym_valid      OUTPUT 1 \
  sym_hard       OUTPUT 6 \
  sym_soft       OUTPUT 18 \
  grad_valid     OUTPUT 1 \
  grad_data      OUTPUT [expr {9 * $taps}] \
  test_mode      INPUT  1 \
  scan_en        INPUT  1 \
  scan_in        INPUT  4 \
  scan_out       OUTPUT 4]

set pins {}
foreach {name direction bits} $ports {
  if {$bits == 1} {
    lappend pins $name $direction
  } else {
    for {set bit 0} {$bit < $bits} {incr bit} {
      lappend pins "$name\[$bit\]" $direction
    }
  }
}

# ------------------------------------------------------------------------------
# Geometry
# ------------------------------------------------------------------------------

set width  $placeholder_width
set height $placeholder_height

# Pins on M5 tracks (pitch 0.048, offset 0.012), spread along the bottom edge
set track_pitch  0.048
set track_offset 0.012
set pin_count    [expr {[llength $pins] / 2}]
set span_start   2.0
set span_end     [expr {$width - 2.0}]
set tracks       [expr {int(($span_end - $span_start) / $track_pitch)}]
set step         [expr {$tracks / $pin_count}]
set first_track  [expr {int(ceil(($span_start - $track_offset) / $track_pitch))}]

proc um {value} { format %.3f $value }

# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------

file mkdir $placeholder_dir
set lef [open $placeholder_dir/$tile_cell.lef w]
puts $lef "VERSION 5.8 ;"
puts $lef "BUSBITCHARS \"\[\]\" ;"
puts $lef "DIVIDERCHAR \"/\" ;"
puts $lef ""
puts $lef "MACRO $tile_cell"
puts $lef "  CLASS BLOCK ;"
puts $lef "  ORIGIN 0 0 ;"
puts $lef "  FOREIGN $tile_cell 0 0 ;"
puts $lef "  SIZE [um $width] BY [um $height] ;"
puts $lef "  SYMMETRY X Y ;"

set index 0
foreach {name direction} $pins {
  set x [expr {$track_offset + ($first_track + $index * $step) * $track_pitch}]
  puts $lef "  PIN $name"
  puts $lef "    DIRECTION $direction ;"
  puts $lef "    USE [expr {$name eq {core_clk} ? {CLOCK} : {SIGNAL}}] ;"
  puts $lef "    PORT"
  puts $lef "      LAYER $placeholder_pin_layer ;"
  puts $lef "        RECT [um [expr {$x - 0.012}]] 0.000 [um [expr {$x + 0.012}]] [um $placeholder_pin_depth] ;"
  puts $lef "    END"
  puts $lef "  END $name"
  incr index
}

# M7 supply straps over the full height, a VDD and VSS pair in each pitch
set strap_width [dict get $placeholder_straps width]
set strap_pitch [dict get $placeholder_straps pitch]
set vss_shift   [expr {$strap_width + [dict get $placeholder_straps spacing]}]
foreach {net use shift} [list VDD POWER 0.0 VSS GROUND $vss_shift] {
  puts $lef "  PIN $net"
  puts $lef "    DIRECTION INOUT ;"
  puts $lef "    USE $use ;"
  puts $lef "    PORT"
  for {set x [expr {[dict get $placeholder_straps offset] + $shift}]} \
      {$x + $strap_width < $width} {set x [expr {$x + $strap_pitch}]} {
    puts $lef "      LAYER M7 ;"
    puts $lef "        RECT [um $x] 0.000 [um [expr {$x + $strap_width}]] [um $height] ;"
  }
  puts $lef "    END"
  puts $lef "  END $net"
}

# Tile signals use M1 to M6; M5 stays open over the pin strip
set pin_clear [expr {$placeholder_pin_depth + 0.5}]
puts $lef "  OBS"
foreach layer {M1 M2 M3 M4 M6} {
  puts $lef "    LAYER $layer ;"
  puts $lef "      RECT 0.000 0.000 [um $width] [um $height] ;"
}
puts $lef "    LAYER M5 ;"
puts $lef "      RECT 0.000 [um $pin_clear] [um $width] [um $height] ;"
puts $lef "  END"
puts $lef "END $tile_cell"
puts $lef ""
puts $lef "END LIBRARY"
close $lef

# ------------------------------------------------------------------------------
# Liberty
# ------------------------------------------------------------------------------

# Timing by the boundary budget alone: the tile takes its share of the period
# behind each input pin (setup) and ahead of each output pin (clock to output).
# test_mode has no arc, as the tile does not read it.
set share [format %.1f [expr {$tile_share * $core_period}]]
set lib [open $placeholder_dir/$tile_cell.lib w]
puts $lib "library (${tile_cell}_placeholder) \{"
puts $lib "  delay_model : table_lookup;"
puts $lib "  time_unit : \"1ps\";"
puts $lib "  voltage_unit : \"1V\";"
puts $lib "  current_unit : \"1mA\";"
puts $lib "  pulling_resistance_unit : \"1kohm\";"
puts $lib "  leakage_power_unit : \"1nW\";"
puts $lib "  capacitive_load_unit (1, ff);"
puts $lib "  nom_process : 1.0;"
puts $lib "  nom_voltage : 0.63;"
puts $lib "  nom_temperature : 100.0;"
foreach {key value} {input_threshold_pct_rise 50 input_threshold_pct_fall 50
                     output_threshold_pct_rise 50 output_threshold_pct_fall 50
                     slew_lower_threshold_pct_rise 10 slew_lower_threshold_pct_fall 10
                     slew_upper_threshold_pct_rise 90 slew_upper_threshold_pct_fall 90} {
  puts $lib "  $key : $value;"
}
foreach {name direction bits} $ports {
  if {$bits > 1} {
    puts $lib "  type (${name}_bus) \{ base_type : array; data_type : bit; bit_width : $bits;"
    puts $lib "    bit_from : [expr {$bits - 1}]; bit_to : 0; downto : true; \}"
  }
}
puts $lib "  cell ($tile_cell) \{"
puts $lib "    area : [um [expr {$width * $height}]];"
puts $lib "    dont_use : true;"
puts $lib "    pin (core_clk) \{ direction : input; clock : true; capacitance : $placeholder_clock_cap; \}"
foreach {name direction bits} $ports {
  if {$name eq "core_clk"} { continue }
  if {$bits > 1} {
    puts $lib "    bus ($name) \{ bus_type : ${name}_bus;"
  } else {
    puts $lib "    pin ($name) \{"
  }
  if {$direction eq "INPUT"} {
    puts $lib "      direction : input; capacitance : $placeholder_pin_cap;"
    if {$name ne "test_mode"} {
      foreach {type value} [list setup_rising $share hold_rising 0.0] {
        puts $lib "      timing () \{ related_pin : \"core_clk\"; timing_type : $type;"
        puts $lib "        rise_constraint (scalar) \{ values (\"$value\"); \}"
        puts $lib "        fall_constraint (scalar) \{ values (\"$value\"); \} \}"
      }
    }
  } else {
    puts $lib "      direction : output; max_capacitance : $placeholder_max_cap;"
    puts $lib "      timing () \{ related_pin : \"core_clk\"; timing_type : rising_edge;"
    foreach {table value} [list cell_rise $share cell_fall $share \
                                rise_transition $placeholder_slew fall_transition $placeholder_slew] {
      puts $lib "        $table (scalar) \{ values (\"$value\"); \}"
    }
    puts $lib "      \}"
  }
  puts $lib "    \}"
}
puts $lib "  \}"
puts $lib "\}"
close $lib

puts "placeholder: $placeholder_dir/$tile_cell.lib, boundary share $share ps"
puts "placeholder: $placeholder_dir/$tile_cell.lef, [um $width] x [um $height] um, $pin_count pins, TAPS $taps"
