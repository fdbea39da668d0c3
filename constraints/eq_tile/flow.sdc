# ==============================================================================
# flow.sdc
# eq_tile constraints for placement and repair
# ==============================================================================

set period      964.5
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
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ------------------------------------------------------------------------------
# Ports on core_clk
# ------------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival core_clk]

set data_inputs [get_ports {core_rst_n win_valid win_data* tap_value* cfg_threshold* cfg_level* cfg_soft_shift*}]
set_input_delay {*}$outside -max $tile_budget $data_inputs
set_input_delay {*}$outside -min 0 $data_inputs

set data_outputs [get_ports {sym_valid sym_hard* sym_soft* grad_valid grad_data*}]
set_output_delay {*}$outside -max $tile_budget $data_outputs
set_output_delay {*}$outside -min 0 $data_outputs

# ------------------------------------------------------------------------------
# Scan ports
# ------------------------------------------------------------------------------

# scan_en and test_mode stay free here, so that repair also sees the shift
# paths. scan_en settles long before a capture edge and gets the whole cycle
# for its buffer tree. Its hold counts from the clock edge, as in shift.
set_input_delay {*}$outside -max 0 [get_ports {scan_en test_mode}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en test_mode}]

set_input_delay {*}$outside -max $tile_budget [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max $tile_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
