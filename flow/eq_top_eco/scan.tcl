# ==============================================================================
# scan.tcl
# New flip-flops stitched into the top's core_clk chains
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/2_place.odb

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# One-input cells (the buffers of hold repair) pass a scan path on
proc single_input {inst} {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
  }
  expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}
}

# Scan inputs that a net reaches, through such cells
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} { continue }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found $iterm
        } elseif {[$inst findITerm CLK] eq "NULL" && [single_input $inst] eq $iterm} {
          foreach out [$inst getITerms] {
            if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
          }
        }
      }
    }
    set nets $next
  }
  return $found
}

# ------------------------------------------------------------------------------
# Present chains, traced from their scan inputs
# ------------------------------------------------------------------------------

set new_flops {}
foreach name [eco_new_cells] {
  set inst [$block findInst $name]
  if {[string match SDFH* [[$inst getMaster] getName]]} { lappend new_flops $inst }
}

set chains [dict create]
foreach port $eco_scan_ports {
  set net [[$block findBTerm "scan_in\[$port\]"] getNet]
  set order {}
  while {1} {
    set loads [scan_loads $net]
    if {[llength $loads] == 0} { break }
    if {[llength $loads] > 1} { error "scan chain $port branches" }
    set inst [[lindex $loads 0] getInst]
    if {[lsearch -exact $new_flops $inst] >= 0} { break }
    lappend order $inst
    set net [[$inst findITerm QN] getNet]
  }
  if {[llength $order] == 0} { error "scan chain $port has no flops" }
  dict set chains $port $order
  puts "chain $port: [llength $order] flops"
}

# ------------------------------------------------------------------------------
# Insertion by location
# ------------------------------------------------------------------------------

# New flops never follow a chain's last flop. Each flop goes to the chain
# where it adds the least wire, while that chain has room under the limit, so
# the unit's flops fill the chains that pass the east end first and no long
# scan wire crosses the spine.
set total [llength $new_flops]
dict for {port order} $chains { incr total [llength $order] }
set room [expr {[dict size $chains] * $eco_chain_limit}]
puts "core_clk flops after the ECO: $total, room $room"
if {$total > $room} { error "chains would exceed $eco_chain_limit flops" }

set sorted [lsort -command {apply {{a b} {
  expr {[lindex [location $a] 0] < [lindex [location $b] 0] ? -1 : 1}
}}} $new_flops]

# Then each chain takes its new flops as one run between two of its
# neighbours. Flops on the ungated tree come first in a run and those behind
# clock gates last, so that shift hold is at risk only where a run meets a
# later clock, and that net is a new one that hold repair may buffer.
proc insertion_cost {order here} {
  set best {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [location [lindex $order [expr {$index - 1}]]]
    set after  [location [lindex $order $index]]
    set cost [expr {[distance $before $here] + [distance $here $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index] }
  }
  return $best
}

set assigned [dict create]
foreach flop $sorted {
  set here [location $flop]
  set best {}
  dict for {port order} $chains {
    set taken [expr {[dict exists $assigned $port] ? [llength [dict get $assigned $port]] : 0}]
    if {[llength $order] + $taken >= $eco_chain_limit} { continue }
    lassign [insertion_cost $order $here] cost index
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $port] }
  }
  if {$best eq ""} { error "no chain has room for [$flop getName]" }
  dict lappend assigned [lindex $best 1] $flop
}

proc gated {flop} {
  set net [[$flop findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} { return 1 }
  }
  return 0
}

set db [ord::get_db]
set scan_buffers {}
set inserted [dict create]
dict for {port flops} $assigned {
  set run {}
  foreach group {0 1} {
    foreach flop $flops {
      if {[gated $flop] == $group} { lappend run $flop }
    }
  }
  set order [dict get $chains $port]
  set best {}
  for {set index 1} {$index < [llength $order]} {incr index} {
    set before [location [lindex $order [expr {$index - 1}]]]
    set after  [location [lindex $order $index]]
    set cost [expr {[distance $before [location [lindex $run 0]]] + [distance [location [lindex $run end]] $after] - [distance $before $after]}]
    if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $index] }
  }
  set index [lindex $best 1]
  set next [lindex $order $index]

  # The run takes its neighbour's scan input through a buffer beside that
  # neighbour, so the start net keeps its load and the long wire to the run
  # is a new net that repair may buffer. The run then feeds the neighbour.
  set scan_in [$next findITerm SI]
  set buffer [odb::dbInst_create $block [$db findMaster $eco_scan_buffer] "eco_scan_buffer_$port"]
  [$buffer findITerm A] connect [$scan_in getNet]
  set net [odb::dbNet_create $block "eco_scan_buffer_${port}_net"]
  [$buffer findITerm Y] connect $net
  lassign [location $next] x y
  $buffer setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $buffer setPlacementStatus PLACED
  lappend scan_buffers $buffer
  foreach flop $run {
    set flop_si [$flop findITerm SI]
    $flop_si disconnect
    $flop_si connect $net
    set net [[$flop findITerm QN] getNet]
  }
  $scan_in disconnect
  $scan_in connect $net

  dict set chains $port [concat [lrange $order 0 [expr {$index - 1}]] $run [lrange $order $index end]]
  dict set inserted $port [llength $run]
}

# ------------------------------------------------------------------------------
# Scan enable from the nearest present flop's enable
# ------------------------------------------------------------------------------

set new_set [dict create]
foreach name [eco_new_cells] { dict set new_set $name 1 }
set enables {}
foreach inst [$block getInsts] {
  if {[dict exists $new_set [$inst getName]]} { continue }
  set pin [$inst findITerm SE]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { continue }
  lappend enables [list [location $inst] [$pin getNet]]
}
foreach name [eco_new_cells] {
  set inst [$block findInst $name]
  set pin [$inst findITerm SE]
  if {$pin eq "NULL"} { continue }
  set here [location $inst]
  set best {}
  foreach enable $enables {
    set gap [distance [lindex $enable 0] $here]
    if {$best eq "" || $gap < [lindex $best 0]} { set best [list $gap [lindex $enable 1]] }
  }
  $pin disconnect
  $pin connect [lindex $best 1]
}

# The buffers find free sites with every other cell locked
eco_legalize $scan_buffers

# ------------------------------------------------------------------------------
# Chain table and checks
# ------------------------------------------------------------------------------

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-8s %-8s %s" chain length added "first / last"]
set failures {}
dict for {port order} $chains {
  set added [expr {[dict exists $inserted $port] ? [dict get $inserted $port] : 0}]
  puts $report [format "%-6s %-8d %-8d %s / %s" $port [llength $order] $added \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  if {[llength $order] > $eco_chain_limit} { lappend failures "chain $port has [llength $order] flops" }
}
puts $report "new flops [llength $new_flops], limit $eco_chain_limit"
close $report
set file [open $report_dir/scan_chains.rpt]
puts [read $file]
close $file
if {[llength $failures] > 0} { error [join $failures "; "] }

write_db  $layout_dir/3_scan.odb
write_def $layout_dir/3_scan.def
