.. ============================================================================
.. ir_hot_spots.rst
.. Static drop hot spots of both levels and their clearing
.. ============================================================================

================================
Run: IR hot spots of both levels
================================

1 Hot spots before
==================

The drop of both levels was mapped from the last whole sign-off runs before
this change (tile and top on commit ``cff801a``, both SIGNOFF PASS) by
``scripts/ir_maps.py``. The maps are ``eq_tile_ir_before_VDD.png``,
``eq_tile_ir_before_VSS.png``, ``eq_top_ir_before_VDD.png`` and
``eq_top_ir_before_VSS.png``. Clock buffers and gates, the tile pins and the
bump feed points are marked, and each picture names its run.

The ten worst places of the tile's VDD rail are given in this table (a place
is a 2 um bin at least 4 um from a worse one; the feed is the distance to the
nearest M7 pin strap).

==== ====== ============== ====== ===================================================
#    Drop   x, y (um)      Feed   Cells there
==== ====== ============== ====== ===================================================
1    0.363% 20.20, 8.91    4.0    clkbuf_leaf_12_core_clk (BUFx12), tap registers
2    0.319% 42.50, 8.91    3.3    clkbuf_leaf_4_core_clk (BUFx12), tap registers
3    0.316% 15.71, 3.51    1.8    clkbuf_leaf_11_core_clk, clkbuf_leaf_0__01108_, delay line
4    0.305% 53.68, 8.91    2.9    clkbuf_leaf_6_core_clk (BUFx12), tap registers
5    0.304% 29.75, 7.83    5.0    clkbuf_leaf_13_core_clk, clkbuf_leaf_1__01109_, window
6    0.287% 36.07, 5.67    0.6    clkbuf_leaf_1_core_clk, delay-line clock gates (ICGx5)
7    0.272% 24.46, 18.63   0.0    clkbuf_leaf_3_core_clk (BUFx12), slicer registers
8    0.271% 25.54, 9.45    0.8    window registers, INVx2
9    0.268% 9.13, 8.37     4.2    clkbuf_leaf_10_core_clk (BUFx12), threshold register
10   0.243% 15.85, 8.91    1.9    threshold and window registers, hold buffers
==== ====== ============== ====== ===================================================

Eight of the ten lie at BUFx12 clock leaves, each of which drove up to 64
flops and drew 17 to 24 uW, about 40 times the mean cell. They stand in the
register band along the pin edge, whose background drop was twice that of the
slices above it. About a third of the worst drop lay in the 2.5 um of M1 and
M2 rail between the leaf and the nearest via stack to M5 (stacks every
5.4 um), and the rest in the M5 to M7 grid. The VSS rail has the same places
in nearly the same order (worst 0.329% at the same leaf).

The ten worst places of the top's VDD rail are given in this table (the feed
is the distance to the nearest VDD bump feed point).

==== ====== ============== ====== ===================================================
#    Drop   x, y (um)      Feed   Cells there
==== ====== ============== ====== ===================================================
1    0.783% 2.00, 58.59    40.8   clkbuf_0_core_clk, tile_trunk_root, clock_delay_0 to 3
2    0.664% 10.69, 76.41   28.7   repeater, sample history registers
3    0.645% 13.88, 61.83   41.0   sample input clock gate and its tree root
4    0.605% 220.56, 76.41  28.2   gradient total, FAx1
5    0.572% 14.71, 48.87   28.0   repeater, sample input registers
6    0.556% 25.38, 76.41   27.9   repeaters
7    0.524% 203.96, 76.41  28.5   repeaters
8    0.489% 30.78, 62.91   31.9   sample input clock leaf and registers
9    0.487% 236.47, 76.41  19.6   tile_clock_driver_4, repeaters
10   0.483% 47.57, 76.41   16.8   tile_clock_driver_0, column sum registers
==== ====== ============== ====== ===================================================

The top's drop had three causes. The west end of the spine holds the clock
root by the core_clk port (39 uW in six buffers) and the sample input, at the
die edge and 41 um from the nearest VDD feed, because the middle-row bump of
that column is VSS. The east end holds 266 output drivers beyond the last VSS
via stack, 35 um from the nearest VSS feed (worst VSS 0.623%). Along the
spine's north edge the tile halo cut the M6 pair nearest the north row, so
the repeaters and tile clock drivers of the top 4.5 um of the spine were fed
through the 0.12 um M5 straps alone.

2 Changes
=========

Each change was judged by ``signoff run --only power,ir,slack`` (with
``clocks,electrical`` at the tile) on the routed database, and kept because
both rails' drop fell with timing closed.

Tile:

a. Clock leaves drive at most 20 flops within 12 um, through BUFx6f cells
   (95 leaves in place of 44).
b. M6 straps at half the pitch (2.7 um) over the register band.
c. M5 straps, which carry the rails' via stacks, at 2.7 um in place of 5.4.

Top (on the new tile):

d. M8 and M9 straps 2.0 um wide on a 6.0 um pitch, in place of 1.6 um on
   6.4 um. Wider straps break the layers' width limit of 2.0 um, and 1.0 um
   is their spacing at that width (0.8 um gave 177 router markers).
e. M5 straps at 2.7 um and M7 straps at 5.4 um in the spine and channels.
f. One M6 pair along the spine's north edge, 0.54 um below the tile halo.

The figures of each step are given in this table (SS setup and FF hold in
mode func; drop at the virus power).

========================= =========== =========== =========== =========== =========
Step                      VDD drop    VSS drop    Setup (ps)  Hold (ps)   Power
========================= =========== =========== =========== =========== =========
tile, before              0.363%      0.329%      +36.5       +11.1       5.87 mW
tile, a                   0.289%      0.305%      +36.7       +11.1       5.98 mW
tile, a and b             0.236%      0.256%      +38.6       +11.1       5.99 mW
tile, a to c              0.153%      0.169%      +32.0       +11.1       5.99 mW
top, before               0.783%      0.623%      +49.2       +3.2        57.3 mW
top, new tile, old grid   0.714%      0.642%      +37.8       +2.5        58.2 mW
top, d                    0.604%      0.451%      +65.9       +2.7        58.5 mW
top, e                    0.673%      0.428%      +31.3       +3.1        58.5 mW
top, d to f               0.525%      0.300%      +52.1       +5.7        58.5 mW
========================= =========== =========== =========== =========== =========

The remaining worst place of the tile is the root buffer of its tree
(clkbuf_0_core_clk, BUFx12) in the middle of the register band, 1.07 mV.
The top's is still the west end of the spine by the clock port, where no VDD
bump is nearer than 41 um.

3 Whole sign-off runs after
===========================

Both levels were then taken through the whole sign-off on the new routed
databases (commit ``3b1a9f7``, with ``--record``): ``SIGNOFF PASS eq_tile``
(27 passed, 9 min 47 s) and ``SIGNOFF PASS eq_top`` (29 passed, 22 min 21 s).
The maps of these runs are ``eq_tile_ir_VDD.png``, ``eq_tile_ir_VSS.png``,
``eq_top_ir_VDD.png`` and ``eq_top_ir_VSS.png``.

.. code-block:: text

   PASS  ir           2 of 2 items passed, 518 s       (eq_tile)
   drop/VDD  0.15271 % (at most 0.6), 1.07 mV at clkbuf_0_core_clk (40.284, 5.67)
   drop/VSS  0.16914 % (at most 0.6), 1.18 mV at clkbuf_0__01110_ (32.454, 6.48)
   drop/VDD  0.525 % (at most 1.8), 3.67 mV at input8406 (1.971, 58.59)
   drop/VSS  0.29971 % (at most 1.8), 2.1 mV at tile_trunk_root (1.998, 58.86)
   SIGNOFF PASS eq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS eq_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The figures before and after are given in this table. Slacks are the
sign-off's, hold at FF; the levels' sum is ``make ir-total``; the SLVT share is
``make vt-mix-final``.

=================================== ================== ==================
Figure                              Before             After
=================================== ================== ==================
Tile drop, VDD and VSS              0.363%, 0.329%     0.153%, 0.169%
Tile drop at the worst clock buffer 0.363% (leaf, x12) 0.153% (root, x12)
Top drop, VDD and VSS               0.783%, 0.623%     0.525%, 0.300%
Top drop at the worst clock buffer  0.783% (root)      0.525% (trunk root)
Both levels at 1.25 times the power 1.43%              0.847%
Tile setup, func and shift, SS      +36.5, +1879 ps    +31.9, +1742 ps
Tile setup, func and shift, FF      +119.7, +2152 ps   +119.4, +2079 ps
Tile hold, SS and FF                +28.0, +11.1 ps    +28.2, +11.1 ps
Top setup, func and shift, SS       +49.2, +320.5 ps   +52.1, +305.6 ps
Top setup, func and shift, FF       +339.6, +633.3 ps  +336.0, +625.0 ps
Top hold, SS and FF                 +18.4, +3.2 ps     +17.7, +5.7 ps
Power, virus, whole design at TT    57.3 mW            58.5 mW
Tile placed cells, area             12,278, 1,561 um2  12,504, 1,583 um2
Top placed cells, area              16,025, 2,111 um2  16,816, 2,127 um2
SLVT share, tile and top            31.1%, 6.2%        15.6%, 16.0%
=================================== ================== ==================

Hold is the same in both modes at each level. The tile gained 226 cells (51
of them clock leaves) and 22 um2, and its power rose by 2%. Every change was
kept.

4 Not checked
=============

The drop is static, at the average power of the virus run without glitches,
as the sign-off computes it. The top's analysis gives each tile one node at
its pins, so the drop along a tile's pin straps is not seen at the top, and
``make ir-total`` adds the top's worst place to the tile's worst, which is on
the safe side. Current density is not judged, since the kit has no limits for
it. The change of the tile's grid was not tried in steps other than the
order a, b, c, and the top's M6 pair was not tried alone.
