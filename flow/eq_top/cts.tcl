# ==============================================================================
# cts.tcl
# eq_top clock trees, tile clock trunk and timing repair
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_corners
read_db $layout_dir/6_legalize.odb

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ------------------------------------------------------------------------------
# Placement guides
# ------------------------------------------------------------------------------

# The guides have served global placement and are dropped, so that tree and
# repair cells are legalized freely. OpenROAD's check_placement also reads
# them as fences and fails 551 of their members in the legalized placement,
# where the layout tool's own check passes.
foreach group [$block getGroups] { odb::dbGroup_destroy $group }
foreach region [$block getRegions] { odb::dbRegion_destroy $region }

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

lassign [tile_inputs] tile_lef tile_lib
set sdc_file [top_sdc]
read_sdc -mode flow $sdc_file
source $platform_dir/setRC.tcl
set_wire_rc -signal {*}$signal_wire_rc
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ------------------------------------------------------------------------------
# Port buffers
# ------------------------------------------------------------------------------

# Every port that switches gets a buffer of its own, ahead of the trees so that
# the repairs below see it.
estimate_parasitics -placement
buffer_ports
detailed_placement

# ------------------------------------------------------------------------------
# Register trees
# ------------------------------------------------------------------------------

# The tiles come off core_clk while the tree is built, so that the tree
# builder balances the top's registers alone. The tiles get their own trunk
# below, timed against their internal latency.
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_cell} { lappend tiles $inst }
}
set clock_net [$block findNet core_clk]
foreach inst $tiles { [$inst findITerm core_clk] disconnect }

# No skew on purpose: port budgets count from the mean arrival, and with a
# limit of 0 the repairs below leave the tree as built.
estimate_parasitics -placement
clock_tree_synthesis -max_skew 0 -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter
report_cts -out_file $report_dir/cts.rpt

# The register tree's root loads on the port net, before the trunk joins it
set register_roots {}
foreach iterm [$clock_net getITerms] { lappend register_roots $iterm }

# ------------------------------------------------------------------------------
# Tile trunk
# ------------------------------------------------------------------------------

# The balance below needs the arrivals through the built tree
set ::clock_tree_built 1
read_sdc -mode flow $sdc_file

proc um_to_dbu {value} { global dbu; expr {round($value * $dbu)} }

proc add_buffer {name master x y input output} {
  global block db
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  $inst setLocation [um_to_dbu $x] [um_to_dbu $y]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc add_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# Mean of the early and late rising arrival at a pin
proc pin_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    error "no core_clk arrival at $pin ($corner)"
  }
  expr {($early + $late) / 2}
}

proc tile_clock_pin {inst} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "name == core_clk"
}

# Internal latency of the tile view against the slew at its clock pin: the
# mean of its shortest and longest clock tree path
proc read_insertion {lib_file} {
  set file [open $lib_file]
  set text [read $file]
  close $file
  set tables {}
  foreach type {min_clock_tree_path max_clock_tree_path} {
    set pattern [string map [list TYPE $type] \
      {timing_type : TYPE;\s*cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)}]
    if {![regexp $pattern $text -> template values]} {
      error "$lib_file: no $type on the clock pin"
    }
    if {$template eq "scalar"} {
      set index {0}
    } else {
      set pattern [string map [list NAME $template] {lu_table_template\(NAME\) \{[^\}]*index_1\("([^"]+)"\)}]
      if {![regexp $pattern $text -> index]} { error "$lib_file: no index of $template" }
    }
    lappend tables [split $index ,] [split $values ,]
  }
  return $tables
}

proc interpolate {index values x} {
  if {[llength $index] == 1 || $x <= [lindex $index 0]} { return [lindex $values 0] }
  for {set i 1} {$i < [llength $index]} {incr i} {
    set x1 [lindex $index $i]
    if {$x <= $x1 || $i == [llength $index] - 1} {
      set x0 [lindex $index $i-1]
      set y0 [lindex $values $i-1]
      set y1 [lindex $values $i]
      return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
    }
  }
}

set insertion_tables(SS) [read_insertion $tile_lib]
set insertion_tables(FF) [read_insertion [tile_fast_lib $tile_lib]]

proc tile_insertion {inst {corner SS}} {
  global insertion_tables
  set slew [get_property [tile_clock_pin $inst] slew_max]
  lassign $insertion_tables($corner) min_index min_values max_index max_values
  expr {([interpolate $min_index $min_values $slew] + [interpolate $max_index $max_values $slew]) / 2}
}

# Time by which a tile pin is early against the mean register arrival less the
# view's insertion. Balance is judged at SS, and the FF lag is reported.
proc tile_lag {inst {corner SS}} {
  expr {[mean_clock_arrival core_clk $corner] - [tile_insertion $inst $corner] \
        - [pin_arrival [tile_clock_pin $inst] $corner]}
}

# Trunk: a root buffer at the clock port drives a buffer at the middle of
# the spine, which drives one buffer for each half of the spine, and each of
# these the drivers of its four tiles. A driver stands in the spine beside its
# tile's clock pin, sized for a sharp edge there.
lassign $macro_halo halo_x halo_y
set spine_y0 0
set spine_y1 [[$block getDieArea] yMax]
foreach inst $tiles {
  set box [$inst getBBox]
  if {[$inst getOrient] eq "MX"} {
    set spine_y0 [expr {max($spine_y0, [$box yMax])}]
  } else {
    set spine_y1 [expr {min($spine_y1, [$box yMin])}]
  }
}
set trunk_y [expr {double($spine_y0 + $spine_y1) / 2 / $dbu}]

set pins {}
foreach inst $tiles {
  lappend pins [list [expr {double([[[$inst findITerm core_clk] getBBox] xCenter]) / $dbu}] $inst]
}
set pins [lsort -real -index 0 $pins]
set half [expr {[llength $pins] / 2}]

set port_box [[$block findBTerm core_clk] getBBox]
set root_net [add_clock_net tile_clock_root]
add_buffer tile_trunk_root $trunk_buffer [expr {double([$port_box xMax]) / $dbu + 1}] \
  [expr {double([$port_box yCenter]) / $dbu}] $clock_net $root_net
set middle_net [add_clock_net tile_clock_middle]
add_buffer tile_trunk_middle $trunk_buffer \
  [expr {([lindex $pins 0 0] + [lindex $pins end 0]) / 2}] $trunk_y $root_net $middle_net

set tile_drivers {}
foreach side {west east} members [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
  set side_net [add_clock_net tile_clock_$side]
  add_buffer tile_trunk_$side $trunk_buffer \
    [expr {([lindex $members 0 0] + [lindex $members end 0]) / 2}] $trunk_y $middle_net $side_net
  foreach member $members {
    lassign $member x inst
    regexp $tile_pattern [$inst getName] -> index
    if {[$inst getOrient] eq "MX"} {
      set y [expr {double($spine_y0) / $dbu + $halo_y}]
    } else {
      set y [expr {double($spine_y1) / $dbu - $halo_y - 0.27}]
    }
    set tile_net [add_clock_net tile_clock_$index]
    [$inst findITerm core_clk] connect $tile_net
    lappend tile_drivers [list $index $inst \
      [add_buffer tile_clock_driver_$index [lindex $tile_driver_sizes 0] $x $y $side_net $tile_net]]
  }
}
set tile_drivers [lsort -integer -index 0 $tile_drivers]
detailed_placement

estimate_parasitics -placement
foreach entry $tile_drivers {
  lassign $entry index inst driver
  foreach size $tile_driver_sizes {
    replace_cell [get_cells [$driver getName]] $size
    estimate_parasitics -placement
    if {[get_property [tile_clock_pin $inst] slew_max] <= $tile_clock_slew} { break }
  }
}

# ------------------------------------------------------------------------------
# Tile trunk balance
# ------------------------------------------------------------------------------

proc least_lag {} {
  global tile_drivers
  tcl::mathfunc::min {*}[lmap entry $tile_drivers { tile_lag [lindex $entry 1] }]
}

# Each tile pin should see the clock its internal latency ahead of the mean
# register arrival. Tiles that are late delay the register tree at its root,
# and each early tile then gets delay buffers ahead of its driver.
set delay_count 0
proc add_delay {load_iterms} {
  global delay_count delay_buffer dbu
  lassign [[lindex $load_iterms 0] getAvgXY] found x y
  set input [[lindex $load_iterms 0] getNet]
  set output [add_clock_net delayed_clock_$delay_count]
  foreach iterm $load_iterms {
    $iterm disconnect
    $iterm connect $output
  }
  set inst [add_buffer clock_delay_$delay_count $delay_buffer \
    [expr {double($x) / $dbu - 1}] [expr {double($y) / $dbu}] $input $output]
  incr delay_count
  estimate_parasitics -placement
  return $inst
}

estimate_parasitics -placement
for {set step 0} {$step < $balance_steps} {incr step} {
  if {[least_lag] >= -$balance_tolerance} { break }
  set inst [add_delay $register_roots]
  set register_roots [list [$inst findITerm A]]
}

foreach entry $tile_drivers {
  lassign $entry index inst driver
  for {set step 0} {$step < $balance_steps} {incr step} {
    if {[tile_lag $inst] <= $balance_tolerance} { break }
    add_delay [list [$driver findITerm A]]
  }
}
detailed_placement
estimate_parasitics -placement

set file [open $report_dir/tile_clock.rpt w]
puts $file "tile clock trunk with $delay_count delay buffers"
puts $file [format "%-6s %-8s %10s %10s %10s %10s %8s  %s" tile corner register pin insertion lag slew driver]
foreach corner {SS FF} {
  set mean [mean_clock_arrival core_clk $corner]
  foreach entry $tile_drivers {
    lassign $entry index inst driver
    set pin [tile_clock_pin $inst]
    puts $file [format "%-6d %-8s %10.1f %10.1f %10.1f %10.1f %8.1f  %s" $index $corner $mean \
      [pin_arrival $pin $corner] [tile_insertion $inst $corner] [tile_lag $inst $corner] \
      [get_property $pin slew_max] [[$driver getMaster] getName]]
  }
}
close $file
set file [open $report_dir/tile_clock.rpt]
puts [read $file]
close $file

# The trunk stays as balanced, so repairs leave its cells alone
foreach inst [$block getInsts] {
  if {[regexp {^(tile_clock_driver|tile_trunk|clock_delay)_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

# ------------------------------------------------------------------------------
# Repair
# ------------------------------------------------------------------------------

# Port budgets follow the trees, so the SDC is read once more now that the
# trunk is in.
read_sdc -mode flow $sdc_file
read_shift_mode
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $cts_hold_margin
detailed_placement
global_connect
check_placement -verbose -report_file_name $report_dir/cts_placement.rpt

# ------------------------------------------------------------------------------
# Reports
# ------------------------------------------------------------------------------

estimate_parasitics -placement
report_design_area
report_clock_latency -include_internal_latency
report_clock_skew
foreach corner {SS FF} {
  report_checks -path_delay max -scenes $corner -format end -group_path_count 1 -digits 1
  report_checks -path_delay min -scenes $corner -format end -group_path_count 1 -digits 1
}
report_tns -digits 1
report_checks -path_delay max -scenes SS -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_setup.rpt
report_checks -path_delay min -scenes FF -group_path_count 5 -format full_clock_expanded \
  -fields {slew cap fanout} -digits 1 > $report_dir/cts_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $report_dir/cts_limits.rpt
stage_summary 7_cts

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db  $layout_dir/7_cts.odb
write_def $layout_dir/7_cts.def
