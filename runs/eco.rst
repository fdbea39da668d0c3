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
``signoff/eq_top_eco.toml`` on its result in the release 1.2 run at commit
``fdd70bb`` (run 33 of ``runs.rst``, ``release.rst``), whose figures are
recorded in ``signoff.csv``. Release 1.2's first run, at which the ECO'd
top missed its goal on rerouted nets, is run 30.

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

The stages and their wall times in ``make eco-final`` on 8 threads, with
nothing else running, are given in this table. Each stage saves its
database, and the build redoes a stage only when the content of its inputs
changes.

========================= ======== ==================================================================
Stage                     Time     Result
========================= ======== ==================================================================
synthesis, patched RTL    2 s      eq_quality_monitor kept whole: 701 cells, 112 of them flip-flops
edits                     1 s      801 cells: the unit's 701, 42 of the top (MONITOR, its gate and
                                   decode), 8 output taps, 50 of the written read patch; 846 nets
1 netlist                 5 s      edits on the start; the start's clock spread measured on its
                                   own parasitics
proof                     53 s     ECO netlist equal to the patched RTL, scan held off
2 place                   1 s      start cells locked, fill out, new cells placed, unit fenced east;
                                   49 cells moved clear of start wires
3 scan                    1 s      119 flip-flops over the four core_clk chains that pass the east
                                   end, 271 to 274 long
4 clock                   1 s      67 clock pins on leaves, 2 gates, 8 new clock buffers
5 route                   40 s     1,077 nets in two rounds of held routing (858 new, 13 start nets
                                   released), no router marker
6 repair                  68 s     83 cells on extracted wires; 270 nets in two rounds of held
                                   routing (1 start net released)
6 repair, second round    49 s     3 buffers for the slew that the first round's routes left; 17 nets
7 finish                  15 s     fill, checks, netlist, SPEF; setup +51.7 ps, hold +5.4 ps FF
GDS                       26 s     tile merged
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

Start wires stay where they are (section 2.3), so a new cell must not stand
where one of them would short its M1 or its M2 obstruction (the scan
flip-flops have one), or would cover every M2 track over one of its pins.
After legalization, each new cell in that position moves to the nearest free
site within four rows and 6 um, inside its fence, where no start wire is in
its way and each pin keeps two free M2 tracks. 49 cells moved, and none was
left without such a site.

Each new flip-flop goes to the chain where it adds the least wire, while that
chain stays within 274 flip-flops, and each chain takes its new flip-flops
as one run, ungated ones first, between two neighbours, through a buffer
beside the neighbour that gave up its scan input. Without that buffer the
start net at that input carried the wire to the run, and a start path of the
tap update lost 15.7 ps. The unit thus fills the chains that pass the east
end. Spreading the flip-flops evenly over all seven chains, as release 1.2
first did, ran scan wires of up to 340 um along the spine, and repair
buffered each of them several times. The chain table
(``reports/scan_chains.rpt``) is given in this table.

======= ======== ======== ==============================================
Chain   Flops    Added    First flip-flop
======= ======== ======== ==============================================
32      243      0        u_sample_in.input_data[83]
33      243      0        u_tap_broadcast.column_taps[17]
34      244      0        u_gradient_sum.column_sum[169]
35      271      28       u_tap_update.g_tap[0].value[11]
36      274      30       u_gradient_sum.total[9]
37      274      31       u_gradient_sum.column_sum[246]
38      274      30       u_gradient_sum.column_sum[329]
======= ======== ======== ==============================================

New flip-flops hang on the nearest leaves of the core register tree that lie
within 20 um, take at most four new pins each and clock early, or on a new
leaf buffer. Each new clock gate stands in for a leaf buffer; the result
registers' gate (45 flip-flops) drives three buffers of its own and stands in
for the branch buffer above as well. The start's core_clk flip-flops are
clocked between 313.6 and 323.9 ps at SS on its own parasitics. On the ECO'd
top the new flip-flops are clocked between 305.3 and 337.2 ps; 7 of the 119
lie before the start's earliest, by at most 8.3 ps, and 52 after its latest,
by at most 13.3 ps (``reports/new_clock_pins.rpt``). Before the held routing
of section 2.3, 37 lay outside, by at most 10.1 ps. Tries with fewer pins a
leaf, more new leaf buffers or other places for the gates moved that count
between 37 and 58 and did not bring every flip-flop inside.

2.3 Routing and repair
----------------------

The router moves start wires beside the ones that it lays, even where they
are fixed or dont_touch; in release 1.2's first run it moved 366 of them.
Routing is therefore held. Each routing stage takes out the wires of the
nets that it changed and writes its database as DEF. ``scripts/def_hold.py``
turns every other net into a special net with the same shapes, the router
lays the changed nets around them in a scratch design, and their wiring is
spliced back into the stage's DEF, which is read into the stage's database.
After each stage the DEF text of every held net is compared with the
stage's input, and must be equal (``reports/*_held.rpt``); ``make
held-nets-bad`` compares the repair's database against the routing stage's
list, which lacks the repair's nets, and fails.

A held wire cannot give way. Start nets whose wires a new cell's M1, M2
obstruction or pin access needs are released before the first round (7
nets), and a round that leaves router violations releases the held nets
that the violations name, or that lie within 0.3 um of a violation between
two routed nets, to the next round. The routing stage took two rounds: 14
violations at M2 pins of the new cells released 6 more start nets, and the
second round was clean.

Repair works on the extraction that the sign-off uses, with every start cell
held, and with buffers allowed only on new nets and on start nets that reach
a new cell. The layout tool's noise cures, which buffer nets among the
hardened tiles for sharper edges than any sign-off limit asks, are off
(``tools/eco_repair.tcl``): with them the first repair added 222 cells.
Without them the monitor's limit register, which drives 56 compare gates,
was left unbuffered, missed setup by 146 ps, and setup repair set that cone
apart as too far behind and changed nothing; new nets are therefore held to
a fanout of 20. Setup is aimed 50 ps past zero, which sizing reaches, and
slew keeps the flow's 20% margin. The first round found 56 slew, 38
capacitance and 15 fanout violations and added 74 buffers and 9 hold
buffers. Its routes ran longer than its estimates and left one pin of the
read patch 31 ps over the slew limit, which a second round mended with three
buffers.

3 Frozen start
==============

The sign-off's ``frozen`` check compares the final layout with the start's
DEF and keeps ports, pins, pin order, outline and placement. Its figures and
the ECO's own targets are given in this table.

========================= ============== ========
Figure                    Target         Measured
========================= ============== ========
cells_added               at most 1,200  899
nets_rerouted             at most 1,200  1,164
cells_resized             0              0
cells_moved               0 (kept)       0
cells_removed             0 (kept)       0
========================= ============== ========

Both goals are met. The sign-off counts a net as rerouted when its wire
differs from the start's or when the start has no such net. Of the 1,164,
944 are new nets, 206 are start nets that gained or lost a pin (the scan,
clock, reset, address and enable nets that the new cells join, the read
hold's inputs and the 137 output nets that the unit reads), and 14 are start
nets that the held routing released (section 2.3). Release 1.2's first run
had 1,657: 1,083 new nets, 208 start nets with new pins, and 366 start wires
that the router moved. Each attempt is given in this table.

===================================================== =========== ============= ===================
Attempt                                               Cells added Nets rerouted Note
===================================================== =========== ============= ===================
first places at the mean of each cell's connections   1,533       not judged    unit spread over
                                                                                the spine, repair
                                                                                added 740
fence and global placement, a tap on every output bit 1,258       not judged    1,210 nets routed
                                                                                before repair
fence at 40 um, taps on weak inverters alone          1,038       1,657         release 1.2's
                                                                                first run
the same, other start nets held dont_touch in routing (as above)  1,382 after   1,383 without the
                                                                  routing       hold; the router
                                                                                still moved 313
the unit synthesized for area                         708 in the  (not laid     no gain
                                                      unit        out)
the router told to lay held nets first and move them  (as above)  1,340 after   the router still
last                                                              routing       moved 277
scan by nearest chain, noise cures off, held routing  876         1,193         68 start nets
                                                                                released
new cells moved clear of start wires, fanout 20       896         1,160         whole sign-off run
                                                                                (runs.rst, run 32)
the same and a second repair round                    899         1,164         this run
===================================================== =========== ============= ===================

4 Frozen top against the ECO'd top
==================================

The frozen top is that of release 1.1 (whole sign-off run of the same
layout, ``release.rst``); the ECO'd top is that of this run. Slacks are the
sign-off's worst over both modes.

============================== ============ ============
Figure                         Frozen       ECO'd
============================== ============ ============
Setup slack, SS                +90.3 ps     +51.7 ps
Setup slack, TT                +319.4 ps    +284.7 ps
Setup slack, FF                +361.7 ps    +340.3 ps
Hold slack, SS                 +16.7 ps     +15.9 ps
Hold slack, TT                 +14.3 ps     +12.2 ps
Hold slack, FF                 +7.7 ps      +5.4 ps
Placed cells                   16,026       16,925
Hold buffers                   1,432        1,441
Virus power, whole design, TT  58.40 mW     58.64 mW
Static drop, top, VDD          0.560%       0.560%
============================== ============ ============

5 Paths through the new logic
=============================

The five worst paths through a new cell were read in flat timing of the
ECO'd top with its eight tiles, on the sign-off's netlists and parasitics
(``make eco-paths``, service mode, release 1.2 run of ``release.rst``).
Setup at SS is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.running_count[1]           u_quality_monitor.lowconf[28]         +51.7 ps
2     u_output_assembly.dec_soft[80]               u_quality_monitor.stage_count[4]      +51.8 ps
3     u_output_assembly.dec_soft[80]               u_quality_monitor.stage_count[5]      +53.1 ps
4     u_quality_monitor.running_count[1]           u_quality_monitor.running_count[28]   +54.2 ps
5     u_output_assembly.dec_soft[80]               u_quality_monitor.stage_count[2]      +62.7 ps
===== ============================================ ===================================== ========

The first and fourth are the window sum's 29-bit adder: five full adders'
carries, then an OR tree and a chain of NAND and NOR gates to bit 28 of
LOWCONF and of the running count. The running count's flip-flop hangs on a
new leaf buffer and is clocked at 327.3 ps at SS; LOWCONF sits behind the
result registers' gate and is clocked at 276.6 ps, so the path has 50.7 ps
less than a cycle, of which the common part of the two clock paths gives
back 34.6 ps. The second, third and fifth start at a start flip-flop of the
output register (a soft bit of the decided symbols) and run through its
new tap, the compare with the limit and the population count's full adders
into the stage count. The limit register now drives its compares through
buffers at a fanout of 20 (section 2.3), so it no longer leads, as it did in
release 1.2's first run (+39.1 ps). The worst setup slack of the whole top
is the first of these, so the top's setup at SS fell from +90.3 ps to
+51.7 ps. The crossings from the held request into the read hold, which
the written patch lengthens, stay at +285.4 ps and more against their bound.

Hold at FF is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.running_count[27]          u_quality_monitor.running_count[25]   +11.2 ps
                                                   (SI)
2     u_quality_monitor.running_count[28]          u_quality_monitor.running_count[24]   +12.0 ps
                                                   (SI)
3     u_quality_monitor.block_count[16]            u_quality_monitor.code[3] (SI)        +12.1 ps
4     u_quality_monitor.lowconf[16]                u_quality_monitor.lowconf[13] (SI)    +12.4 ps
5     u_quality_monitor.clear                      u_quality_monitor.running_count[13]   +12.4 ps
                                                   (SI)
===== ============================================ ===================================== ========

All five are scan shifts inside a run of new flip-flops, timed in the
service mode too because the scan enable is not held there. Each launches
from a flip-flop clocked at about 180 ps at FF and captures at one clocked
26 to 32 ps later, on another leaf, with no logic between, and hold repair
padded them to at least 11 ps.

The top's worst hold at FF, +5.4 ps, is not in the new logic but on start
cells: the scan shift from ``u_tap_update.g_tap[8].value[17]`` into
``u_reg_block.level[5]``. The MONITOR register's new clock gate hangs on
the branch net ``clknet_4_2__f_core_clk``, which feeds the start leaves 4,
5 and 6, and that net was routed again with its new pin. At FF the capture
leaf (``clkbuf_leaf_5_core_clk``) now switches 11.0 ps later than on the
frozen top (198.0 against 187.0 ps) and the launch leaf 2.5 ps later, so
the path went from +14.0 to +5.4 ps. These figures come from flat timing of
that one path at FF on both tops of the release 1.2 run, with the sign-off's
netlists and parasitics: the design as ``flow/flat/timing.tcl`` reads it,
then ``report_checks -path_delay min -from`` the one flip-flop ``-to`` the
other, run for this record outside ``make``. Release 1.1's worst hold at FF, +7.7 ps, is the register port's
input ``reg_wdata[1]`` into the register bridge, which reads +7.2 ps on
the ECO'd top.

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

- The clock arrivals of 7 new flip-flops lie before the start's spread and
  of 52 after it, as section 2.2 gives.
- The five paths of each table in section 5 were read in flat timing; no
  other path of the new logic was read by hand.
- The repair ran without the layout tool's noise cures, and no crosstalk
  analysis was run on the new nets (section 2.3).
- Held clock nets kept the LEF's spacing from new wires, not their
  non-default rule's double spacing (section 2.3).
