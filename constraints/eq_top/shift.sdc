# ==============================================================================
# shift.sdc
# eq_top constraints in scan shift
# ==============================================================================

set period       10000
set shift_budget 3000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $period [get_ports core_clk]
create_clock -name reg_clk  -period $period [get_ports reg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -late 1.05 -net_delay

# ------------------------------------------------------------------------------
# Mode
# ------------------------------------------------------------------------------

# Test mode throughout the scan test, with the reset synchronizers bypassed
set_case_analysis 1 [get_ports test_mode]

# ------------------------------------------------------------------------------
# Drivers and loads
# ------------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set reg_outside  [at_mean_arrival reg_clk]

# ------------------------------------------------------------------------------
# core_clk ports
# ------------------------------------------------------------------------------

# Chain 39 holds the reg_clk flip-flops of the bridge and shifts on reg_clk
set reg_chain 39
set core_inputs [get_ports {core_rst_n adc_valid adc_data* scan_en}]
set core_outputs [get_ports {dec_valid dec_hard* dec_soft*}]
for {set chain 0} {$chain < $reg_chain} {incr chain} {
  set core_inputs [concat $core_inputs [get_ports "scan_in\[$chain\]"]]
  set core_outputs [concat $core_outputs [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core_outside -max $shift_budget $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs

set_output_delay {*}$core_outside -max $shift_budget $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set reg_inputs [get_ports {reg_rst_n reg_req reg_write reg_addr* reg_wdata*}]
set reg_inputs [concat $reg_inputs [get_ports "scan_in\[$reg_chain\]"]]
set_input_delay {*}$reg_outside -max $shift_budget $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set reg_outputs [concat $reg_outputs [get_ports "scan_out\[$reg_chain\]"]]
set_output_delay {*}$reg_outside -max $shift_budget $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# ------------------------------------------------------------------------------
# core_clk and reg_clk crossing
# ------------------------------------------------------------------------------

# Both clocks come from the tester in shift, but the crossing paths end on D
# pins that scan_en deselects, and no chain of the top mixes the two clocks.
# The paths keep their service bound of one core_clk cycle.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] 964.5
# Shift values never take the paths between the registers of the two clocks,
# so they have no hold relation to check
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks core_clk]

# Read data and the acknowledge level back, with their service bound of one
# reg_clk cycle for the same reason
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] 5000
# Shift values never take the paths between the registers of the two clocks,
# so they have no hold relation to check. The exception starts at the core_clk
# registers alone, so that scan_en keeps its hold check at the reg_clk
# flip-flops and clock gates, as at the core_clk ones.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
