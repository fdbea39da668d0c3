# ==============================================================================
# stage_slacks.tcl
# Worst slack of every endpoint at one stage
# ==============================================================================

# Environment: LEVEL, STAGE, STAGE_DIR, CORNER, and REPORT, or ESTIMATE_SPEF
# with CLOCK_NETS for the estimates alone. SPEF is required at 10_finish,
# TILE_LIB is optional at the top. SIGNAL_RC and CLOCK_RC override the flow's
# wire values: "platform" (setRC.tcl alone), one or two layer names, "R C", or
# "R_H C_H R_V C_V", in kohm and fF per um. SIGNAL_SCALE and CLOCK_LAYER_SCALE
# are resistance and capacitance factors.

set level      $::env(LEVEL)
set stage      $::env(STAGE)
set stage_dir  [file normalize $::env(STAGE_DIR)]
set corner     $::env(CORNER)
set project    [file normalize [file join [file dirname [info script]] ../..]]
set sdc_file   [expr {[info exists ::env(SDC)] ? $::env(SDC) : "$project/constraints/$level/func.sdc"}]

if {$level ni {eq_tile eq_top}} { error "LEVEL $level is neither eq_tile nor eq_top" }
if {$stage ni {6_legalize 7_cts 10_finish}} { error "STAGE $stage is none of 6_legalize, 7_cts, 10_finish" }
if {$corner ni {SS FF}} { error "CORNER $corner is neither SS nor FF" }

# Setup at the slow corner, hold at the fast one
set side [expr {$corner eq "SS" ? "max" : "min"}]
set check [expr {$corner eq "SS" ? "setup" : "hold"}]

# ------------------------------------------------------------------------------
# Flow settings
# ------------------------------------------------------------------------------

# The settings give the libraries and layers; OUT points them at this stage's
# folder, which they only read.
set ::env(OUT) $stage_dir
source $project/flow/$level/settings.tcl

# The settings' signal value as numbers: resistance and capacitance, or both
# for each direction
proc flag_values {flags} {
  if {[dict exists $flags -h_resistance]} {
    return [list [dict get $flags -h_resistance] [dict get $flags -h_capacitance] \
                 [dict get $flags -v_resistance] [dict get $flags -v_capacitance]]
  }
  list [dict get $flags -resistance] [dict get $flags -capacitance]
}

if {$level eq "eq_tile"} {
  set libraries      [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
  set layer_args     [list -signal $signal_layers -clock $clock_layers]
  set default_signal [flag_values $signal_wire_rc]
  set default_clock  $rc_clock_layer
} else {
  set tile_lib [expr {[info exists ::env(TILE_LIB)] ? $::env(TILE_LIB)
                      : "$stage_dir/../../eq_tile/views/eq_tile_$corner.lib"}]
  set libraries      [concat [corner_libs $corner] [list $tile_lib]]
  set layer_args     [list -signal $signal_layers]
  set default_signal [flag_values $signal_wire_rc]
  set default_clock  platform
  if {$stage ne "6_legalize"} {
    lappend layer_args -clock $clock_layers
    set default_clock $clock_rc_layer
  }
}
set signal_rc [expr {[info exists ::env(SIGNAL_RC)] ? $::env(SIGNAL_RC) : $default_signal}]
set clock_rc  [expr {[info exists ::env(CLOCK_RC)] ? $::env(CLOCK_RC) : $default_clock}]

# ------------------------------------------------------------------------------
# Libraries and database
# ------------------------------------------------------------------------------

set_thread_count 4
foreach lib $libraries {
  if {![file exists $lib]} { error "no Liberty $lib" }
  read_liberty $lib
}
set database $stage_dir/$stage.odb
if {![file exists $database]} { error "no database $database" }
read_db $database
set_routing_layers {*}$layer_args

# Nets held constant by case analysis get no estimate. For the fit of the wire
# values every net counts, so the mode's case analysis is left out there.
if {[info exists ::env(ESTIMATE_SPEF)]} {
  set file [open $sdc_file]
  set text [regsub -all -line {^\s*set_case_analysis.*$} [read $file] ""]
  close $file
  set sdc_file [file rootname $::env(ESTIMATE_SPEF)].sdc
  set file [open $sdc_file w]
  puts $file $text
  close $file
}

# Clocks are ideal while the first read decides which nets are clock nets
set ::clock_tree_built 0
read_sdc $sdc_file

# ------------------------------------------------------------------------------
# Wire estimates
# ------------------------------------------------------------------------------

# The platform's layer values are kept as they are set, so that layer names
# can be turned into numbers and scaled
rename set_layer_rc platform_set_layer_rc
proc set_layer_rc {args} {
  if {[dict exists $args -layer]} {
    set ::layer_rc([dict get $args -layer]) [list [dict get $args -resistance] [dict get $args -capacitance]]
  }
  platform_set_layer_rc {*}$args
}
source $::env(PLATFORM_DIR)/setRC.tcl
rename set_layer_rc {}
rename platform_set_layer_rc set_layer_rc

proc layer_values {layer} {
  if {![info exists ::layer_rc($layer)]} { error "no layer values for $layer in setRC.tcl" }
  return $::layer_rc($layer)
}

# Horizontal and vertical resistance and capacitance of a wire value
proc wire_values {value} {
  if {[string is double -strict [lindex $value 0]]} {
    if {[llength $value] == 2} { return [concat $value $value] }
    if {[llength $value] == 4} { return $value }
  } elseif {[llength $value] == 1} {
    return [concat [layer_values $value] [layer_values $value]]
  } elseif {[llength $value] == 2} {
    return [concat [layer_values [lindex $value 0]] [layer_values [lindex $value 1]]]
  }
  error "wire value '$value' is neither layers nor numbers"
}

proc scale_pair {name} {
  set scale [expr {[info exists ::env($name)] ? $::env($name) : "1 1"}]
  if {[llength $scale] != 2 || ![string is double -strict [lindex $scale 0]]
      || ![string is double -strict [lindex $scale 1]]} {
    error "$name '$scale' is not a resistance and a capacitance factor"
  }
  return $scale
}

# SIGNAL_SCALE multiplies the signal value, CLOCK_LAYER_SCALE the layer values
# of the clock's routing layers. Scaled layer values are given as numbers.
lassign [scale_pair SIGNAL_SCALE] signal_r_scale signal_c_scale
lassign [scale_pair CLOCK_LAYER_SCALE] clock_r_scale clock_c_scale

# With a scale given, even of 1, a layer value goes in as numbers, which
# prices the estimate's cuts apart from the layer form.
if {$signal_rc ne "platform" && ![info exists ::env(SIGNAL_SCALE)]
    && ![string is double -strict [lindex $signal_rc 0]]} {
  if {[llength $signal_rc] == 1} {
    set_wire_rc -signal -layer $signal_rc
  } else {
    set_wire_rc -signal -layers $signal_rc
  }
} elseif {$signal_rc ne "platform" || [info exists ::env(SIGNAL_SCALE)]} {
  if {$signal_rc eq "platform"} {
    set signal_rc [list [expr {[rsz::wire_signal_resistance [sta::cmd_scene]] * 1e-9}] \
                        [expr {[rsz::wire_signal_capacitance [sta::cmd_scene]] * 1e9}]]
  }
  lassign [wire_values $signal_rc] h_resistance h_capacitance v_resistance v_capacitance
  set_wire_rc -signal \
    -h_resistance [expr {$h_resistance * $signal_r_scale}] -h_capacitance [expr {$h_capacitance * $signal_c_scale}] \
    -v_resistance [expr {$v_resistance * $signal_r_scale}] -v_capacitance [expr {$v_capacitance * $signal_c_scale}]
}

if {$clock_rc ne "platform"} {
  lassign [wire_values $clock_rc] h_resistance h_capacitance v_resistance v_capacitance
  set_wire_rc -clock -h_resistance $h_resistance -h_capacitance $h_capacitance \
    -v_resistance $v_resistance -v_capacitance $v_capacitance
}

if {$clock_r_scale != 1 || $clock_c_scale != 1} {
  if {![regexp {^M(\d+)-M(\d+)$} $clock_layers -> first last]} { error "clock layers $clock_layers not understood" }
  for {set index $first} {$index <= $last} {incr index} {
    lassign [layer_values M$index] resistance capacitance
    set_layer_rc -layer M$index -resistance [expr {$resistance * $clock_r_scale}] \
      -capacitance [expr {$capacitance * $clock_c_scale}]
  }
}

set scene [sta::cmd_scene]
puts [format "signal wires %s scaled by %s %s: %.6f kohm/um %.6f fF/um as read back" $signal_rc \
  $signal_r_scale $signal_c_scale [expr {[rsz::wire_signal_resistance $scene] * 1e-9}] \
  [expr {[rsz::wire_signal_capacitance $scene] * 1e9}]]
puts "clock wires $clock_rc, clock layers $clock_layers scaled by $clock_r_scale $clock_c_scale"

# Nets of an ideal clock get no estimate, so the tree is propagated first
if {$stage ne "6_legalize"} {
  set_propagated_clock [all_clocks]
}

# Estimates of a routed layout, for the fit of the wire values, with the nets
# of the clock network beside them
if {[info exists ::env(ESTIMATE_SPEF)]} {
  estimate_parasitics -placement -spef_file $::env(ESTIMATE_SPEF)
  if {![file exists $::env(ESTIMATE_SPEF)]} { error "no estimate SPEF written" }
  set out [open [file rootname $::env(ESTIMATE_SPEF)].signal w]
  puts $out $signal_rc
  close $out
  set ::clock_tree_built 1
  read_sdc $sdc_file
  sta::worst_slack_cmd max
  set clock_nets {}
  foreach net [get_nets *] {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[sta::is_clock $pin]} {
        lappend clock_nets [get_full_name $net]
        break
      }
    }
  }
  if {![llength $clock_nets]} { error "no net of the clock network found" }
  set out [open $::env(CLOCK_NETS) w]
  puts $out [join [lsort -unique $clock_nets] \n]
  close $out
  puts "estimates in $::env(ESTIMATE_SPEF), [llength [lsort -unique $clock_nets]] clock nets in $::env(CLOCK_NETS)"
  exit 0
}

if {$stage eq "10_finish"} {
  if {![info exists ::env(SPEF)] || ![file exists $::env(SPEF)]} { error "10_finish needs the sign-off SPEF in SPEF" }
  read_spef $::env(SPEF)
} else {
  estimate_parasitics -placement
}

# Propagated clocks once the tree is in. The SDC sets its port delays against
# the mean register arrival, which needs the wires above.
if {$stage ne "6_legalize"} {
  set ::clock_tree_built 1
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]
  if {$stage ne "10_finish"} { estimate_parasitics -placement }
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

set slacks {}
set unconstrained 0
foreach pin [sta::endpoints] {
  set slack [sta::time_sta_ui [sta::Pin_slack $pin $side]]
  if {abs($slack) > 1e6} {
    incr unconstrained
    continue
  }
  lappend slacks [list [get_full_name $pin] $slack]
}
if {![llength $slacks]} { error "no constrained endpoint" }
set slacks [lsort -real -index 1 [lsort -index 0 $slacks]]

set out [open $::env(REPORT) w]
puts $out "# level $level stage $stage corner $corner check $check"
puts $out "# signal_rc $signal_rc"
puts $out "# clock_rc $clock_rc"
puts $out "# signal_scale $signal_r_scale $signal_c_scale clock_layer_scale $clock_r_scale $clock_c_scale"
puts $out "# endpoints [llength $slacks] unconstrained $unconstrained"
puts $out "# worst_slack_ps [format %.3f [sta::time_sta_ui [sta::worst_slack_cmd $side]]]"
foreach entry $slacks {
  puts $out [format "%s %.3f" {*}$entry]
}
close $out
puts "$level $stage $corner $check: [llength $slacks] endpoints, worst [format %.3f [lindex $slacks 0 1]] ps,\
  $unconstrained unconstrained"
