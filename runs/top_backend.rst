.. ============================================================================
.. top_backend.rst
.. Top clock trees, routing and the tile abstract
.. ============================================================================

=============================
Run: top back end
=============================

1 Flow
======

The placed top was taken through its clock trees, routing, a scripted ECO and
the finish stage (``make top-final``), with the tile's final views. The whole
top flow takes about 2 minutes.

core_clk has two structures. A register tree serves the 1,706 flops and clock
gates of the spine (136 buffers, 7.6 ps of skew), and a trunk of its own runs
from the west clock pin along the spine to each tile's clock pin, balanced
against the insertion that the tile's view gives (125.7 ps at SS, 76.2 ps at
FF). Four delay buffers at the register tree's root align the spine registers
with the tile pins; the tile pins end up 8 ps late at SS and 12 ps late at FF.
reg_clk has its own tree at the south (73 sinks, 10 buffers, 1.5 ps skew).

The stages are given in this table (SS setup, hold at SS and FF).

============ ============== ========== ======= ========= ============ ========
Stage        Setup WNS (ps) Hold SS    Hold FF Router    Cells        Area
                                                 markers                (um2)
============ ============== ========== ======= ========= ============ ========
7_cts        +56.0          +12.1      +3.5    n/a       15,816       2,182
8_route      +28.4          +15.8      +4.3    121       15,835       2,184
9_eco        +61.0          +21.9      +7.5    121       16,009       2,199
============ ============== ========== ======= ========= ============ ========

2 Tile abstract
===============

The first routed top left 121 router markers, 120 of them end-of-line
keep-outs on M5 against the tile's edge, for example::

   fail rules/Lef58EolKeepOut/M5: 32 ... inst:u_tile[0] and net3188 at 52.464 77.868 um

The tile abstract had been written with the default bloat, which merged the
tile's own M5 pin stubs into obstruction blocks that cap some pins (one
rectangle sat directly behind ``grad_data[11]``). The router could not reach
those pins without markers. The tile's abstract is now written without bloat,
and the top routes with no marker and no overflow.

Two other faults of the first run were mended on the way: the tile trunk's
nets had the same names as their buffers, which stopped the netlist reader of
the power check; and reg_rst_n missed removal in shift mode by 20 ps, which the
flow constraints could not see. The ECO now loads the shift constraints as a
second mode, and the removal meets by 15.6 ps at FF.

3 Sign-off figures
==================

The timing and layout groups of the sign-off passed on the routed top but for
the routing check, before the abstract was mended: setup +66.9 ps at SS, hold
+7.4 ps at FF, port-register skew 5.2 ps (limit 48.2), clock slew 24.5 ps at
TT. The power of the workload was 58.8 mW at TT (the eight tiles at 5.97 mW
each from the tile's own run), and the static drop 0.80% on VDD and 0.77% on
VSS against the top's 1.8%, fed at 140 points per net under 12 VDD and 12 VSS
bumps. With the tile's 0.365% and 0.331% the two levels add to 1.17% at the
virus power, 1.46% at 1.25 times it (``make ir-total``), against 3%.
