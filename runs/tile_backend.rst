.. ============================================================================
.. tile_backend.rst
.. Tile clock tree, routing and first whole sign-off run
.. ============================================================================

=================================
Run: tile back end and sign-off
=================================

1 Flow
======

The placed tile was taken through the clock tree, global and detailed
routing, a scripted ECO and the finish stage (``make tile-final``), and its
views were written from the final stage, one corner a session
(``make tile-views``). The whole flow from the netlist takes about 40 s.

The stages are given in this table. Setup is at SS and hold at SS and FF, from
the flow's own extraction from the route stage on.

============ ============== ======= ======= ======== ===== ======= ============
Stage        Setup WNS (ps) Hold SS Hold FF Overflow DRC   Cells   Area (um2)
============ ============== ======= ======= ======== ===== ======= ============
6_legalize   +42.4          +10.4   +0.8    n/a      n/a   12,250  1,541.2
7_cts        +21.7          +26.5   +10.1   n/a      n/a   12,517  1,565.2
8_route      +28.1          +22.7   +7.1    0        0     12,604  1,565.4
9_eco        +28.2          +28.5   +11.3   0        0     12,774  1,575.3
10_finish    +28.2          +28.5   +11.3   n/a      n/a   12,774  1,575.3
============ ============== ======= ======= ======== ===== ======= ============

Two changes were made between the first and the final database, each from a
measured cause:

- Global routing with the platform's routing reserve of 0.25 ended two tracks
  over capacity on one M3 and one M4 edge where tracks were free. At 0.20 it
  ends with no overflow, and detailed routing stays clean.
- The first tree used cluster settings of its own; the default clustering gave
  45 buffers in place of 95 and 12.6 ps of skew in place of 24.4, with setup
  unchanged and 20 um2 less area.

The tree has 45 BUFx12 buffers for 1,095 flops and 15 clock gates. Insertion
delay is 131 ps at SS (125 to 138) and 77 ps at FF. No cluster of tree
buffers lies in the slices beside the keep-out (at most 2 per 10 um bin
there, 5 in the densest bin along the pin edge). Hold repair with a 10 ps
margin at SS and FF added 632 buffers. The SLVT share of the final tile is
23.4%.

2 Sign-off
==========

The whole sign-off run of the tile (``signoff run signoff/eq_tile.toml``)
passed every check but ``record``, which needs the figures of a run in
``runs/signoff.csv``. The main figures are given in this table.

=========================== ============================================
Figure                      Value
=========================== ============================================
Setup slack                 +36.5 ps (SS, func)
Hold slack                  +11.1 ps (FF)
Clock skew                  12.9 ps; port registers within 7.1 ps of the mean
Clock-pin slew at TT        26.8 ps (limit 60)
Power, workload             5.97 mW at TT
Static IR drop              VDD 0.365%, VSS 0.331% (limit 0.6%)
Placed cells, cell area     12,278, 1,560.8 um2 (48.7%)
Router violations           0
DRC, LVS                    pass
Mutants                     pass, 3 control survivors (below)
Coverage                    pass
=========================== ============================================

The three surviving control mutants hold the tile's valid bits out of reset
(``reset_n`` stuck at 1 in ``eq_tile.sv``). The tile is tested where it
stands in the top's bench, and the top enters reset at the same edge and
holds its own output, column and total registers in reset for at least 33
cycles, longer than the tile's four-stage pipeline. A block in flight in the
tile therefore never reaches a port of the top, and no bench run through the
top's ports can see these mutants. They are listed as a known weakness of
testing the tile through the top only.

The last whole run of the tile, after the GDS merge was made to leave out time
stamps and the bench host was changed to hold its request after the
acknowledge, gave ``SIGNOFF PASS eq_tile`` again with the same timing,
5.87 mW on the workload, and a drop of 0.363% VDD and 0.329% VSS, worst at a
clock leaf buffer (``clkbuf_leaf_12_core_clk``).

The DRC deck ran on 36 of the die's 45 windows, and 15,775 markers in 12
rules that stock blocks break too were not judged, as the command states.
LVS on ASAP7 traces metal and vias to the cells' pins and extracts no device.
