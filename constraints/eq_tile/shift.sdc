# ==============================================================================
# shift.sdc
# eq_tile constraints in scan shift
# ==============================================================================

set period      10000
set tile_budget [expr {0.75 * $period}]

# ------------------------------------------------------------------------------
# core_clk
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode throughout the scan test
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ports on core_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

# The split of the period is the same as in service, scan_en included
set inputs [get_ports {core_rst_n win_valid win_data* tap_value* cfg_threshold* cfg_level* cfg_soft_shift* scan_en scan_in*}]
set_input_delay {*}$outside -max $tile_budget $inputs
set_input_delay {*}$outside -min 0 $inputs

set outputs [all_outputs]
set_output_delay {*}$outside -max $tile_budget $outputs
set_output_delay {*}$outside -min 0 $outputs
