# =============================================================================
# synth.tcl
# gatesyn synthesis of one level
# =============================================================================

# Arguments: top, output folder, SDC, file list, black-box modules, macro Liberty
set top        [lindex $argv 0]
set out        [lindex $argv 1]
set sdc        [lindex $argv 2]
set file_list  [lindex $argv 3]
set blackboxes [lindex $argv 4]
set macro_libs [lindex $argv 5]
set threads    [expr {[info exists ::env(SYNTH_THREADS)] ? $::env(SYNTH_THREADS) : 8}]

file mkdir $out
set_thread_count $threads

# -----------------------------------------------------------------------------
# Libraries: SS corner, LVT first (flops, clock gates), SLVT for late paths
# -----------------------------------------------------------------------------
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
# RVT buffers only for the port driving cell of the constraints
lappend libs $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
foreach lib [concat $libs $macro_libs] {
  read_liberty $lib
}

# DFFHQx4 has no scan twin, and negative-edge and set/reset flops have no use here
set_dont_use {*DFFHQx4* *DFFLQ* *SDFL* *DHLx* *DLLx* *ICGx*DC* *_ASAP7_75t_R}

# -----------------------------------------------------------------------------
# Sources
# -----------------------------------------------------------------------------
set files {}
set fh [open $file_list r]
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $fh

set rtl_options [list -top $top]
foreach module $blackboxes {
  lappend rtl_options -blackbox $module
}
# Modules kept whole, such as a unit that an ECO adds to a routed design
if {[info exists ::env(SYNTH_KEEP)] && $::env(SYNTH_KEEP) ne ""} {
  set_keep_hierarchy {*}$::env(SYNTH_KEEP)
}
read_rtl {*}$rtl_options {*}$files

# -----------------------------------------------------------------------------
# Registers keep their names, so that sign-off can pair them with the RTL
# -----------------------------------------------------------------------------
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_sdc -read_dir /opt/signoff $sdc

# -----------------------------------------------------------------------------
# Build and reports
# -----------------------------------------------------------------------------
synthesize -effort medium -stages $out/stages

write_netlist $out/$top.v
report_results           > $out/results.rpt
report_checks -path_count 20 > $out/paths.rpt
report_cell_usage        > $out/cells.rpt
report_design_area       > $out/area.rpt
