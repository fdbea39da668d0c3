# ==============================================================================
# clock.tcl
# New clock pins hung on the nearest leaves of the core tree
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/3_scan.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ------------------------------------------------------------------------------
# Leaves of the core register tree
# ------------------------------------------------------------------------------

# A leaf is a net that a buffer of the core_clk tree drives and that reaches
# clock pins of present flip-flops or clock gates. Its buffer's input is the
# branch that a new leaf buffer would hang on.
set root [[$block findBTerm core_clk] getNet]
set new_set [dict create]
foreach name [eco_new_cells] { dict set new_set $name 1 }

proc reaches_root {net} {
  global root
  for {set depth 0} {$depth < 24} {incr depth} {
    if {$net eq $root} { return 1 }
    set driver [output_driver $net]
    if {$driver eq "NULL"} { return 0 }
    set cell [$driver getInst]
    if {![string match BUF* [[$cell getMaster] getName]]} { return 0 }
    set net [[$cell findITerm A] getNet]
  }
  return 0
}

set leaves [dict create]
set largest 0
foreach net [$block getNets] {
  if {$net eq $root} { continue }
  set driver [output_driver $net]
  if {$driver eq "NULL"} { continue }
  set buffer [$driver getInst]
  if {![string match BUF* [[$buffer getMaster] getName]]} { continue }
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && ![dict exists $new_set [[$iterm getInst] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0 || ![reaches_root $net]} { continue }

  # Leaves with the clock rule take no new pin, so that no ruled net is
  # routed again
  if {[$net getNonDefaultRule] ne "NULL"} { continue }
  dict set leaves [$net getName] [list $net $buffer [location $buffer] $sinks]
  set largest [expr {max($largest, $sinks)}]
}
puts "core tree: [dict size $leaves] leaves, largest fanout $largest"
set fanout_limit [expr {$eco_leaf_fanout > 0 ? $eco_leaf_fanout : $largest}]

# The start's latest arrival at each leaf's flip-flops, by which new pins
# prefer early leaves
set file [open $layout_dir/start_leaf_arrivals.txt]
set arrivals [dict create]
foreach {name arrival} [read $file] { dict set arrivals $name $arrival }
close $file
proc leaf_arrival {name} {
  global arrivals
  expr {[dict exists $arrivals $name] ? [dict get $arrivals $name] : 0.0}
}

# ------------------------------------------------------------------------------
# New clock gates
# ------------------------------------------------------------------------------

# Hung on a leaf, a new clock gate takes the leaf net that clocks earliest
# for its distance, and a gate with more flip-flops than eco_gate_fanout gets
# a copy of itself for each further group, each on its own leaf, so that its
# flip-flops see one stage more than the start's and no branch is routed
# again. Hung on a branch, as in release 1.2, a gate takes the place of the
# nearest leaf buffer, and a larger gate drives its groups through buffers of
# its own and takes the place of the branch buffer above as well.
proc nearest_leaf {here} {
  global leaves
  set nearest {}
  dict for {name leaf} $leaves {
    set gap [distance [lindex $leaf 2] $here]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $name] }
  }
  return [lindex $nearest 1]
}

# With eco_clock_hang at leaf, gates and new leaf buffers hang on a start
# leaf net, the one within reach that clocks earliest for its distance, so
# that no branch of the start tree is routed again.
proc hanging_leaf {here} {
  global leaves eco_leaf_reach eco_leaf_weight
  set best {}
  dict for {name leaf} $leaves {
    if {[string match eco_* $name]} { continue }
    set gap [distance [lindex $leaf 2] $here]
    set score [expr {[leaf_arrival $name] + $eco_leaf_weight * $gap}]
    if {$gap > $eco_leaf_reach} { set score [expr {$score + 1e6}] }
    if {$best eq "" || $score < [lindex $best 0]} { set best [list $score $name] }
  }
  return [lindex $best 1]
}

set gates {}
set pins {}
foreach iterm [$root getITerms] {
  set inst [$iterm getInst]
  if {![dict exists $new_set [$inst getName]] || [[$iterm getMTerm] getName] ne "CLK"} { continue }
  if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst } else { lappend pins $iterm }
}

set count 0
set new_buffers {}
set added [dict create]
foreach gate $gates {
  set gated [[$gate findITerm GCLK] getNet]
  $gated setSigType CLOCK
  set sinks {}
  foreach iterm [$gated getITerms] {
    if {[$iterm isInputSignal]} { lappend sinks $iterm }
  }
  set groups [expr {([llength $sinks] + $fanout_limit - 1) / $fanout_limit}]
  if {$eco_clock_hang eq "leaf"} {
    set groups [expr {([llength $sinks] + $eco_gate_fanout - 1) / $eco_gate_fanout}]
    set name [hanging_leaf [location $gate]]
    lassign [dict get $leaves $name] branch buffer
    dict incr added $name
  } else {
    lassign [dict get $leaves [nearest_leaf [location $gate]]] net buffer place sinks_here
    set branch [[$buffer findITerm A] getNet]
    set branch_driver [output_driver $branch]
    if {$groups >= 2 && $branch_driver ne "NULL" && [string match BUF* [[[$branch_driver getInst] getMaster] getName]]} {
      set branch [[[$branch_driver getInst] findITerm A] getNet]
    }
  }
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $branch
  $gate swapMaster [$db findMaster $eco_gate_cell]
  puts [format "%-40s on %-30s %3d flip-flops in %d groups" [$gate getName] [$branch getName] [llength $sinks] $groups]
  if {$groups < 2} { continue }

  # Groups by place: sinks sorted along the longer side of their spread, cut
  # into equal runs
  set xs [lmap iterm $sinks { lindex [location [$iterm getInst]] 0 }]
  set ys [lmap iterm $sinks { lindex [location [$iterm getInst]] 1 }]
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -real -index 1 [lmap iterm $sinks { list $iterm [lindex [location [$iterm getInst]] $axis] }]]
  set size [expr {([llength $sorted] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $sorted]} {incr first $size} {
    set group [lmap pair [lrange $sorted $first [expr {$first + $size - 1}]] { lindex $pair 0 }]
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $group {
      lassign [location [$iterm getInst]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set here [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]

    # On a leaf, each further group gets a copy of the gate on its own
    # leaf, with the same enables, in place of a buffer stage
    if {$eco_clock_hang eq "leaf"} {
      if {$first == 0} { continue }
      set name "eco_clock_gate_copy_[incr count]"
      set copy [odb::dbInst_create $block [$gate getMaster] $name]
      set copy_net [odb::dbNet_create $block "${name}_net"]
      $copy_net setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm isOutputSignal] || [[$iterm getMTerm] getSigType] in {POWER GROUND}} { continue }
        [$copy findITerm [[$iterm getMTerm] getName]] connect $net
      }
      set leaf [hanging_leaf $here]
      [$copy findITerm CLK] disconnect
      [$copy findITerm CLK] connect [lindex [dict get $leaves $leaf] 0]
      dict incr added $leaf
      [$copy findITerm GCLK] connect $copy_net
      foreach iterm $group {
        $iterm disconnect
        $iterm connect $copy_net
      }
      $copy setLocation [expr {round([lindex $here 0] * $dbu)}] [expr {round([lindex $here 1] * $dbu)}]
      $copy setPlacementStatus PLACED
      lappend new_buffers $copy
      puts [format "%-40s on %-30s %3d flip-flops" $name $leaf [llength $group]]
      continue
    }
    set name "eco_clock_gate_buffer_[incr count]"
    set group_buffer [odb::dbInst_create $block [$buffer getMaster] $name]
    set group_net [odb::dbNet_create $block "${name}_net"]
    $group_net setSigType CLOCK
    [$group_buffer findITerm A] connect $gated
    [$group_buffer findITerm Y] connect $group_net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $group_net
    }
    $group_buffer setLocation [expr {round($sum_x / [llength $group] * $dbu)}] [expr {round($sum_y / [llength $group] * $dbu)}]
    $group_buffer setPlacementStatus PLACED
    lappend new_buffers $group_buffer
  }
}

# ------------------------------------------------------------------------------
# New clock pins
# ------------------------------------------------------------------------------

# Each pin goes to the leaf within reach that has room, that has taken fewer
# new pins than the limit, so that no leaf's latency moves much, and that has
# the least start arrival plus a price for distance; else to a new leaf
# buffer, a copy of the nearest leaf's buffer. Hung on a leaf, the new buffer
# takes the leaf net that a gate would and stands beside its buffer; hung on
# a branch, it stands by the pin on the nearest leaf's branch. Later pins may
# join the new buffer.
foreach pin $pins {
  set inst [$pin getInst]
  set here [location $inst]
  set best {}
  set nearest {}
  dict for {name leaf} $leaves {
    lassign $leaf net buffer place sinks
    set gap [distance $place $here]
    if {$nearest eq "" || $gap < [lindex $nearest 0]} { set nearest [list $gap $name] }
    set taken [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]
    if {[string match eco_* $name]} {
      if {$sinks >= $eco_new_leaf_fanout || $gap > $eco_leaf_reach} { continue }
    } elseif {$sinks >= $fanout_limit || $gap > $eco_leaf_reach || $taken >= $eco_leaf_added} {
      continue
    }
    set score [expr {[leaf_arrival $name] + $eco_leaf_weight * $gap}]
    if {$best eq "" || $score < [lindex $best 2]} { set best [list $gap $name $score] }
  }
  if {$best eq ""} {
    set parent [lindex $nearest 1]
    if {$eco_clock_hang eq "leaf"} { set parent [hanging_leaf $here] }
    lassign [dict get $leaves $parent] net buffer place sinks
    set name "eco_clock_leaf_[incr count]"
    set new_buffer [odb::dbInst_create $block [$buffer getMaster] $name]
    set leaf_net [odb::dbNet_create $block "${name}_net"]
    $leaf_net setSigType CLOCK
    if {$eco_clock_hang eq "leaf"} {
      [$new_buffer findITerm A] connect $net
      dict incr added $parent
    } else {
      [$new_buffer findITerm A] connect [[$buffer findITerm A] getNet]
    }
    [$new_buffer findITerm Y] connect $leaf_net

    # Hung on a leaf, the new buffer stands beside that leaf's buffer, so
    # that the leaf's own flip-flops see little more wire
    set at [expr {$eco_clock_hang eq "leaf" ? $place : $here}]
    $new_buffer setLocation [expr {round([lindex $at 0] * $dbu)}] [expr {round([lindex $at 1] * $dbu)}]
    $new_buffer setPlacementStatus PLACED
    lappend new_buffers $new_buffer
    dict set leaves [$leaf_net getName] [list $leaf_net $new_buffer $here 0]
    dict set arrivals [$leaf_net getName] [leaf_arrival $parent]
    set best [list 0 [$leaf_net getName]]
  }
  lassign [dict get $leaves [lindex $best 1]] net buffer place sinks
  $pin disconnect
  $pin connect $net
  dict set leaves [lindex $best 1] [list $net $buffer $place [expr {$sinks + 1}]]
  dict incr added [lindex $best 1]
  puts [format "%-55s -> %-30s %6.1f um" [$inst getName] [lindex $best 1] [lindex $best 0]]
}
if {[llength [$root getITerms]] > 0} {
  foreach iterm [$root getITerms] {
    if {[dict exists $new_set [[$iterm getInst] getName]]} { error "[[$iterm getInst] getName] is still on the clock root" }
  }
}
puts "new clock pins: [llength $pins], new clock gates: [llength $gates], new clock buffers: [llength $new_buffers]"

# New buffers and the resized gates are legalized alone
eco_legalize [concat $new_buffers $gates]

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/4_clock.odb
write_def $layout_dir/4_clock.def
