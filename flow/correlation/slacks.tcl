# ==============================================================================
# slacks.tcl
# Worst slack of every endpoint under one SPEF
# ==============================================================================

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "slacks: $name is not set"
  }
  return $::env($name)
}

proc input_file {name} {
  set path [setting $name]
  if {![file isfile $path] || ![file readable $path]} {
    error "slacks: $name $path cannot be read"
  }
  return $path
}

set level   [setting LEVEL]
set mode    [setting MODE]
set corner  [setting CORNER]
set netlist [input_file NETLIST]
set spef    [input_file SPEF]
set sdc     [input_file SDC]
set report  [setting REPORT]
set lib_dir [setting PLATFORM_DIR]/lib/NLDM

if {$level ni {eq_tile eq_top}} {
  error "slacks: LEVEL $level is neither eq_tile nor eq_top"
}
if {$mode ni {func shift}} {
  error "slacks: MODE $mode is neither func nor shift"
}

# Setup is judged at the slow corner and hold at the fast one
switch -- $corner {
  SS      { set side max; set check setup }
  FF      { set side min; set check hold }
  default { error "slacks: CORNER $corner is neither SS nor FF" }
}

# ------------------------------------------------------------------------------
# Libraries and netlist
# ------------------------------------------------------------------------------

foreach vt {LVT SLVT RVT} {
  foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                 AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
    set lib $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    if {![file isfile $lib]} {
      error "slacks: cell library $lib is missing"
    }
    read_liberty $lib
  }
}
if {$level eq "eq_top"} {
  read_liberty [input_file TILE_LIB]
}

read_verilog $netlist
link_design $level

# ------------------------------------------------------------------------------
# Parasitics
# ------------------------------------------------------------------------------

# The constraints place the port delays at the mean clock arrival of the
# registers, so the parasitics are read first, as the sign-off does.
read_spef $spef

with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated {}
set partial {}
set partial_loads {}
set list_name ""
foreach line [split $annotation "\n"] {
  if {[string trim $line] eq ""} {
    continue
  } elseif {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set list_name unannotated
    set unannotated_count $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set list_name partial
    set partial_count $count
  } elseif {$list_name ne "" && [regexp {^ (\S+)$} $line -> name]} {
    lappend $list_name $name
  } elseif {$list_name eq "partial" && [regexp {^  (\S+)$} $line -> load]} {
    # The load pins that the partly annotated driver above does not reach
    lappend partial_loads $load
  } else {
    error "slacks: unparsed annotation line '$line'"
  }
}
if {![info exists unannotated_count] || ![info exists partial_count]
    || $unannotated_count != [llength $unannotated] || $partial_count != [llength $partial]} {
  error "slacks: the annotation report does not add up:\n$annotation"
}

# A driver whose net reaches no load has nothing routed. Any other driver
# left out, or only partly covered, means the SPEF is not of this layout.
set routed_unannotated {}
foreach name $unannotated {
  set pin [sta::find_pin $name]
  if {$pin eq "NULL" || $pin eq ""} {
    error "slacks: unannotated driver $name is not in the netlist"
  }
  set loads 0
  set pins [$pin connected_pin_iterator]
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load]} { incr loads }
  }
  $pins finish
  if {$loads > 0} {
    lappend routed_unannotated $name
  }
}
if {[llength $routed_unannotated] || [llength $partial]} {
  error [format "slacks: %s leaves %d loaded drivers unannotated and %d partly annotated, %d loads missed (%s)" \
           $spef [llength $routed_unannotated] [llength $partial] [llength $partial_loads] \
           [join [lrange [concat $routed_unannotated $partial] 0 9] " "]]
}
puts [format "slacks: %d drivers without a load unannotated, every other driver annotated" \
        [llength $unannotated]]

# ------------------------------------------------------------------------------
# Constraints
# ------------------------------------------------------------------------------

set ::clock_tree_built 1
source [file join [file dirname [file normalize [info script]]] .. common strict_sdc.tcl]
if {[catch {read_sdc_strict $sdc} message]} {
  error "slacks: $message"
}

# ------------------------------------------------------------------------------
# Endpoint slacks
# ------------------------------------------------------------------------------

# Endpoints with no constrained path (scan pins held by case analysis, for
# one) carry an infinite slack and are left out.
set slacks {}
set unconstrained {}
foreach pin [sta::endpoints] {
  set slack [get_property $pin slack_$side]
  if {![string is double -strict $slack] || abs($slack) > 1e6} {
    lappend unconstrained [get_full_name $pin]
    continue
  }
  lappend slacks [list [get_full_name $pin] $slack]
}
if {![llength $slacks]} {
  error "slacks: no endpoint of $level has a constrained $check path"
}

set out [open $report w]
puts $out [format "# level %s mode %s corner %s check %s" $level $mode $corner $check]
puts $out [format "# spef %s" [file normalize $spef]]
foreach entry [lsort -real -index 1 $slacks] {
  puts $out [format "%s %.3f" {*}$entry]
}
close $out
puts [format "slacks: %s %s %s %s, %d endpoints written, %d unconstrained, worst %.3f ps" \
        $level $mode $corner $check [llength $slacks] [llength $unconstrained] \
        [lindex [lsort -real -index 1 $slacks] 0 1]]
foreach name [lsort $unconstrained] {
  puts "slacks: unconstrained $name"
}
