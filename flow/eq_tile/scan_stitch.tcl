# ==============================================================================
# scan_stitch.tcl
# eq_tile scan chains by location after global placement
# ==============================================================================

set input_stage 4_place
source [file join [file dirname [info script]] load.tcl]


proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  if {$port eq "NULL"} {
    error "no port $name"
  }
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Serpentine over bins of rows, west to east in even bins and back in odd ones
proc serpentine {flops bin upward} {
  set keyed {}
  foreach flop $flops {
    lassign [centre $flop] x y
    set row_bin [expr {$y / $bin}]
    if {!$upward} {
      set row_bin [expr {-$row_bin}]
    }
    lappend keyed [list $row_bin [expr {$row_bin % 2 ? -$x : $x}] $flop]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# ------------------------------------------------------------------------------
# Chains in bands from the west, balanced to one flop
# ------------------------------------------------------------------------------

# A chain runs up the west half of its band and back down the east half, so
# that it starts and ends at the pin edge next to its ports.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp $scan_flop_pattern [[$inst getMaster] getName]]} {
    lappend flops [list [lindex [centre $inst] 0] [$inst getName] $inst]
  }
}
set flops [lmap item [lsort -integer -index 0 [lsort -index 1 $flops]] { lindex $item 2 }]
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
  error "$flop_count scan flops for $scan_chains chains"
}

set bin [expr {round($scan_bin_height * $dbu)}]
set report_lines {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $flop_count / $scan_chains}]
  set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [serpentine [lrange $band 0 [expr {$half - 1}]] $bin 1] \
    [serpentine [lrange $band $half end] $bin 0]]

  # Stitch
  set previous [port_net "$scan_in_port\[$chain\]"]
  set length 0
  set previous_place {}
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [output_net $flop QN]
    set place [centre $flop]
    if {[llength $previous_place]} {
      set length [expr {$length + abs([lindex $place 0] - [lindex $previous_place 0]) + abs([lindex $place 1] - [lindex $previous_place 1])}]
    }
    set previous_place $place
  }

  # The tie that held scan_out low and the cells behind it go
  set out_net [port_net "$scan_out_port\[$chain\]"]
  set stale {}
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend stale [[$iterm getInst] getName]
      $iterm disconnect
    }
  }
  while {[llength $stale]} {
    set inst [$block findInst [lindex $stale end]]
    set stale [lrange $stale 0 end-1]
    if {$inst eq "NULL"} {
      continue
    }
    set busy 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal]} {
            set busy 1
          }
        }
        if {[llength [$net getBTerms]]} {
          set busy 1
        }
      }
    }
    if {$busy} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      $iterm disconnect
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal]} {
          lappend stale [[$driver getInst] getName]
        }
      }
      if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
      }
    }
    odb::dbInst_destroy $inst
  }

  # The port joins the last flop's output; its buffer comes with the others
  set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
  $out_port disconnect
  if {![llength [$out_net getITerms]] && ![llength [$out_net getBTerms]]} {
    odb::dbNet_destroy $out_net
  }
  $out_port connect $previous

  lappend report_lines [format "chain %d  %4d flops  %8.1f um  %s to %s" $chain [llength $order] \
    [expr {$length / double($dbu)}] [[lindex $order 0] getName] [[lindex $order end] getName]]
}
global_connect

file mkdir $out_dir/reports
set report [open $out_dir/reports/5_scan_stitch.rpt w]
puts $report [join $report_lines "\n"]
close $report
puts [join $report_lines "\n"]

write_db $out_dir/5_scan_stitch.odb
write_def $out_dir/5_scan_stitch.def
