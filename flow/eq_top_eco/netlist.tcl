# ==============================================================================
# netlist.tcl
# ECO netlist: the monitor's cells added to the routed top
# ==============================================================================

source [file join [file dirname [file normalize [info script]]] settings.tcl]

set_thread_count $thread_count
read_db $start_db

set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# ------------------------------------------------------------------------------
# Clock spread of the start
# ------------------------------------------------------------------------------

# Earliest and latest clock arrival at SS over the start's core_clk
# flip-flops, on its own extracted wires, against which the finish stage
# records the new ones
read_corners
set ::clock_tree_built 1
read_sdc -mode flow [top_sdc]
read_sdc -mode flow $eco_sdc
read_spef $start_spef
lassign [clock_spread [lmap inst [$block getInsts] { $inst getName }]] low high count
set file [open $layout_dir/start_clock_spread.txt w]
puts $file "$low $high $count"
close $file
puts [format "start clock arrival: %.1f to %.1f ps over %d core_clk flip-flops" $low $high $count]

# Latest arrival at each net's core_clk flip-flops, by which the clock stage
# prefers early leaves
set file [open $layout_dir/start_leaf_arrivals.txt w]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} { continue }
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { lappend sinks [[$iterm getInst] getName] }
  }
  lassign [clock_spread $sinks] - latest counted
  if {$counted > 0} { puts $file "[$net getName] $latest" }
}
close $file

# ------------------------------------------------------------------------------
# Edits of the synthesized unit, new registers and written patch
# ------------------------------------------------------------------------------

source $::env(EDITS)

set added [expr {[llength [$block getInsts]] - $start_cells}]
set unplaced [llength [lsearch -all -inline -not [lmap inst [$block getInsts] { $inst isPlaced }] 1]]
puts "eco netlist: $start_cells start cells, $added added, $unplaced unplaced"
if {$added != $unplaced} { error "the edits placed or removed start cells" }

# Start cells but fill, by which later stages tell the new ones
set file [open $layout_dir/start_cells.txt w]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && [[$inst getMaster] getType] ne "CORE_SPACER"} { puts $file [$inst getName] }
}
close $file

# Every new input pin is driven
set floating {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} { continue }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] eq "NULL"} {
      lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
if {[llength $floating] > 0} { error "inputs without a net: [join [lrange $floating 0 9] {, }]" }

# ------------------------------------------------------------------------------
# Results
# ------------------------------------------------------------------------------

write_db $layout_dir/1_netlist.odb
write_verilog -remove_cells [concat $fill_cells [list $tap_cell]] $layout_dir/1_netlist.v
