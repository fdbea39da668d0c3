# =============================================================================
# eq_top_eco.toml
# Sign-off configuration of the top after the monitor ECO
# =============================================================================

include = ["signoff/eq_top.limits.toml", "signoff/eq_top.bumps.toml"]
name    = "eq_top_eco"
design  = "designs/eq_top_eco.json"
patience = 3

[files]
synth = "build/eco/synth/eq_top.v"
def   = "build/eq_top_eco/final/eq_top.def"
gds   = "build/eq_top_eco/final/eq_top.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/eq_top/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/eq_top/shift.sdc"]

# Scan ports in service carry nothing; a budget keeps every endpoint constrained
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 0.3]
output_ns = [0.0, 0.3]

# Hardened tile
[[macro]]
name = "eq_tile"
lef  = "build/eq_tile/views/eq_tile.lef"
gds  = "build/eq_tile/final/eq_tile.gds"
lib  = { slow = "build/eq_tile/views/eq_tile_SS.lib", typical = "build/eq_tile/views/eq_tile_TT.lib", fast = "build/eq_tile/views/eq_tile_FF.lib" }

# Scan added after synthesis
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the top's own flip-flops are swapped to scan flip-flops after the floorplan and stitched after global placement"

# Write data above bit 19 has no register to go to (the widest field is a
# 20-bit accumulator preset)
[[allow]]
what   = "unread_input"
names  = ["reg_wdata[20]", "reg_wdata[21]", "reg_wdata[22]", "reg_wdata[23]", "reg_wdata[24]", "reg_wdata[25]", "reg_wdata[26]", "reg_wdata[27]", "reg_wdata[28]", "reg_wdata[29]", "reg_wdata[30]", "reg_wdata[31]"]
reason = "no register of the map has bits above 19, so writes ignore them"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["func"]
reason = "asynchronous reset ports, each released through its domain's reset synchronizer"

# In scan test, test_mode bypasses the reset synchronizers, so the ports drive
# the hold counters' synchronous clears directly; the tester holds them static
[[crossing]]
scheme = "other"
from   = ["core_rst_n", "reg_rst_n"]
modes  = ["shift"]
reason = "test_mode bypasses the reset synchronizers; in shift the reset ports are static tester inputs"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reg_bridge.request_level", "u_reg_bridge.ack_level"]
reason = "request and acknowledge levels of the four-phase register handshake"

[[crossing]]
scheme = "qualified"
from   = ["u_reg_bridge.held_write", "u_reg_bridge.held_addr", "u_reg_bridge.held_wdata", "u_reg_bridge.read_hold"]
reason = "request fields and read data are held stable while the request or acknowledge level that qualifies them is high"

[power]
workload = "test=workload"
# Activity is counted over the virus window that the run prints: 4,000 core
# cycles of full-rate traffic, after reset, the tap presets and 200 cycles of
# the virus, so that power and drop are those of the virus alone
from_ns  = "window_start_ns"
to_ns    = "window_end_ns"

# Routed top of the frozen design, release 1.1, as the build makes it
[frozen]
start = "build/eq_top/final/eq_top.def"
keep  = ["ports", "pins", "pin_order", "outline", "placement"]

# ECO size against the plan's estimate of about 600 cells: at most twice that
# added and rerouted, and no start cell resized
[[goal]]
figure = "cells_added"
max    = 1200

[[goal]]
figure = "nets_rerouted"
max    = 1200

[[goal]]
figure = "cells_resized"
max    = 0
