# eq_tile: limits of the Reddingite-EQ specification for one equalizer tile

kind = "block"
kit  = "asap7"

# Planned size: first estimate 25,000 cells, corrected after synthesis at
# TAPS = 9 to about 12,300 placed; the ceiling is twice that
cells = 25000

# Static drop at the power-virus power. The specification allows 3% per rail at
# 1.25 times that power, which is 2.4% at it; 0.6% is the tile's share.
[limits]
ir_drop_pct = 0.6

# Tile signals on M1 to M6
[routing]
top_layer = "M6"

# Core clock, 1.0368 GHz
[[timing.clock]]
name           = ["core_clk"]
modes          = ["func"]
period_ns      = 0.9645
uncertainty_ns = [0.008, 0.030]

# Scan shift, 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 82.62 x 41.31 um, from 52% utilization at 1:2 with
# the 16 x 16 um keep-out
[[goal]]
figure = "die_area_um2"
max    = 3414
