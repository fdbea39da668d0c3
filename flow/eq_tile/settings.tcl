# ==============================================================================
# settings.tcl
# eq_tile layout sizes and knobs by stage
# ==============================================================================

# ------------------------------------------------------------------------------
# Common
# ------------------------------------------------------------------------------

set design                eq_tile
set threads               4
set platform              $::env(PLATFORM_DIR)
set out_dir               $::env(OUT)

set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]

# SS corner in the flavours of synthesis, and the RVT buffer that drives the ports
set lib_files {}
foreach vt {LVT SLVT} {
  lappend lib_files \
    $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
    $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
lappend lib_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# RVT cells have no views here, and DFFHQx4 and the negative-edge flops no scan twin
set dont_use              {*_ASAP7_75t_R DFFHQx4* DFFLQ* SDFL* ICGx*DC*}

set signal_layers         M2-M6
set clock_layers          M4-M6
# Signal wire estimates per um (kohm, fF), horizontal as M2 and vertical as
# M3, set so that the estimates of the last routed tile sum to its sign-off
# parasitics (runs/correlation.rst). The layer values alone read 8% over in
# capacitance and 6% in resistance.
set signal_wire_rc        {-h_resistance 0.043111 -h_capacitance 0.171200
                           -v_resistance 0.033874 -v_capacitance 0.142825}
set rc_clock_layer        M5

# ------------------------------------------------------------------------------
# Floorplan
# ------------------------------------------------------------------------------

set site                  asap7sc7p5t
set row_height            0.27
set utilization           0.52
set aspect                0.5
# Bottom, top, left and right, twice as wide at the sides so that the die stays at 1:2
set core_margin           {0.54 0.54 1.08 1.08}
# Placed cell area over the synthesized area with scan flops, from the last placed run
set placement_growth      1.06

set keepout_size          16.0
set keepout_layers        {M1 M2 M3 M4}

set tap_cell              TAPCELL_ASAP7_75t_L
set tap_distance          25

set pin_layer             M5
set pin_min_tracks        3

# Output slices by register name, with the slice number captured
set slice_count           6
set slice_pattern         {^g_slice\[(\d+)\]\.}
# Share of the core height along the pin edge kept for shared logic
set shared_band           0.25
set slice_outputs         {sym_hard sym_soft}

# ------------------------------------------------------------------------------
# Power grid
# ------------------------------------------------------------------------------

set rail_width            0.018
#                         width  spacing  pitch  offset
set strap_m5              {0.12   0.072    2.7    0.300}
set strap_m6              {0.288  0.096    5.4    0.513}
set strap_m7              {0.544  0.224    10.8   1.000}
#                         width  spacing  pitch  offset  straps
set strap_m6_band         {0.288  0.096    5.4    3.213   2}
# V6 cuts at the default pitch break the via spacing rule
set cut_pitch_m6_m7       0.078

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

set scan_twin_pattern     {^DFFHQNx(\d)_ASAP7_75t_(\w+)$}
set scan_twin_name        {SDFHx\1_ASAP7_75t_\2}
set scan_flop_pattern     {^SDFHx\d_ASAP7_75t_}
set scan_enable_port      scan_en
set scan_in_port          scan_in
set scan_out_port         scan_out
set scan_chains           4
set scan_bin_height       2.16

# ------------------------------------------------------------------------------
# Global placement
# ------------------------------------------------------------------------------

set place_density         0.60

# ------------------------------------------------------------------------------
# Legalization and report
# ------------------------------------------------------------------------------

set port_buffer           BUFx2_ASAP7_75t_L
set slew_margin           10
set cap_margin            10
set place_repair_timing   1
set setup_margin          0
set max_utilization       70
set report_paths          20

# ------------------------------------------------------------------------------
# Clock tree and repair
# ------------------------------------------------------------------------------

set cts_buffer            BUFx12_ASAP7_75t_L
set cts_leaf_buffer       BUFx6f_ASAP7_75t_L
set cts_cluster_size      20
set cts_cluster_diameter  12
set cts_setup_margin      10
# Hold is kept this far past sign-off's, for the top's flat timing
set hold_margin           10

# ------------------------------------------------------------------------------
# Routing
# ------------------------------------------------------------------------------

# At the platform's 0.25 global routing ended two tracks over on two edges
set route_adjustment      0.20
set route_setup_margin    5

# ------------------------------------------------------------------------------
# ECO
# ------------------------------------------------------------------------------

set eco_setup_margin      5

# ------------------------------------------------------------------------------
# Finish
# ------------------------------------------------------------------------------

set fill_cells            {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
