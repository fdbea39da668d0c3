# ==============================================================================
# func.sdc
# eq_top constraints in service
# ==============================================================================

set core_period 964.5
set reg_period  5000

# ------------------------------------------------------------------------------
# Clocks
# ------------------------------------------------------------------------------

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk  -period $reg_period  [get_ports reg_clk]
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

# Scan is off in service
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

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

# ADC samples
set_input_delay {*}$core_outside -max 385 [get_ports {adc_valid adc_data*}]
set_input_delay {*}$core_outside -min 0 [get_ports {adc_valid adc_data*}]

# Hard bits and soft values to the LDPC decoder
set_output_delay {*}$core_outside -max 435 [get_ports {dec_valid dec_hard* dec_soft*}]
set_output_delay {*}$core_outside -min 0 [get_ports {dec_valid dec_hard* dec_soft*}]

# Scan chains carry nothing in service. Each keeps a budget of 300 ps on its
# own clock, so that no endpoint is left unconstrained. Chain 39 holds the
# reg_clk flip-flops of the bridge.
set scan_budget    300
set reg_chain      39
set core_scan_in   {}
set core_scan_out  {}
for {set chain 0} {$chain < $reg_chain} {incr chain} {
  set core_scan_in [concat $core_scan_in [get_ports "scan_in\[$chain\]"]]
  set core_scan_out [concat $core_scan_out [get_ports "scan_out\[$chain\]"]]
}
set_input_delay {*}$core_outside -max $scan_budget $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max $scan_budget $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$reg_outside -max $scan_budget [get_ports "scan_in\[$reg_chain\]"]
set_input_delay {*}$reg_outside -min 0 [get_ports "scan_in\[$reg_chain\]"]
set_output_delay {*}$reg_outside -max $scan_budget [get_ports "scan_out\[$reg_chain\]"]
set_output_delay {*}$reg_outside -min 0 [get_ports "scan_out\[$reg_chain\]"]

# ------------------------------------------------------------------------------
# reg_clk ports
# ------------------------------------------------------------------------------

set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -max 2500 $reg_inputs
set_input_delay {*}$reg_outside -min 0 $reg_inputs

set reg_outputs [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -max 2500 $reg_outputs
set_output_delay {*}$reg_outside -min 0 $reg_outputs

# ------------------------------------------------------------------------------
# Asynchronous resets
# ------------------------------------------------------------------------------

# Each reset on its own clock, reg_rst_n with the register port budget
set_input_delay {*}$core_outside -max 0 [get_ports core_rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports core_rst_n]
set_input_delay {*}$reg_outside -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$reg_outside -min 0 [get_ports reg_rst_n]

# core_rst_n clears only the first two stages of its synchronizer, which
# release on core_clk. A bound of one core_clk cycle replaces its recovery check.
set_max_delay -ignore_clock_latency -from [get_ports core_rst_n] $core_period
# Removal against an asynchronous assertion has no meaning
set_false_path -hold -from [get_ports core_rst_n]

# reg_rst_n clears only the first two stages of its synchronizer, which
# release on reg_clk. A bound of one reg_clk cycle replaces its recovery check.
set_max_delay -ignore_clock_latency -from [get_ports reg_rst_n] $reg_period
# Removal against an asynchronous assertion has no meaning
set_false_path -hold -from [get_ports reg_rst_n]

# ------------------------------------------------------------------------------
# core_clk and reg_clk crossing
# ------------------------------------------------------------------------------

# The bridge holds address, write data and the request level in reg_clk
# registers until the acknowledge. The core samples them two synchronizer
# stages after the request, so one core_clk cycle bounds these paths.
set_max_delay -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk] $core_period
# The two clocks are unrelated, so the paths between their registers have no
# hold relation to check
set_false_path -hold -from [all_registers -clock reg_clk] -to [get_clocks core_clk]

# Read data and the acknowledge level stay until the request falls. reg_clk
# samples the data two synchronizer stages after the acknowledge, so one
# reg_clk cycle bounds these paths.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk] $reg_period
# The two clocks are unrelated, so the paths between their registers have no
# hold relation to check. Paths from ports keep theirs.
set_false_path -hold -from [all_registers -clock core_clk] -to [get_clocks reg_clk]
