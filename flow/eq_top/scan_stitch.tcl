# ==============================================================================
# scan_stitch.tcl
# eq_top scan chains stitched by location
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/4_place.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Chain length limit
# ------------------------------------------------------------------------------

# No chain of the top may be longer than the longest tile chain. That length
# is given, or counted from the tile netlist over its four balanced chains.
if {[info exists ::env(TILE_CHAIN_LENGTH)]} {
  set length_limit $::env(TILE_CHAIN_LENGTH)
  puts "chain length limit: $length_limit (TILE_CHAIN_LENGTH)"
} else {
  set tile_netlist [input_file TILE_NETLIST [list \
    $project_dir/build/eq_tile/synth/$tile_cell.v \
    $project_dir/build/eq_tile/views/$tile_cell.v]]
  set file [open $tile_netlist]
  set tile_flops [regexp -all -line {^\s*(?:DFF|SDF)\w*ASAP7\w*\s} [read $file]]
  close $file
  set length_limit [expr {($tile_flops + $tile_chains - 1) / $tile_chains}]
  puts "chain length limit: $length_limit ($tile_flops tile flops over $tile_chains chains)"
}

# ------------------------------------------------------------------------------
# Netlist tracing
# ------------------------------------------------------------------------------

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return "NULL"
}

# Clock root port of a flop: back through buffers, inverters and clock gates
proc clock_root {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] { return [$bterm getName] }
    set driver [output_driver $net]
    if {$driver eq "NULL"} { break }
    set cell [$driver getInst]
    set clock_pin [$cell findITerm CLK]
    if {$clock_pin ne "NULL"} {
      set net [$clock_pin getNet]
    } else {
      set inputs {}
      foreach iterm [$cell getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
      }
      if {[llength $inputs] != 1} { break }
      set net [[lindex $inputs 0] getNet]
    }
  }
  error "no clock port found for [$inst getName]"
}

# Flop that drives a D pin, back through buffers and inverters
proc data_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
    set driver [output_driver $net]
    if {$driver eq "NULL"} { return "NULL" }
    set cell [$driver getInst]
    if {[$cell findITerm CLK] ne "NULL"} { return $cell }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs $iterm }
    }
    if {[llength $inputs] != 1} { return "NULL" }
    set net [[lindex $inputs 0] getNet]
  }
  return "NULL"
}

proc location {inst} {
  global dbu
  set box [$inst getBBox]
  list [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}] \
       [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
}

# ------------------------------------------------------------------------------
# Scan flops and clock domains
# ------------------------------------------------------------------------------

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} { continue }
  if {[[$inst findITerm SI] getNet] ne "NULL"} { error "[$inst getName] is stitched already" }
  lappend flops $inst
  set domain_of($inst) [clock_root $inst]
  dict lappend domains $domain_of($inst) $inst
}
# Largest domain first, so that its chains take the lowest ports
set sizes {}
dict for {clock members} $domains { lappend sizes [list $clock [llength $members]] }
set ordered [dict create]
foreach entry [lsort -integer -decreasing -index 1 $sizes] {
  lassign $entry clock count
  dict set ordered $clock [dict get $domains $clock]
  puts "domain $clock: $count scan flops"
}
set domains $ordered

# A synchronizer's first stage is fed by a flop of another domain. Its scan
# output goes to its own second stage, so that no chain leaves it elsewhere.
set first_stages {}
foreach inst $flops {
  set source [data_source $inst]
  if {$source eq "NULL" || ![info exists domain_of($source)]} { continue }
  if {$domain_of($source) eq $domain_of($inst)} { continue }
  foreach other $flops {
    if {[data_source $other] eq $inst} {
      set second_stage($inst) $other
      break
    }
  }
  lappend first_stages $inst
  puts "synchronizer first stage: [$inst getName] (from $domain_of($source))"
}

# ------------------------------------------------------------------------------
# Chains
# ------------------------------------------------------------------------------

# Domains stay apart, so shift needs no lockup latches. Each chain goes after
# the domain whose chains are longest.
set chain_count [dict create]
dict for {clock members} $domains { dict set chain_count $clock 1 }
for {set added [dict size $domains]} {$added < $scan_chains} {incr added} {
  set worst ""
  set worst_length 0
  dict for {clock members} $domains {
    set length [expr {double([llength $members]) / [dict get $chain_count $clock]}]
    if {$length > $worst_length} { set worst $clock; set worst_length $length }
  }
  dict incr chain_count $worst
}

set scan_in_x [expr {double([[[$block findBTerm "scan_in\[$scan_first\]"] getBBox] xCenter]) / $dbu}]

# Within a domain, flops are cut into chains of equal count from west to east.
# Each chain runs away from the scan ports along its northern half and back
# along its southern half, so both of its ends lie towards the ports.
set chains {}
dict for {clock members} $domains {
  set sorted {}
  foreach inst $members { lappend sorted [list {*}[location $inst] $inst] }
  set sorted [lsort -real -index 0 $sorted]
  set parts [dict get $chain_count $clock]
  set count [llength $sorted]
  for {set part 0} {$part < $parts} {incr part} {
    set group [lrange $sorted [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    set heights [lsort -real [lmap entry $group { lindex $entry 1 }]]
    set middle  [lindex $heights [expr {[llength $heights] / 2}]]
    set centre  [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2}]
    set away    [expr {$centre < $scan_in_x ? -1.0 : 1.0}]
    set outward {}
    set inward  {}
    foreach entry $group {
      lassign $entry x y inst
      if {$y >= $middle} { lappend outward [list [expr {$away * $x}] $inst] } else { lappend inward [list [expr {$away * $x}] $inst] }
    }
    set order {}
    foreach entry [lsort -real -index 0 $outward] { lappend order [lindex $entry 1] }
    foreach entry [lsort -real -decreasing -index 0 $inward] { lappend order [lindex $entry 1] }
    lappend chains [list $clock $order]
  }
}

foreach first $first_stages {
  set index 0
  foreach chain $chains {
    lassign $chain clock order
    set position [lsearch -exact $order $first]
    if {$position >= 0} {
      set order [lreplace $order $position $position]
      set next [expr {[info exists second_stage($first)] ? [lsearch -exact $order $second_stage($first)] : -1}]
      if {$next < 0} { set next [expr {max(0, [llength $order] - 1)}] }
      set order [linsert $order $next $first]
      lset chains $index [list $clock $order]
    }
    incr index
  }
}

# ------------------------------------------------------------------------------
# Stitching
# ------------------------------------------------------------------------------

proc output_net {inst pin} {
  global block
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[string map {\\ {}} [$inst getName]]_$pin"]
    $iterm connect $net
  }
  return $net
}

# The RTL ties the top's scan outputs low through a buffer. That buffer is
# kept and fed from the last flop, so the port load stays off the flop's
# functional net. A port driven otherwise gets a new buffer.
set port_buffer [$db findMaster BUFx2_ASAP7_75t_L]
set tie_nets {}
set index 0
foreach chain $chains {
  lassign $chain clock order
  set port [expr {$scan_first + $index}]
  set scan_in  [$block findBTerm "scan_in\[$port\]"]
  set scan_out [$block findBTerm "scan_out\[$port\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} { error "no scan port $port" }

  set net [$scan_in getNet]
  foreach inst $order {
    [$inst findITerm SI] connect $net
    set net [output_net $inst QN]
  }

  set out_net [$scan_out getNet]
  set driver  [output_driver $out_net]
  set cell    [expr {$driver eq "NULL" ? "NULL" : [$driver getInst]}]
  if {$cell ne "NULL" && [string match BUF* [[$cell getMaster] getName]]} {
    set buffer_input [$cell findITerm A]
    set old_net [$buffer_input getNet]
    if {$old_net ne "NULL"} { lappend tie_nets $old_net }
    $buffer_input connect $net
  } else {
    if {$driver ne "NULL"} { $driver disconnect }
    set cell [odb::dbInst_create $block $port_buffer "scan_out_buffer_$port"]
    [$cell findITerm A] connect $net
    [$cell findITerm Y] connect $out_net
    lassign [location [lindex $order end]] x y
    $cell setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $cell setPlacementStatus PLACED
  }
  incr index
}

# Tie cells left without loads go, with their nets.
foreach net [lsort -unique $tie_nets] {
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads > 0 || [llength [$net getBTerms]] > 0} { continue }
  foreach iterm [$net getITerms] { odb::dbInst_destroy [$iterm getInst] }
  odb::dbNet_destroy $net
}
global_connect

# ------------------------------------------------------------------------------
# Report and checks
# ------------------------------------------------------------------------------

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-10s %-8s %-10s %s" chain clock length wire_um "first / last"]
set failures {}
set stitched 0
set index 0
foreach chain $chains {
  lassign $chain clock order
  set port [expr {$scan_first + $index}]
  set wire 0.0
  set previous [[[$block findBTerm "scan_in\[$port\]"] getBBox] xCenter]
  set previous [list [expr {double($previous) / $dbu}] 0.0]
  foreach inst $order {
    set here [location $inst]
    set wire [expr {$wire + abs([lindex $here 0] - [lindex $previous 0]) + abs([lindex $here 1] - [lindex $previous 1])}]
    set previous $here
  }
  set length [llength $order]
  incr stitched $length
  puts $report [format "%-6d %-10s %-8d %-10.0f %s / %s" $port $clock $length $wire \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
  if {$length > $length_limit} { lappend failures "chain $port has $length flops, over $length_limit" }
  if {[lsearch -exact $first_stages [lindex $order end]] >= 0} {
    lappend failures "chain $port ends on a synchronizer's first stage"
  }
  incr index
}
foreach first $first_stages {
  set shifts_into {}
  foreach iterm [[[$first findITerm QN] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} { lappend shifts_into [$iterm getInst] }
  }
  foreach inst $shifts_into {
    puts $report "first stage [$first getName] shifts into [$inst getName]"
  }
  if {[info exists second_stage($first)] && $shifts_into ne [list $second_stage($first)]} {
    lappend failures "first stage [$first getName] does not shift into its own second stage"
  }
}
if {$stitched != [llength $flops]} { lappend failures "$stitched of [llength $flops] flops stitched" }
puts $report "limit $length_limit, flops [llength $flops], chains [llength $chains]"
foreach failure $failures { puts $report "FAIL $failure" }
close $report

set file [open $report_dir/scan_chains.rpt]
puts [read $file]
close $file
if {[llength $failures] > 0} { error "scan stitching: [join $failures {; }]" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/5_scan_stitch.odb
write_def $layout_dir/5_scan_stitch.def
