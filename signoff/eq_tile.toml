# =============================================================================
# eq_tile.toml
# Sign-off configuration of the equalizer tile
# =============================================================================

include = "signoff/eq_tile.limits.toml"
design  = "designs/eq_tile.json"

[files]
synth = "build/eq_tile/synth/eq_tile.v"
def   = "build/eq_tile/final/eq_tile.def"
gds   = "build/eq_tile/final/eq_tile.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eq_tile/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_tile/shift.sdc"]

# Tile port budgets: the top owns three quarters of the period on each side,
# against the mean clock arrival (specification, section 8)
[[timing.port]]
name      = ["*"]
modes     = ["func"]
input_ns  = [0.0, 0.7234]
output_ns = [0.0, 0.7234]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

[[timing.port]]
name      = ["*"]
modes     = ["shift"]
input_ns  = [0.0, 7.5]
output_ns = [0.0, 7.5]
driver    = "BUFx2_ASAP7_75t_R"
load_ff   = 5.0

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flip-flops are swapped in after the floorplan and stitched after global placement"

# Test mode is a port of every partition but has no reader inside the tile
[[allow]]
what   = "unread_input"
names  = ["test_mode"]
reason = "the tile has no reset synchronizer or test multiplexer; the port keeps the tile's pin list equal to the top's test ports"

# Tile ports under reset
[[extra_bench]]
top      = "eq_tile_tb"
files    = ["tb/eq_tile_tb.sv"]
plusargs = ["+test=reset_power_up", "+test=reset_power_up +seed=2 +reset_cycles=1", "+test=reset_mid_traffic", "+test=reset_mid_traffic +seed=2"]

# The power run; the comparison runs name another bench run with -D, which
# must print the same window figures
[vars]
workload = "test=workload"

[power]
workload = "$workload"
# Activity is counted over the virus window that the run prints: 4,000 core
# cycles of full-rate traffic, after reset, the tap presets and 200 cycles of
# the virus, so that power and drop are those of the virus alone
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"
