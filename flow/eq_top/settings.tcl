# ==============================================================================
# settings.tcl
# eq_top layout sizes and knobs by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Paths
# ------------------------------------------------------------------------------

# OUT and PLATFORM_DIR are those of the make flow; the defaults serve a run
# by hand from the project root.
set flow_dir                [file dirname [file normalize [info script]]]
set project_dir             [file normalize $flow_dir/../..]
set build_dir               $project_dir/build/eq_top
set layout_dir              [expr {[info exists ::env(OUT)] ? $::env(OUT) : "$build_dir/layout"}]
set report_dir              $layout_dir/reports
set platform_dir            [expr {[info exists ::env(PLATFORM_DIR)] ?
                                   $::env(PLATFORM_DIR) : "$::env(FLOW_HOME)/platforms/asap7"}]

file mkdir $layout_dir $report_dir

# An input is taken from its environment variable, else from the first
# candidate that exists. The choice is printed because placeholder views and a
# trial netlist stand in until the real ones are built.
proc input_file {variable candidates {optional 0}} {
  if {[info exists ::env($variable)] && $::env($variable) ne ""} {
    set candidates [list $::env($variable)]
  }
  foreach path $candidates {
    if {[file exists $path]} {
      puts "input $variable: $path"
      return $path
    }
  }
  if {$optional} {
    puts "input $variable: none found ([join $candidates {, }])"
    return ""
  }
  error "input $variable: none of [join $candidates {, }] exists"
}

# Worst setup slack at SS and worst hold slack at SS and FF, in ps, over the
# modes that are read
proc corner_slacks {} {
  set result {}
  foreach {side corner} {max SS min SS min FF} {
    set scenes [lmap scene [get_scenes *$corner] { get_name $scene }]
    with_output_to_variable text \
      [list report_checks -path_delay $side -scenes $scenes -format end -group_path_count 1 -digits 3]
    set worst 1e9
    foreach {match slack} [regexp -all -inline -line {\s(-?[0-9.]+) \((?:MET|VIOLATED)\)$} $text] {
      set worst [expr {min($worst, $slack)}]
    }
    lappend result $worst
  }
  return $result
}

# Summary of a stage in reports/STAGE.rpt: slacks, setup TNS, cells and area
# of the top's own logic (taps, fill and tiles left out)
proc stage_summary {stage} {
  global report_dir tap_cell
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set cells 0
  set area  0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER" || [$master getName] eq $tap_cell} { continue }
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  with_output_to_variable text { report_tns -digits 1 }
  regexp {(-?[0-9.]+)\s*$} [string trim $text] -> tns
  lassign [corner_slacks] setup hold_slow hold_fast
  set line [format "%-10s setup %7.1f ps TNS %8.1f ps, hold %6.1f ps SS %6.1f ps FF, %6d cells %8.1f um2" \
    $stage $setup $tns $hold_slow $hold_fast $cells $area]
  puts $line
  set file [open $report_dir/$stage.rpt w]
  puts $file $line
  close $file
}

# ------------------------------------------------------------------------------
# Kit
# ------------------------------------------------------------------------------

set tech_lef                $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs               [list \
                              $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                              $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
                              $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef]
set lib_dir                 $platform_dir/lib/NLDM

# LVT and SLVT as in synthesis. RVT is read for the port driver of the SDC
# and barred from use.
proc corner_libs {corner} {
  global lib_dir
  set libs {}
  foreach vt {LVT SLVT RVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SEQ_%s_%s_nldm_220123.lib
                   SIMPLE_%s_%s_nldm_211120.lib.gz} {
      lappend libs $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  return $libs
}

set cell_libs               [corner_libs SS]
set site                    asap7sc7p5t
set tap_cell                TAPCELL_ASAP7_75t_L
set dont_use                {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* *_ASAP7_75t_R}
set thread_count            4

# Signal wire estimates per um (kohm, fF), set so that the estimates of the
# last routed top sum to its sign-off parasitics (runs/correlation.rst). The
# platform's value reads 20% over in resistance.
set signal_wire_rc          {-resistance 0.026619 -capacitance 0.173591}

# ------------------------------------------------------------------------------
# Tile views
# ------------------------------------------------------------------------------

set tile_cell               eq_tile
set tile_views              $project_dir/build/eq_tile/views
set tile_pattern            {^u_tile\\?\[([0-9]+)\\?\]$}
set placeholder_dir         $build_dir/placeholder

# The tile's Liberty goes with its LEF: the placeholder's with the placeholder,
# else the slow-corner view beside the real LEF.
proc tile_inputs {} {
  global tile_views placeholder_dir tile_cell
  set lef [input_file TILE_LEF [list $tile_views/$tile_cell.lef $placeholder_dir/$tile_cell.lef]]
  if {[file normalize [file dirname $lef]] eq [file normalize $placeholder_dir]} {
    set candidates [list $placeholder_dir/$tile_cell.lib]
  } else {
    set candidates [lsort [glob -nocomplain -directory $tile_views *ss*.lib *SS*.lib *slow*.lib]]
  }
  list $lef [input_file TILE_LIB $candidates 1]
}

# Setup is repaired at the slow corner and hold at both, each corner with its
# own tile view. The fast view is the one beside the slow view in use.
proc tile_fast_lib {tile_lib} {
  global tile_views placeholder_dir
  if {[file normalize [file dirname $tile_lib]] eq [file normalize $placeholder_dir]} {
    return $tile_lib
  }
  set candidates [lsort [glob -nocomplain -directory $tile_views *ff*.lib *FF*.lib *fast*.lib]]
  input_file TILE_FAST_LIB $candidates
}

proc read_corners {} {
  global corner_files
  lassign [tile_inputs] tile_lef tile_lib
  if {$tile_lib eq ""} { error "no slow tile view to time the tiles with" }
  set corner_files(SS) [concat [corner_libs SS] [list $tile_lib]]
  set corner_files(FF) [concat [corner_libs FF] [list [tile_fast_lib $tile_lib]]]
  define_corners SS FF
  foreach corner {SS FF} {
    foreach lib $corner_files($corner) { read_liberty -corner $corner $lib }
  }
}

# The flow's constraints time service paths with scan_en free, in mode flow. A
# second mode adds what only scan shift checks, such as the removal of the
# register clock's reset, so that hold repair sees it too. The flow mode is
# named first, because naming a mode later drops the default mode's constraints.
proc read_shift_mode {} {
  global project_dir corner_files
  read_sdc -mode shift $project_dir/constraints/eq_top/shift.sdc
  foreach corner {SS FF} {
    define_scene shift_$corner -mode shift -liberty $corner_files($corner)
  }
}

proc top_sdc {} {
  global project_dir build_dir
  input_file SDC [list $project_dir/constraints/eq_top/flow.sdc $build_dir/sdc/eq_top.sdc]
}

# Placeholder abstract of the planned outline, sizes in um
set placeholder_width       107.0
set placeholder_height      54.0
set placeholder_pin_layer   M5
set placeholder_pin_depth   0.5
set placeholder_straps      {width 0.544 spacing 0.224 pitch 10.8 offset 1.0}

# Placeholder timing: the tile owns a quarter of the core period (ps) at each
# side of its boundary. Capacitance in fF, slew in ps.
set core_period             964.5
set tile_share              0.25
set placeholder_pin_cap     1.0
set placeholder_clock_cap   5.0
set placeholder_max_cap     20.0
set placeholder_slew        20.0

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

# Sizes in um
set edge_margin             6.0
set spine_height            30.0
set channel_max             12.0
set core_inset              1.08

# Macro origins snap to 0.432 um (8 sites, 9 M5 and 12 M3 tracks), so that the
# tile pins land on the top's tracks in either orientation.
set macro_grid_x            0.432
set macro_grid_y            0.270
set macro_halo              {1.08 1.08}
set tap_distance            25

# Pins: west and east centred on the spine, south at the centre channel
set pin_layers_h            {M4 M6}
set pin_layers_v            {M3 M5}
set west_pins               {core_clk core_rst_n adc_valid adc_data*}
set east_pins               {dec_valid dec_hard* dec_soft*}
set south_pins              {reg_* test_mode scan_en scan_in* scan_out*}

# Placement guides by register name. The west and east guides reach 40 um in
# from the core edge, well inside the 80 um that the port paths allow.
set guide_reach             40.0
set centre_width            80.0
set column_width            30.0
set west_guide              {u_sample_in*}
set east_guide              {u_output*}
set centre_guide            {u_tap_update* u_reg_block* u_reg_bridge* u_gradient_sum.total*}
set column_guide            {u_gradient_sum.column_sum u_tap_broadcast.column_taps
                             u_tap_broadcast.column_threshold u_tap_broadcast.column_level
                             u_tap_broadcast.column_soft_shift}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

# Spine and channels: M1 and M2 rails, M5 to M7 straps. M8 and M9 form the
# mesh over the whole die, each rail covering a third of its layer.
set rail_width              0.018
set m5_strap                {width 0.12  spacing 0.072 pitch 2.7  offset 0.3}
set m6_strap                {width 0.288 spacing 0.096 pitch 5.4  offset 0.513}
set m7_strap                {width 0.544 spacing 1.616 pitch 5.4  offset 1.0}
set m8_strap                {width 2.0   spacing 1.0   pitch 6.0  offset 0.5}
set m9_strap                {width 2.0   spacing 1.0   pitch 6.0  offset 0.5}
# Gap from the extra M6 pair along the spine's north edge to the tile halo
set spine_edge_clearance    0.54

# Via cut pitches that keep V6, V7 and V8 at their spacing rules
set cut_pitch_m6            {0.34 0.08}
set cut_pitch_m7            0.078
set cut_pitch_m8            0.114

# The platform leaves M8 and M9 without resistance.
set m8_resistance           8.4e-3
set m9_resistance           8.9e-3

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_map                {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains             8
set scan_first              32
set tile_chains             4

# ------------------------------------------------------------------------------
# Placement and repair
# ------------------------------------------------------------------------------

set signal_layers           M2-M7
set place_density           0.60
set place_padding           1
set slew_margin             20
set cap_margin              20

# ------------------------------------------------------------------------------
# Drop analysis
# ------------------------------------------------------------------------------

# Typical corner, as in sign-off. The tile power is a rough share of the
# power-virus estimate (120 mW, nine tenths of it in the tiles).
set ir_corner               TT
set ir_supply               0.7
set tile_power              0.0135
set top_activity            0.2

# ------------------------------------------------------------------------------
# Clock trees and repair
# ------------------------------------------------------------------------------

# Times in ps, sizes in um
set clock_layers            M4-M7
set clock_rc_layer          M5
set cts_cluster_size        20
set cts_cluster_diameter    30
set cts_setup_margin        10

# Hold margins just under zero. From zero up, hold repair also pads every end
# that meets hold narrowly, which took 1,400 buffers at global route.
set cts_hold_margin         -1

# Tile trunk from the clock port along the spine to a driver at each tile
# clock pin. Delay buffers put each pin its view's insertion ahead of the
# registers, to within the tolerance.
set trunk_buffer            BUFx12f_ASAP7_75t_SL
set tile_driver_sizes       {BUFx4f_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL
                             BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set tile_clock_slew         40
set delay_buffer            BUFx2_ASAP7_75t_SL
set balance_tolerance       8
set balance_steps           40

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

set route_threads           8
set route_setup_margin      10
set route_hold_margin       -1
set route_iterations        64

# ------------------------------------------------------------------------------
# ECO on extracted wires
# ------------------------------------------------------------------------------

# With the sign-off's parasitics in the flow, a margin of 3 ps left 4.3 ps of
# hold at the sign-off and 3.1 ps in flat timing, whose register ports' input
# delays refer to another register near the mean arrival. Hold is aimed 6 ps
# past zero at FF.
set eco_setup_margin        5
set eco_hold_margin         6
set eco_slew_margin         5

# ------------------------------------------------------------------------------
# Finishing
# ------------------------------------------------------------------------------

set fill_cells              {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
