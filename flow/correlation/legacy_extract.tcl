# ==============================================================================
# legacy_extract.tcl
# Stage SPEF as the release 1.0.1 flow wrote it
# ==============================================================================

# This is the layout tool's own extractor, which the flow ran at its finish
# stage until the open extractor replaced it. It is kept only as the planted
# failing case of the extraction correlation, and must not feed sign-off.

foreach name {LEVEL ODB SPEF PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "legacy_extract: $name is not set"
  }
}
set level    $::env(LEVEL)
set platform $::env(PLATFORM_DIR)
set lib_dir  $platform/lib/NLDM
set rules    $platform/rcx_patterns.rules
if {$level ni {eq_tile eq_top}} {
  error "legacy_extract: LEVEL $level is neither eq_tile nor eq_top"
}

# ------------------------------------------------------------------------------
# Libraries of both corners
# ------------------------------------------------------------------------------

# The layout tool's extractor writes some nets differently unless the cell
# Liberty of both corners is loaded, as it was at the release's finish stage.
# Without it the tile's SPEF differed from the release's in 82 nets.
set libraries {}
foreach corner {SS FF} {
  foreach vt {LVT SLVT RVT} {
    foreach group {SEQ_%s_%s_nldm_220123.lib INVBUF_%s_%s_nldm_220122.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   AO_%s_%s_nldm_211120.lib.gz OA_%s_%s_nldm_211120.lib.gz} {
      lappend libraries $corner $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    }
  }
  if {$level eq "eq_top"} {
    if {![info exists ::env(TILE_VIEWS)] || $::env(TILE_VIEWS) eq ""} {
      error "legacy_extract: TILE_VIEWS is not set"
    }
    lappend libraries $corner $::env(TILE_VIEWS)/eq_tile_$corner.lib
  }
}
foreach {corner lib} $libraries {
  if {![file isfile $lib]} {
    error "legacy_extract: $lib is missing"
  }
}
foreach input [list $::env(ODB) $rules] {
  if {![file isfile $input]} {
    error "legacy_extract: $input is missing"
  }
}

define_corners SS FF
foreach {corner lib} $libraries {
  read_liberty -corner $corner $lib
}

# ------------------------------------------------------------------------------
# Extraction
# ------------------------------------------------------------------------------

read_db $::env(ODB)
set block_name [[ord::get_db_block] getName]
if {$block_name ne $level} {
  error "legacy_extract: $::env(ODB) holds $block_name, not $level"
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
