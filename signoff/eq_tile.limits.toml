# eq_tile: limits of the Reddingite-EQ specification for one equalizer tile

kind = "block"
kit  = "asap7"

# Planned size 25,000 cells; the ceiling is twice that
cells = 50000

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
