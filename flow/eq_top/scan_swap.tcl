# ==============================================================================
# scan_swap.tcl
# eq_top flip-flops swapped to scan flip-flops
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $layout_dir/2_pdn.odb

set db    [ord::get_db]
set block [ord::get_db_block]

# ------------------------------------------------------------------------------
# Swap
# ------------------------------------------------------------------------------

# Each plain flop takes the scan flop of the same drive and threshold voltage.
# The reset synchronizer's cleared flops have no scan twin and stay as they are.
# swapMaster refuses masters with more pins, so each flop is made anew under
# its own name, with its nets, place and placement group.
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} { error "no scan_en net" }

set swapped [dict create]
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)(_ASAP7_75t_[A-Z]+)$} $name -> cell suffix]} { continue }
  if {![dict exists $scan_map $cell]} { continue }
  set target [$db findMaster "[dict get $scan_map $cell]$suffix"]
  if {$target eq "NULL"} { error "no scan flop for $name" }

  set inst_name [$inst getName]
  set group     [$inst getGroup]
  set nets      {}
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} { lappend nets $pin $net }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $target $inst_name]
  foreach {pin net} $nets { [$scan_inst findITerm $pin] connect $net }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_inst }
  dict incr swapped "$name -> [$target getName]"
}

set total 0
dict for {pair count} $swapped {
  puts [format "%6d  %s" $count $pair]
  incr total $count
}
puts "swapped $total flops"

# Only flops with an asynchronous clear may stay without scan.
set left 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![string match DFF* $master]} { continue }
  if {[$inst findITerm RESETN] eq "NULL"} { error "[$inst getName] ($master) has no scan flop" }
  puts "  no scan: [$inst getName] ($master)"
  incr left
}
puts "flops left without scan: $left"

global_connect

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/3_scan_swap.odb
write_def $layout_dir/3_scan_swap.def
