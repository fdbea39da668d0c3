# ==============================================================================
# held_route.tcl
# Routing of changed nets around held special nets
# ==============================================================================

# The scratch design comes from a DEF in which every held net is a special
# net. The router moves neighbouring regular wires to make room even when
# they are fixed or dont_touch, and leaves special wiring alone.
source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $route_threads
set stage $::env(STAGE)

eco_read_def $::env(HELD_DEF)

set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial]} { incr routed }
}
puts "nets to route: $routed"

global_route -congestion_report_file $report_dir/${stage}_held_congestion.rpt
set markers [eco_detailed_route ${stage}_held]

set open_nets 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { continue }
  if {[$net getWire] eq "NULL"} { incr open_nets }
}
puts "nets without a wire: $open_nets"

# ------------------------------------------------------------------------------
# Held nets to release
# ------------------------------------------------------------------------------

# A violation with a held net names it. One between two routed nets names
# the held nets that lie within reach of it on its layer, which left the
# router no room there. The next round routes them too. Held clock nets are
# never released, so that the start tree keeps its wires.
proc release_held {stage markers} {
  global report_dir eco_release_reach
  set block [ord::get_db_block]
  set reach [expr {round($eco_release_reach * [$block getDbUnitsPerMicron])}]
  set release [dict create]
  set boxes {}
  foreach violation [eco_violations $report_dir/${stage}_held_drc_check.rpt] {
    lassign $violation sources layer x0 y0 x1 y1
    set held 0
    foreach source [regexp -all -inline {net:\S+} $sources] {
      set net [$block findNet [string range $source 4 end]]
      if {$net ne "NULL" && [$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        dict set release [$net getName] 1
        set held 1
      }
    }
    if {!$held} {
      set box {}
      foreach value [list $x0 $y0 $x1 $y1] { lappend box [expr {round($value * [$block getDbUnitsPerMicron])}] }
      lappend boxes [list $layer {*}$box]
    }
  }
  if {[llength $boxes] > 0} {
    foreach net [$block getNets] {
      if {![$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} { continue }
      foreach swire [$net getSWires] {
        foreach shape [$swire getWires] {
          if {[$shape isVia]} { continue }
          set layer [[$shape getTechLayer] getName]
          foreach box $boxes {
            lassign $box violation_layer x0 y0 x1 y1
            if {$layer eq $violation_layer && [$shape xMin] < $x1 + $reach && [$shape xMax] > $x0 - $reach \
                && [$shape yMin] < $y1 + $reach && [$shape yMax] > $y0 - $reach} {
              dict set release [$net getName] 1
            }
          }
        }
      }
    }
  }
  eco_write_nets $::env(RELEASE_OUT) [dict keys $release]
  error "$markers router violations left, [dict size $release] held nets to release, see $report_dir/${stage}_held_drc_check.rpt"
}

write_def $::env(ROUTED_DEF)
if {$open_nets > 0} { error "$open_nets nets without a wire" }
if {$markers > 0} { release_held $stage $markers }
