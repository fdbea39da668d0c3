.. ============================================================================
.. placement.rst
.. First placement of both levels at full size
.. ============================================================================

============================
Run: first placement, TAPS 9
============================

1 Tile
======

The tile was synthesized at ``TAPS`` = 9 (10,853 cells) and taken through
floorplan, grid, scan swap, global placement, chain stitching and legal
placement (``make tile-place``). The floorplan derives the outline from the
synthesized area with scan flops, a growth factor of 1.06 from the previous
placement, and the taps.

The placed tile is given in this table, from the flow's own report at SS with
5% OCV, 30 ps uncertainty and ideal clocks.

======================== ==================================================
Item                     Value
======================== ==================================================
Die                      82.620 x 41.310 um (1:2)
Keep-out                 16 x 16 um at the top-right corner
Placed cells             12,250 (496 taps), 1,541.2 um2
Utilization              51.3% over the core less the keep-out
Setup WNS, func          +42.4 ps, TNS 0
Setup WNS, shift         +2,044 ps
Hold WNS                 +10.4 ps (ideal clocks, no repair yet)
Scan chains              273, 274, 274, 274 flops
Pins                     312 signal pins on M5, bottom edge, in sample order
======================== ==================================================

The worst paths run from the window or tap register into the carry-save
register (about ten full-adder levels, 650 of 855 ps), from the error sign
into the gradient sum (fanout of 57), and through the slicer's carry chain.
Wire is about 25 ps of each. Utilization is 0.7 points under 52% because the
height rounds up to a whole row.

2 Top
=====

The top was synthesized with the tile as a black box (7,619 cells) and placed
with the eight tiles from their placed views (``make top-place``). The die is
378.9 x 125.3 um with 11.99 um channels and a 30.24 um spine.

The first run with these views failed the early sign-off check: 39 scan inputs
had no input delay, because the constraints selected the core_clk chains with
``get_ports -regexp``, which the sign-off reader does not take on bus bits.
The constraints now build the lists bit by bit.

The placed top is given in this table (SS, 5% OCV, placement wires, ideal
clocks, after design repair).

======================== ==================================================
Item                     Value
======================== ==================================================
Setup WNS, TNS           -38.4 ps, -64.8 ps
Hold WNS                 -7.1 ps (no hold repair yet)
Worst path               column sum (at a column) to the total (centre)
Spine cell use           9.9%
Top chains               7 on core_clk of 243 to 244 flops, 1 on reg_clk
======================== ==================================================

The worst path is the column-sum to total stage: about 300 ps of buffered
wire from the far column to the centre, then a ripple adder that synthesis
chose without knowing that wire. Timing repair after placement, which the
flow does not run yet, reached +21 ps in a trial. Both levels pass the early
sign-off run (constraints, exceptions and taps) on their placed DEF.
