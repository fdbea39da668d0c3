# ==============================================================================
# start_paths.tcl
# Hold of the start's own paths after an ECO
# ==============================================================================

# The start path whose capture leaf the release 1.2 ECO delayed
set start_path_from {u_tap_update.g_tap[8].value[17]$_DFF_P_}
set start_path_to   {u_reg_block.level[5]$_DFF_P_}

# Worst hold slack (ps) of the paths whose every cell is a start cell, named
# one a line in the start file, and of the one start path above, as lines
# for a report. Cells inside a tile are start cells too, and names are
# compared without escapes. Up to five paths an endpoint are read, so that an endpoint whose
# worst path passes a new cell still gives its worst start path.
proc start_hold_lines {start_file args} {
  global start_path_from start_path_to
  set file [open $start_file]
  set start [dict create]
  foreach name [split [string trim [read $file]] "\n"] {
    if {$name ne "" && ![string match #* $name]} { dict set start [string map {\\ {}} $name] 1 }
  }
  close $file
  if {[dict size $start] == 0} { error "$start_file names no cell" }

  set worst {}
  set read 0
  foreach end [find_timing_paths -path_delay min -group_path_count 20000 -endpoint_path_count 5 -sort_by_slack {*}$args] {
    incr read
    set alone 1
    foreach point [get_property $end points] {
      set pin [get_property $point pin]
      set cell [get_cells -quiet -of_objects $pin]
      if {$cell eq ""} { continue }
      set name [string map {\\ {}} [get_full_name $cell]]
      if {[string first / $name] < 0 && ![dict exists $start $name]} { set alone 0; break }
    }
    if {!$alone} { continue }
    set worst [list [get_property $end slack] [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]]]
    break
  }
  if {$worst eq ""} { error "no path of start cells alone among the $read worst hold paths" }

  set from [sta::find_instance $start_path_from]
  set to   [sta::find_instance $start_path_to]
  if {$from eq "NULL" || $to eq "NULL"} { error "no cell $start_path_from or $start_path_to" }
  set ends [find_timing_paths -path_delay min -from $from -to $to {*}$args]
  if {[llength $ends] == 0} { error "no path from $start_path_from to $start_path_to" }
  set path [lindex $ends 0]

  list [format "start_hold_ps %.1f %s -> %s" [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]] \
    [format "start_path_hold_ps %.1f %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
