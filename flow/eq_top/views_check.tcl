# ==============================================================================
# views_check.tcl
# eq_top port figures from a view, routed or flat
# ==============================================================================

# One side and one corner a session. SIDE is view (the timing view in a
# one-instance wrapper), routed (final netlist, tile views, sign-off
# parasitics) or flat (both final netlists and both levels' parasitics).
set side      $::env(SIDE)
set corner    $::env(CORNER)
set report    $::env(REPORT)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set sdc_file  [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/eq_top/flow.sdc"}]

# Probe conditions, both on every table index of the views' slew axes and at
# the constraints' output load
set probe_slew 40
set probe_load 5

# ------------------------------------------------------------------------------
# Design
# ------------------------------------------------------------------------------

proc read_corner_libs {corner} {
  global lib_dir
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      read_liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
}

switch $side {
  view {
    read_liberty $::env(VIEW_LIB)
    read_verilog $::env(WRAPPER)
    link_design eq_top_probe
  }
  routed {
    read_corner_libs $corner
    read_liberty $::env(TILE_VIEWS)/eq_tile_$corner.lib
    read_verilog $::env(TOP_SIGNOFF)/layout/final.v
    link_design eq_top
  }
  flat {
    read_corner_libs $corner
    read_verilog $::env(TILE_SIGNOFF)/layout/final.v
    read_verilog $::env(TOP_SIGNOFF)/layout/final.v
    link_design eq_top
  }
  default {
    error "SIDE must be view, routed or flat, not $side"
  }
}
set_cmd_units -time ps -capacitance fF

# ------------------------------------------------------------------------------
# Probe constraints
# ------------------------------------------------------------------------------

# Both sides read the same text: the constraints less the lines below, then
# the probe. Port delays become zero against each clock, and the driver is
# left out, as for the views. The views cannot hold a bound that ignores clock
# latency, so set_max_delay goes and the resets are timed as plain checks
# against their clock. The crossing's exceptions give way to false paths both
# ways, because OpenSTA 3.1 reports no pulse-width check at all while its
# hold-only false paths or its bounds stand in both directions.
set dropped {
  {^\s*set_driving_cell\M}
  {^\s*set_input_delay\M}
  {^\s*set_output_delay\M}
  {^\s*set_max_delay\M}
  {^\s*source\M}
  {at_mean_arrival}
  {^\s*set_false_path\M.*get_clocks}
}
set file [open $sdc_file]
set kept {}
set removed 0
foreach line [split [read $file] "\n"] {
  set match 0
  foreach pattern $dropped {
    if {[regexp -- $pattern $line]} { set match 1 }
  }
  if {$match} {
    incr removed
  } else {
    lappend kept $line
  }
}
close $file
if {$removed == 0} { error "$sdc_file: no line taken out, not the constraints expected" }

set clocks {core_clk reg_clk}
lappend kept "set_propagated_clock \[all_clocks\]"
lappend kept "set_input_transition $probe_slew \[all_inputs\]"
lappend kept "set_load $probe_load \[all_outputs\]"
foreach clock $clocks {
  lappend kept "set_input_delay 0 -add_delay -clock $clock \[all_inputs -no_clocks\]"
  lappend kept "set_output_delay 0 -add_delay -clock $clock \[all_outputs\]"
}
lappend kept "set_false_path -from \[get_clocks core_clk\] -to \[get_clocks reg_clk\]"
lappend kept "set_false_path -from \[get_clocks reg_clk\] -to \[get_clocks core_clk\]"

set probe_sdc [file rootname $report].sdc
set file [open $probe_sdc w]
puts $file [join $kept "\n"]
close $file
read_sdc $probe_sdc

switch $side {
  routed {
    read_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
  }
  flat {
    read_spef $::env(TOP_SIGNOFF)/parasitics/$corner.spef
    foreach tile [get_cells u_tile*] {
      read_spef -path [get_full_name $tile] $::env(TILE_SIGNOFF)/parasitics/$corner.spef
    }
  }
}

# ------------------------------------------------------------------------------
# Port paths
# ------------------------------------------------------------------------------

set out [open $report w]
puts $out "side $side corner $corner"

# Worst slack of the paths from an input, or the arrival at an output, on
# one clock; none where no path is timed
proc path_figure {kind args} {
  set ends [find_timing_paths {*}$args]
  if {![llength $ends]} { return none }
  set worst {}
  foreach end $ends {
    if {$kind eq "slack"} {
      set value [get_property $end slack]
    } else {
      set value [get_property [lindex [get_property $end points] end] arrival]
    }
    if {$worst eq ""} {
      set worst $value
    } elseif {$kind eq "late"} {
      set worst [expr {max($worst, $value)}]
    } else {
      set worst [expr {min($worst, $value)}]
    }
  }
  format %.3f $worst
}

# The flat side times the outputs to the decoder alone
set inputs  [lsort [lmap port [all_inputs -no_clocks] { get_full_name $port }]]
set outputs [lsort [lmap port [all_outputs] { get_full_name $port }]]
if {$side eq "flat"} {
  set inputs  {}
  set outputs [lsearch -all -inline $outputs dec_*]
}

foreach port $inputs {
  foreach clock $clocks {
    set from [get_ports $port]
    set to   [get_clocks $clock]
    puts $out "setup $port $clock [path_figure slack -from $from -to $to -path_delay max]"
    puts $out "hold $port $clock [path_figure slack -from $from -to $to -path_delay min]"
  }
}
foreach port $outputs {
  foreach clock $clocks {
    set from [get_clocks $clock]
    set to   [get_ports $port]
    puts $out "late $port $clock [path_figure late -from $from -to $to -path_delay max]"
    puts $out "early $port $clock [path_figure early -from $from -to $to -path_delay min]"
  }
}

if {$side eq "flat"} {
  puts $out "end"
  close $out
  exit
}

# ------------------------------------------------------------------------------
# Clock figures
# ------------------------------------------------------------------------------

# Minimum period: the view's own check at the wrapper, the register paths of
# the routed design
foreach clock $clocks {
  if {$side eq "view"} {
    with_output_to_variable text [list report_check_types -min_period -verbose -digits 3 -max_count 1000]
    set period none
    foreach {match pin value} [regexp -all -inline -line {^Pin: (\S+)\n\s+\S+\s+period\n\s+-(\S+)\s+min period} $text] {
      if {[get_name [get_pins $pin]] eq $clock} { set period $value }
    }
  } else {
    with_output_to_variable text [list report_clock_min_period -clocks $clock]
    if {![regexp -line "^$clock period_min = (\\S+) " $text match period]} {
      error "minimum period of $clock not read from: $text"
    }
  }
  puts $out "period $clock $period"
}

# Worst pulse-width slack of each clock, high and low pulses apart
with_output_to_variable text [list report_check_types -min_pulse_width -format end -digits 3 -max_count 1000000]
set pulse {}
foreach {match pin level slack} [regexp -all -inline -line {^(\S+) \((high|low)\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((?:MET|VIOLATED)\)} $text] {
  foreach clock [get_property [get_pins $pin] clocks] {
    set key "[get_name $clock] $level"
    if {![dict exists $pulse $key] || $slack < [dict get $pulse $key]} {
      dict set pulse $key $slack
    }
  }
}
foreach clock $clocks {
  foreach level {high low} {
    set value [expr {[dict exists $pulse "$clock $level"] ? [dict get $pulse "$clock $level"] : "none"}]
    puts $out "pulse $clock $level $value"
  }
}

# Clock arrival at the registers, without derating, as the views' clock tree
# arcs carry it
unset_timing_derate
foreach clock $clocks {
  with_output_to_variable text [list report_clock_latency -include_internal_latency -clocks $clock -digits 3]
  foreach {edge name} {rise {rise -> rise} fall {fall -> fall}} {
    set at [string first $name $text]
    if {$at < 0 || ![regexp -line {^\s*(-?[0-9.]+)\s+(-?[0-9.]+) latency$} [string range $text $at end] match early late]} {
      error "clock latency of $clock ($name) not read from: $text"
    }
    puts $out "tree $clock $edge $early $late"
  }
}

# ------------------------------------------------------------------------------
# Port capacitance
# ------------------------------------------------------------------------------

# Pins and wire of the net named after each port. The probe load is taken off
# an output's total, because a load set again after the parasitics are read
# only moves into the wire figure.
foreach port [lsort [lmap port [get_ports *] { get_full_name $port }]] {
  set net [get_nets -quiet $port]
  if {$net eq ""} {
    puts $out "cap $port none"
    continue
  }
  with_output_to_variable text [list report_net -digits 4 [get_full_name $net]]
  if {![regexp -line {^\s*Total capacitance: (?:[0-9.]+-)?([0-9.]+)$} $text match cap]} {
    error "capacitance of $port not read from: $text"
  }
  if {$port in $outputs} {
    set cap [expr {$cap - $probe_load}]
  }
  puts $out [format "cap %s %.4f" $port $cap]
}

puts $out "end"
close $out
