.. ============================================================================
.. eco.rst
.. Release 1.2: the link-quality monitor as an ECO on the routed top
.. ============================================================================

==============================================================
Run: the link-quality monitor as an ECO on the routed top
==============================================================

Release 1.2 adds the link-quality monitor (MONITOR, LOWCONF and WINDOWS, ID
revision 2) to the routed top of release 1.1. The frozen design keeps its
RTL, testbench, model and scripts, and the build makes its database as
before. The ECO is a chain of scripted stages on that database
(``flow/eq_top_eco/``), and its RTL and test changes are patches in ``eco/``
that the build applies to a copy under ``build/eco/src``. The figures below
come from ``make eco-final`` and the whole sign-off run of
``signoff/eq_top_eco.toml`` on its result, recorded in ``signoff.csv``
(run 30 of ``runs.rst``).

1 Start
=======

The start is the frozen top's routed database (``10_finish.odb``) as the build
makes it. ``make eco-start`` compares the build's files with release 1.1's
hand-off manifests, which are kept in ``eco/release_1.1/``.

.. code-block:: text

   same eq_top.gds: 37a7a8268a0e09edede51cda1a99f3d8cb2124433392bf6c646eecf8ab55291f
   same eq_tile.gds: 209c24025edabe0a5aabef66c7fcab3944d24baac79e8cd284734ecdcf1dd2af
   same eq_tile.lef, eq_tile_SS.lib, eq_tile_TT.lib, eq_tile_FF.lib
   record build/eq_top/layout/10_finish.odb: 00a5329901fa173a6786e43af1f49f4f8a92176fd5de14d83c15eb94991f5c4c
   record build/eq_top/layout/10_finish.def: 4ca45634ef591f0423fd21566c3d234d86e4e225d5ff5c66e13787c2a9b62ee1
   RELEASE MATCH PASS: 6 compared, 0 failed

The manifests hold no entry for the database itself, so its SHA-256 and that
of its DEF are recorded. ``make eco-start-bad`` offers the top's GDS as the
tile's and fails.

2 Stages
========

The stages and their wall times in ``make eco-final`` on 8 threads are given
in this table. Each stage saves its database, and the build redoes a stage
only when the content of its inputs changes.

========================= ======== ==================================================================
Stage                     Time     Result
========================= ======== ==================================================================
synthesis, patched RTL    2 s      eq_quality_monitor kept whole: 701 cells, 112 of them flip-flops
edits                     1 s      801 cells: the unit's 701, 42 of the top (MONITOR, its gate and
                                   decode), 8 output taps, 50 of the written read patch; 846 nets
1 netlist                 63 s     edits on the start; the start's clock spread measured on its
                                   own parasitics
proof                     55 s     ECO netlist equal to the patched RTL, scan held off
2 place                   1 s      start cells locked, fill out, new cells placed, unit fenced east
3 scan                    1 s      119 flip-flops over the seven core_clk chains, 257 to 261 long
4 clock                   1 s      67 clock pins on leaves, 2 gates, 8 new clock buffers
5 route                   10 s     1,069 nets routed (861 new), no overflow, no router marker
6 repair                  23 s     222 cells on extracted wires; 478 nets routed again
7 finish                  16 s     fill, checks, netlist, SPEF; setup +39.1 ps, hold +7.0 ps FF
GDS                       28 s     tile merged
========================= ======== ==================================================================

2.1 ECO netlist
---------------

The patched RTL is synthesized with the unit kept whole, so its 701 cells
come over as they are, under the instance name ``u_quality_monitor``. The
plan estimated about 600. The top's new registers (MONITOR and its clock
gate) come with the gates between them and the registers, gates and ports
that the start already holds. Combinational cells of the two netlists never
pair by name. The written patch (``eco/read_patch.v``, 50 cells) sits in
front of the bridge's 29 read-hold flip-flops: it ORs in the unit's read data
and MONITOR's read-back, and gives the ID's revision 2. Eight of the 145
output bits that the unit reads start at a weak inverter (INVxp33) that was
sized for the port's buffer alone; each of those gets a new inverter on the
same input, and the other 137 are taken where the port's buffer starts.

``make eco-equiv`` proves the ECO netlist equal to the patched RTL before any
layout step (``EQUIVALENCE PASS: eq_top``, 55 s). ``make eco-equiv-bad``
swaps the patch's outputs of bits 9 and 10 and fails (``NOT-EQUIVALENT (exit
1)``).

2.2 Placement, scan and clock
-----------------------------

Every start cell is locked and the fill is taken out of the rows. Global
placement moves the new cells alone towards their drivers and loads, and the
unit is fenced into the east guide of the output register, 40 um from the
east core edge. Legalization keeps a site free at each side of a new cell.
The fill goes back in the finish stage.

A first try placed each cell at the mean of its connections. The unit's
window sum and read logic followed the read data to the middle of the spine,
so the unit lay over 200 um, and repair added 740 cells against the goal of
1,200 in all. The fence and the placer took repair to 209 to 222 cells.

Each chain takes its new flip-flops as one run, ungated ones first, between
two neighbours, through a buffer beside the neighbour that gave up its scan
input. Without that buffer the start net at that input carried the wire to
the run, and a start path of the tap update lost 15.7 ps. The chain table
(``reports/scan_chains.rpt``) is given in this table.

======= ======== ======== ==============================================
Chain   Flops    Added    First flip-flop
======= ======== ======== ==============================================
32      257      14       u_sample_in.input_data[83]
33      261      18       u_tap_broadcast.column_taps[17]
34      261      17       u_gradient_sum.column_sum[169]
35      261      18       u_tap_update.g_tap[0].value[11]
36      261      17       u_gradient_sum.total[9]
37      261      18       u_gradient_sum.column_sum[246]
38      261      17       u_gradient_sum.column_sum[329]
======= ======== ======== ==============================================

New flip-flops hang on the nearest leaves of the core register tree that lie
within 20 um, take at most four new pins each and clock early, or on a new
leaf buffer. Each new clock gate stands in for a leaf buffer; the result
registers' gate (45 flip-flops) drives three buffers of its own and stands in
for the branch buffer above as well. The start's core_clk flip-flops are
clocked between 313.6 and 323.9 ps at SS on its own parasitics. On the ECO'd
top the new flip-flops are clocked between 316.8 and 334.0 ps; 37 of the 119 lie
after the start's latest, by at most 10.1 ps
(``reports/new_clock_pins.rpt``). Tries with fewer pins a leaf, more new
leaf buffers or other places for the gates moved that count between 37 and
58 and did not bring every flip-flop inside.

2.3 Routing and repair
----------------------

Every net with a pin on a new cell is taken out and routed again inside one
incremental session, then detailed routing runs on the whole layout and lays
only what lacks wire. The first call left no marker. Repair works on the
extraction that the sign-off uses, with every start cell held, and with
buffers allowed only on new nets and on start nets that reach a new cell. It
found 65 slew, 28 capacitance and 64 long-wire violations, and added 212
buffers and 10 hold buffers, none on the setup repair.

3 Frozen start
==============

The sign-off's ``frozen`` check compares the final layout with the start's
DEF and keeps ports, pins, pin order, outline and placement. Its figures and
the ECO's own targets are given in this table.

========================= ============== ========
Figure                    Target         Measured
========================= ============== ========
cells_added               at most 1,200  1,038
nets_rerouted             at most 1,200  1,657
cells_resized             0              0
cells_moved               0 (kept)       0
cells_removed             0 (kept)       0
========================= ============== ========

The goal on rerouted nets is missed, and ``signoff/pending`` lists it. The
sign-off counts a net as rerouted when its wire differs from the start's or
when the start has no such net. Of the 1,657, 1,083 are new nets, 208 are
start nets that gained or lost a pin (the scan, clock, reset, address and
enable nets that the new cells join, the read hold's inputs and the 137
output nets that the unit reads), and 366 are start nets that the router
moved to make way. The first two alone come to 1,291, above the goal,
because the unit synthesizes to 701 cells against the plan's 600. Each
attempt is given in this table.

===================================================== =========== ============= ===================
Attempt                                               Cells added Nets rerouted Note
===================================================== =========== ============= ===================
first places at the mean of each cell's connections   1,533       not judged    unit spread over
                                                                                the spine, repair
                                                                                added 740
fence and global placement, a tap on every output bit 1,258       not judged    1,210 nets routed
                                                                                before repair
fence at 40 um, taps on weak inverters alone          1,038       1,657         this run
the same, other start nets held dont_touch in routing (as above)  1,382 after   1,383 without the
                                                                  routing       hold; the router
                                                                                still moved 313
the unit synthesized for area                         708 in the  (not laid     no gain
                                                      unit        out)
===================================================== =========== ============= ===================

4 Frozen top against the ECO'd top
==================================

The frozen top is that of release 1.1 (whole sign-off run of the same
layout, ``release.rst``); the ECO'd top is that of this run. Slacks are the
sign-off's worst over both modes.

============================== ============ ============
Figure                         Frozen       ECO'd
============================== ============ ============
Setup slack, SS                +90.3 ps     +39.1 ps
Setup slack, TT                +319.4 ps    +301.8 ps
Setup slack, FF                +361.7 ps    +349.2 ps
Hold slack, SS                 +16.7 ps     +16.5 ps
Hold slack, TT                 +14.3 ps     +12.7 ps
Hold slack, FF                 +7.7 ps      +7.0 ps
Placed cells                   16,026       17,064
Hold buffers                   1,432        1,442
Virus power, whole design, TT  58.40 mW     58.64 mW
Static drop, top, VDD          0.560%       0.561%
============================== ============ ============

5 Paths through the new logic
=============================

The five worst paths through a new cell were read in flat timing of the
ECO'd top with its eight tiles, on the sign-off's netlists and parasitics
(``make eco-paths``, service mode). Setup at SS is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.limit[1]                   u_quality_monitor.stage_count[4]      +39.1 ps
2     u_quality_monitor.limit[1]                   u_quality_monitor.stage_count[5]      +40.9 ps
3     u_quality_monitor.running_count[1]           u_quality_monitor.lowconf[28]         +53.7 ps
4     u_quality_monitor.running_count[1]           u_quality_monitor.running_count[28]   +55.7 ps
5     u_quality_monitor.limit[1]                   u_quality_monitor.stage_count[3]      +64.2 ps
===== ============================================ ===================================== ========

The first is the compare stage. Each bit of the limit drives 48 compares,
through two buffers of repair (fanout 48 each), and the population count's
full adders then add up the low symbols of the block. The limit's
flip-flop hangs on a new leaf buffer and the count's on a start leaf. The third and fourth are the window sum's 29-bit carry chain into
LOWCONF and into the running count. The worst setup slack of the whole top is
the first of these, so the top's setup at SS fell from +90.3 ps to +39.1 ps.
The crossings from the held request into the read hold, which the written
patch lengthens, stay at +238.7 ps and more against their bound.

Hold at FF is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.limit[1]                   u_quality_monitor.limit[0] (SI)       +7.0 ps
2     u_quality_monitor.lowconf[14]                u_quality_monitor.windows[13] (SI)    +11.8 ps
3     u_quality_monitor.clear                      u_quality_monitor.running_count[13]   +12.7 ps
4     u_quality_monitor.lowconf[16]                u_quality_monitor.lowconf[13] (SI)    +12.9 ps
5     u_quality_monitor.running_count[8]           u_quality_monitor.code[3] (SI)        +13.1 ps
===== ============================================ ===================================== ========

Four of the five are scan shifts inside a run of new flip-flops, timed in the
service mode too because the scan enable is not held there. The first shifts
from a flip-flop on a new leaf buffer (179.1 ps at FF) into one on a start
leaf (212.5 ps), so the capture is 33 ps later with no logic between, and
hold repair padded it to the 6 ps margin. The third is the clear into the
running count, a short path between two leaves. The top's worst hold is the
first of these, +7.0 ps, against +7.7 ps before the ECO.

6 Picture
=========

The ECO'd top is shown with its new cells in red: the unit in the east
guide, the MONITOR register and the read patch by the register block in the
middle of the spine, and the clock and repair buffers between them.

.. image:: release_1.2_eq_top_eco.png

The east end is shown at a larger scale.

.. image:: release_1.2_eq_top_eco_window.png

7 Not checked
=============

- The clock arrivals of 37 new flip-flops lie after the start's spread, as
  section 2.2 gives.
- The five paths of section 5 were read in flat timing; no other path of the
  new logic was read by hand.
