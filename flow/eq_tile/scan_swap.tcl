# ==============================================================================
# scan_swap.tcl
# eq_tile flip-flops to scan flip-flops of the same drive
# ==============================================================================

set input_stage 2_pdn
source [file join [file dirname [info script]] load.tcl]

set db [ord::get_db]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# The twin has every pin of the flop, with SI and SE besides, so the flop is
# rebuilt under its own name. Flops with an asynchronous clear have no twin
# and are left as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin_name [regsub $scan_twin_pattern [$master getName] $scan_twin_name]
  if {$twin_name eq [$master getName]} {
    continue
  }
  set twin [$db findMaster $twin_name]
  set name [$inst getName]
  set group [$inst getGroup]

  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set pins [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $pins {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $scan_flop
  }
  incr swapped
}
global_connect

puts "Swapped $swapped flip-flops to scan flip-flops"

write_db $out_dir/3_scan_swap.odb
write_def $out_dir/3_scan_swap.def
