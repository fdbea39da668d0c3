# eq_top: limits of the Reddingite-EQ specification for the top level

kind = "block"
kit  = "asap7"

# Planned size of the top's own logic 12,000 cells; the ceiling is twice that
cells = 24000

# Static drop at the power-virus power. The specification allows 3% per rail at
# 1.25 times that power, which is 2.4% at it; 1.8% is the top's share, from the
# bumps to the tile pins.
[limits]
ir_drop_pct = 1.8

# Top signals on M1 to M7, supply grid up to M9
[routing]
top_layer        = "M7"
top_supply_layer = "M9"

# Core clock, 1.0368 GHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.9645
uncertainty_ns = [0.008, 0.030]

# Register clock, 200 MHz, asynchronous to the core clock
[[timing.clock]]
name           = ["reg_clk"]
modes          = ["func"]
period_ns      = 5.0
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# ADC samples
[[timing.port]]
name     = ["adc_*"]
modes    = ["func"]
input_ns = [0.0, 0.385]
driver   = "BUFx2_ASAP7_75t_R"

# Hard bits and soft values to the LDPC decoder
[[timing.port]]
name      = ["dec_*"]
modes     = ["func"]
output_ns = [0.0, 0.435]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Register port
[[timing.port]]
name      = ["reg_*"]
modes     = ["func"]
input_ns  = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Clocks, resets and test ports in functional mode
[[timing.port]]
name    = ["*"]
modes   = ["func"]
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Every port in scan shift
[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Throughput, 48 symbols per core cycle
[[goal]]
figure = "bench_symbols_per_cycle"
min    = 48

# Outline at RTL freeze: 378.864 x 125.280 um, four tile columns with channels
# of 12 um or less, a 30.24 um spine and 6 um edge margins
[[goal]]
figure = "die_area_um2"
max    = 47465
