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
that the build applies to a copy under ``build/eco/src``. Release 1.2.1
changes two of the stages so that the start's clock tree keeps what release
1.1 gave it: its non-default rule's spacing, and its branches, which no
longer gain a pin (sections 2.4 and 2.5). Release 1.2.2 adds two gates that
stop the register bridge's handshake after reg_rst_n falls, repairs setup
by sizing alone, and reads constraints of its own that keep scan_en's hold
check at the reg_clk flip-flops (sections 2.1, 2.3 and 2.6).

The figures below come from ``make eco-final`` and the whole sign-off run of
``signoff/eq_top_eco.toml`` on its result in the release 1.2.2 run at commit
``3e7cc22`` (run 35 of ``runs.rst``, ``release.rst``). The ECO'd DEF and GDS
of that run equal, byte for byte, those of a build of the same commit in the
working folder, on which ``make eco-paths`` and the pictures were made.
Release 1.2.1's figures come from its release run at commit ``7546f6b`` (run
34), where the tries of section 2.5 are also given, and release 1.2's from
its release run at commit ``fdd70bb`` (run 33).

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

The stages of the release 1.2.2 run on 8 threads, with the tile's sign-off
not yet started, are given in this table, with wall times read from the
times of the stage logs. Each stage saves its database, and the build redoes
a stage only when the content of its inputs changes.

========================= ======== ==================================================================
Stage                     Time     Result
========================= ======== ==================================================================
synthesis, patched RTL    2 s      eq_quality_monitor kept whole: 702 cells, 112 of them flip-flops
edits                     1 s      805 cells: the unit's 702, 43 of the top (MONITOR, its gate and
                                   decode), 8 output taps, 50 of the read patch and 2 of the bridge
                                   patch; 852 nets, 35 pins patched
1 netlist and proof       75 s     edits on the start; the start's clock spread measured on its
                                   own parasitics; ECO netlist equal to the patched RTL, scan held
                                   off
2 place                   1 s      start cells locked, fill out, new cells placed, unit fenced east;
                                   46 cells moved clear of start wires, 2 without a clear site
3 scan                    1 s      119 flip-flops over the four core_clk chains that pass the east
                                   end, 271 to 274 long
4 clock                   1 s      2 gates and 2 copies, 7 new leaf buffers, all on start leaf nets
5 route                   96 s     1,079 nets in two rounds of held routing (15 start nets
                                   released), 1,746 rule blockages, no router marker
6 repair                  38 s     100 cells on extracted wires (75 for slew, load and fanout, 25
                                   hold buffers), 37 resized for setup; 304 nets in one round
6 repair, second round    58 s     31 cells resized for setup and 2 buffers for slew; 101 nets in
                                   two rounds, one start net released
7 finish                  31 s     fill, checks, netlist, SPEF; setup +8.7 ps, hold +7.0 ps FF on
                                   the flow's extraction
GDS                       9 s      tile merged
========================= ======== ==================================================================

2.1 ECO netlist
---------------

The patched RTL is synthesized with the unit kept whole, so its 702 cells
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

A second written patch (``eco/bridge_patch.v``, 2 cells) masks the bridge's
handshake with the first plain stage of the reg_clk reset synchronizer. An
AND2 takes ``reg_req`` behind the buffer that the port drives and feeds that
buffer's two loads, and an OR2 takes the acknowledge synchronizer's QN
output and feeds its four loads, the scan input of the next flip-flop left
on the QN. Both bind to their nets by the start's register names and the
loads of each net. A first try joined the AND2 to the port's net ahead of
its buffer, and the sign-off's electrical check failed on ``port_buffers``
for ``reg_req``.

``make eco-equiv`` proves the ECO netlist equal to the patched RTL before any
layout step (``EQUIVALENCE PASS: eq_top``). ``make eco-equiv-bad``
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
its way and each pin keeps two free M2 tracks. 46 cells moved, and 2 found
no such site and stayed, so the held routing released start nets round
them (section 2.3).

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

Every new flip-flop is clocked one stage below a start leaf, so that no
branch of the start tree gains a pin (section 2.5). Each new clock gate hangs
on the start leaf net within 20 um that clocks earliest for its distance
(0.3 ps a um), and the result registers' gate (45 flip-flops) drives 15 of
them and has a copy of itself, on its own leaf, for each further 15. The
other 67 flip-flops go, in groups of up to 10 by place, to 7 new leaf
buffers, each hung the same way on a start leaf net and placed beside that
leaf's buffer, so that the leaf's own flip-flops see little more wire.
Leaves that carry the clock rule take no new pin. Three start leaves gained
pins: ``clknet_leaf_48_core_clk`` (the MONITOR register's gate),
``clknet_leaf_72_core_clk`` (3) and ``clknet_leaf_73_core_clk`` (7).

The start's core_clk flip-flops are clocked between 313.6 and 323.9 ps at SS
on its own parasitics. On the ECO'd top the new flip-flops are clocked
between 351.6 and 371.0 ps, every one of the 119 after the start's latest,
by 27.7 to 47.1 ps (``reports/new_clock_pins.rpt``). Release 1.2.1 had 352.2
to 368.6 ps. In release 1.2, with
pins on start leaves and gates on branches, they lay between 305.3 and
337.2 ps, 7 before the start's earliest by at most 8.3 ps and 52 after its
latest by at most 13.3 ps.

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
obstruction or pin access needs are released before the first round, and a
round that leaves router violations releases the held nets that the
violations name, or that lie within 0.3 um of a violation between two routed
nets, to the next round. Held clock nets are never released. The routing
stage took two rounds: 8 violations at M2 pins of the new cells released 4
start nets, and the second round was clean.

Held nets that carry the clock tree's non-default rule keep its spacing
(section 2.4). Special wiring carries no rule, so the scratch design holds,
round each wire and via of such a net, a blockage grown by the rule's
spacing less the LEF's (0.018 um on M1 to M3, 0.024 um on M4 and M5, 0.032
um on M6 and M7), which the router spaces from as from a wire of the
layer's width (1,746 blockages in the routing stage). The blockages are not
spliced back. The router's own check reports each of them as a short with
the held net that it covers; those reports lie in the scratch design alone
and are not counted, while every violation that names a routed net is. A
first try that counted them released 2,155 start nets. In release 1.2.2 the
routing stage took two rounds, and the first released 15 start nets.

Repair works on the extraction that the sign-off uses, with every start cell
held, and with buffers allowed only on new nets and on start nets that reach
a new cell. The layout tool's noise cures, which buffer nets among the
hardened tiles for sharper edges than any sign-off limit asks, are off
(``tools/eco_repair.tcl``): with them release 1.2's first repair added 222
cells. Without them the monitor's limit register, which drives 56 compare
gates, was left unbuffered, missed setup by 146 ps, and setup repair set
that cone apart as too far behind and changed nothing; new nets are
therefore held to a fanout of 20. Setup is repaired by sizing the new cells
alone, aimed 50 ps past zero (section 2.6), and slew keeps the flow's 20%
margin. The first round found the slew, capacitance and fanout violations
of the new nets and added 75 buffers for them, resized 37 cells for setup
and added 25 hold buffers. Its routes ran longer than its estimates and
left setup at -4.6 ps on the extracted wires, which a second round mended by
resizing 31 cells, with two buffers for slew. Sizing's estimate then read
+51.5 ps, against +8.7 ps on the routes.

The ECO's stages read the frozen top's flow constraints, which its own flow
reads unchanged so that release 1.1 is rebuilt exactly, and then their own
additions (``constraints/eq_top_eco/flow.sdc``), which replace the two hold
exceptions between core_clk and reg_clk. The frozen exceptions take the
whole clocks, and so also remove the hold check of scan_en at the 71 reg_clk
flip-flops of chain 39 and the bridge's two reg_clk clock gates, and that of
test_mode at the four flip-flops of the reset block's reg_clk hold counter.
The ECO's exceptions start at the registers of each clock, as those of the
sign-off's func and shift constraints do, so repair times the hold of these
ports, and the ECO'd top's timing views are written from both files. Every one of those paths meets hold by more than 220 ps, so repair
added nothing for them. The frozen top's clock tree, routing and repair
stages read the narrowed shift constraints too, and ``make eco-start`` still
finds its layout equal to release 1.1's. ``make scan-en-hold`` checks that every
reg_clk scan-enable pin ends a timed hold path from scan_en, in the shift
constraints on both tops and in the ECO's flow constraints. ``make
scan-en-hold-bad`` puts the clock-wide exception back into a copy of the
shift constraints, and fails.

2.4 Clock rule and clock nets
-----------------------------

The clock tree's branches, its root nets and seven of its leaves carry the
non-default rule ``CTS_NDR_0`` (35 nets), which doubles the spacing on every
layer. ``make eco-clock-check`` measures it on the ECO'd top's final DEF
(``scripts/eco_clock_check.py spacing``). For each pair of a shape of a
ruled net and a shape that the ECO laid (the wiring of every net that is new
or whose wiring differs from the start's) on one layer, it counts the pairs
closer than the rule's spacing and gives the worst distance, and it fails
on any. Pairs of two start shapes are counted apart and not judged, and so
are pairs with a tapered path of a ruled net, which takes the default rule
by the DEF's definition. Its figures for release 1.2's ECO'd DEF and for
release 1.2.1's are given in this table.

====== ========= ================= ================= ======== ========
Layer  Rule      Below, 1.2        Below, 1.2.1      Tapered  Start
                 (worst)           (worst)           1.2.1    1.2.1
====== ========= ================= ================= ======== ========
M2     0.036 um  0                 0                 24       333
M3     0.036 um  19 (0.018 um)     0                 0        27
M4     0.048 um  103 (0.024 um)    0                 0        15
M5     0.048 um  44 (0.024 um)     0                 0        12
M6     0.064 um  65 (0.032 um)     0                 0        14
M7     0.064 um  0                 0                 0        5
all              231 (0.018 um)    0                 24       406
====== ========= ================= ================= ======== ========

The check printed these lines in the release 1.2.1 run.

.. code-block:: text

   rule nets: 35, 3079 shapes
   nets laid by the ECO: 1175, 39560 shapes
   layer    rule  below    worst  tapered  start
   M2      0.036      0        -       24    333
   M3      0.036      0        -        0     27
   M4      0.048      0        -        0     15
   CLOCK RULE SPACING PASS: 0 pairs below the rule's spacing
   leaf   clknet_leaf_48_core_clk: 20 pins at the start, 1 gained, 0 lost
   leaf   clknet_leaf_72_core_clk: 12 pins at the start, 3 gained, 0 lost
   leaf   clknet_leaf_73_core_clk: 14 pins at the start, 7 gained, 0 lost
   start clock nets: 170, rerouted: 3
   CLOCK NETS PASS: 0 faults

On release 1.2's DEF the check fails (``CLOCK RULE SPACING FAIL: 231 pairs
below the rule's spacing, worst 0.018 um``). The worst pairs there lie on
``clknet_4_2__f_core_clk``, the branch that the MONITOR register's gate
joined, whose new wires the router laid against held wires. ``make
eco-clock-spacing-bad`` plants a wire one M4 track beside a ruled M4 wire in
a copy of the final DEF, and the check fails on it. Release 1.2 had 104
tapered pairs too, on M2 to M6; release 1.2.1 has 24 on M2, where the ruled
nets' tapered paths reach the pins of their buffers.

The same ECO without the blockages (a build of the same commit with the
held routing's rule option taken out) left 211 pairs below the rule's
spacing, on M3 to M6 with the same worst distances, so the pairs do not come
from the rerouted branches alone. It rerouted 1,172 nets and added 916
cells, against 1,175 and 919 with the blockages: the rule's spacing costs 3
nets and 3 cells. Its flow figures were setup +56.0 ps at SS and hold +6.0
ps at FF, against +53.7 and +6.1 ps.

``scripts/eco_clock_check.py nets`` lists every start clock net whose
wiring the ECO changed, and fails unless each is a leaf (a net whose start
loads are all clock pins of flip-flops or gates) that gained a pin. Release
1.2.1 reroutes three, all such leaves, and release 1.2's DEF fails with four
faults: the branches ``clknet_4_2__f_core_clk``, ``clknet_4_4_0_core_clk``
and ``clknet_5_7__f_core_clk``, which gained gate and leaf buffer pins, and
the leaf ``clknet_leaf_48_core_clk``, which the held routing released with
no new pin. ``make eco-clock-nets-bad`` adds a segment to a branch's wiring
in a copy of the final DEF, and the check fails on it.

2.5 Clock pins on leaves against branches
-----------------------------------------

Release 1.2 hung its new clock gates in the place of a leaf buffer, on the
branch that fed it, and its new leaf buffers on branches too, and gave the
other new flip-flops up to four pins on each start leaf within 20 um. Its
new flip-flops were clocked with the start's (section 2.2), but three
branches were routed again, and the MONITOR gate's branch delayed the leaf
that captures the start path from ``u_tap_update.g_tap[8].value[17]`` into
``u_reg_block.level[5]``. Hanging everything on leaves puts one stage more
below the new flip-flops. The tries are given in this table, each a whole
``make eco-final`` on the same start, with the flow's own figures after the
finish stage.

=========================================== ======== ====== ===== ====== ====== ============
Try                                         Setup SS Hold   Cells Nets   Hold   New flip-
                                                     FF     added        buf.,  flops (ps)
                                                                         first
=========================================== ======== ====== ===== ====== ====== ============
release 1.2: gates and new leaf buffers on  +51.7    +5.4   899   1,164  9      305 to 337
branches, up to 4 pins a start leaf
on leaves, gate buffers in groups of 20, up +88.0    +6.8   1,083 1,347  85     (not kept)
to 4 pins a start leaf
on leaves, the result gate alone drives 45, +55.6    +5.8   964   1,226  78     325 to 394
up to 8 pins a start leaf
as before, gate buffers in groups of 16     +53.0    +5.8   969   1,236  74     325 to 399
no pin on start leaves, gate copies for     +56.1    +5.3   910   1,166  19     352 to 374
groups of 16
as before, new leaf buffers beside their    +53.7    +6.1   919   1,175  25     352 to 369
leaf's buffer (release 1.2.1)
=========================================== ======== ====== ===== ====== ====== ============

With pins on start leaves, the new flip-flops behind the gates and the new
leaf buffers were clocked 25 to 70 ps after those on start leaves. The
running count is copied into LOWCONF, bit for bit, and the scan runs pass
from one kind to the other, so hold repair added 74 to 85 buffers (33 on
LOWCONF's data inputs and 38 on the scan inputs of the new flip-flops), and
the rerouted nets passed the goal of 1,200. With every new flip-flop one
stage below a leaf, they lie within 17 ps of each other and the first hold
repair adds 25. The result gate's 45 flip-flops on one gate were clocked at about
390 ps, with or without buffers of its own; copies of the gate for each 15
bring them to the others. A new leaf buffer placed by its first flip-flop
left up to 20 um of new wire on its start leaf, whose flip-flops then came
later, and the start's worst hold at FF fell to +5.3 ps; placed beside the
leaf's buffer it is +6.1 ps.

Hanging lower puts every new flip-flop 28 to 45 ps after the start's latest,
against 13 ps at most in release 1.2, but it gives back more slack than it
costs, so release 1.2.1 keeps it: the start path into ``u_reg_block.level[5]``
returns to its frozen figure, setup and hold at the top stay at or above
release 1.2's, and cells and nets rise by 20 and 11. The figures of the
sign-off for both are given in this table. The first three rows come from
flat timing at FF of each top with its tiles on its sign-off's netlists and
parasitics (``make start-hold``; release 1.2's from its record in section 5
and from ``make flat-timing``), the last two from the sign-off itself.

The start's own worst hold at FF is a scan shift from
``u_output_assembly.dec_soft[58]`` into ``dec_soft[95]`` (+6.1 ps), whose
capture leaf ``clknet_leaf_73_core_clk`` took a copy of the result gate and
six new leaf buffers. On the frozen top it is the register port's input ``reg_wdata[1]``
into the register bridge (+6.6 ps in flat timing, +7.7 ps in the top's own
sign-off).

=================================================== ============ ============ ============
Figure                                              Frozen       Release 1.2  Release 1.2.1
=================================================== ============ ============ ============
Hold, ``g_tap[8].value[17]`` to ``level[5]``        +14.0 ps     +5.4 ps      +13.9 ps
Worst hold, paths of start cells alone              +6.6 ps      +5.4 ps      +6.1 ps
Worst hold, whole top                               +6.6 ps      +5.3 ps      +6.1 ps
Setup at SS, sign-off                               +90.3 ps     +51.7 ps     +53.9 ps
Hold at FF, sign-off                                +7.7 ps      +5.4 ps      +6.1 ps
=================================================== ============ ============ ============

2.6 Release 1.2.2: the bridge's mask and setup repair
------------------------------------------------------

The bridge's mask changes the patched RTL, and synthesis then gave the unit
702 cells where it gave 701, with other names for the top's copied gates.
The new cells were therefore placed differently, and the count path of the
monitor (``limit[2]`` to ``stage_count[4]``) came out of sizing short of
the 50 ps aim. Setup repair then buffered it, and the rerouted nets passed
the goal. The tries, each a whole ``make eco-final`` from the same start,
are given in this table with the sign-off's figures of ``--only
frozen,goals,slack`` runs on them.

=========================================== ======== ====== ===== ====== =====================
Try                                         Setup SS Hold   Cells Nets   Note
                                                     FF     added
=========================================== ======== ====== ===== ====== =====================
AND2 on the port's net, setup repair with   +89.7    +5.7   1,033 1,301  119 setup buffers for
buffers, 50 ps aim                                                       a miss of 17 ps at
                                                                         the aim
the same, 30 ps aim                         stopped                      112 buffers for a
                                                                         miss of 0.8 ps
setup repair by sizing alone, 50 ps aim     +63.9    +5.7   913   1,180  electrical fails:
                                                                         port_buffers on
                                                                         reg_req
AND2 behind the port's buffer               +8.6     +6.9   920   1,196  release 1.2.2
the same, 80 ps aim                         stopped                      DRT-0073 in held
                                                                         routing
the same, 50 ps aim and a third repair      stopped                      DRT-0073 in held
round                                                                    routing
=========================================== ======== ====== ===== ====== =====================

Sizing alone adds no net, so it keeps the goals, and the released top
meets setup with +8.6 ps at SS, 45.3 ps below release 1.2.1. Sizing's own
estimate read +51.5 ps after the second round, and the routes laid after it
took 43 ps of that away. A higher aim, or a third round on the extracted
wires, upsized an AOI22 of the count path into AOI22x1, whose B1 pin the
held start wires then left without an access point, and the held routing
stopped. Releasing the held nets round such a pin would add rerouted nets,
of which 4 remain below the goal.

The narrowed hold exceptions (section 2.3) cost nothing here: the ECO of
release 1.2.1 with them alone came out byte for byte as before.

3 Frozen start
==============

The sign-off's ``frozen`` check compares the final layout with the start's
DEF and keeps ports, pins, pin order, outline and placement. Its figures and
the ECO's own targets are given in this table.

========================= ============== ========
Figure                    Target         Measured
========================= ============== ========
cells_added               at most 1,200  920
nets_rerouted             at most 1,200  1,196
cells_resized             0              0
cells_moved               0 (kept)       0
cells_removed             0 (kept)       0
========================= ============== ========

Both goals are met. The sign-off counts a net as rerouted when its wire
differs from the start's or when the start has no such net. Of the 1,196,
967 are new nets and 229 are start nets: those that gained or lost a pin
(the scan, clock leaf, reset, address and enable nets that the new cells
join, the read hold's inputs, the 137 output nets that the unit reads, and
the four nets of the bridge's mask), and those that the held routing
released or that a new cell's pins needed (section 2.3). Release 1.2.1 had
1,175 (964 new nets, 199 start nets with new pins and 12 released), release
1.2 1,164 (944, 206 and 14), and its first run
1,657: 1,083 new nets, 208 start nets with new pins, and 366 start wires
that the router moved. Each attempt up to release 1.2 is given in this
table; those of release 1.2.1 are in section 2.5.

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
the same and a second repair round                    899         1,164         release 1.2
===================================================== =========== ============= ===================

4 Frozen top against the ECO'd top
==================================

The frozen top is that of release 1.1, signed off again in the release 1.2.2
run; the ECO'd tops are those of the release 1.2, 1.2.1 and 1.2.2 runs.
Slacks are the sign-off's worst over both modes. Power and drop of releases
1.2 and 1.2.1 averaged the whole workload run, and those of the frozen top
and release 1.2.2 the virus window alone (``power.rst``).

============================== ============ ============ ============= =============
Figure                         Frozen       Release 1.2  Release 1.2.1 Release 1.2.2
============================== ============ ============ ============= =============
Setup slack, SS                +90.3 ps     +51.7 ps     +53.9 ps      +8.6 ps
Setup slack, TT                +319.4 ps    +284.7 ps    +289.1 ps     +276.5 ps
Setup slack, FF                +361.7 ps    +340.3 ps    +342.2 ps     +341.6 ps
Hold slack, SS                 +16.7 ps     +15.9 ps     +17.0 ps      +17.0 ps
Hold slack, TT                 +14.3 ps     +12.2 ps     +12.9 ps      +13.7 ps
Hold slack, FF                 +7.7 ps      +5.4 ps      +6.1 ps       +6.9 ps
Placed cells                   16,026       16,925       16,945        16,946
Hold buffers                   1,432        1,441        1,458         1,457
Virus power, whole design, TT  74.98 mW     58.64 mW     58.64 mW      75.25 mW
Static drop, top, VDD          0.677%       0.560%       0.560%        0.677%
============================== ============ ============ ============= =============

5 Paths through the new logic
=============================

The five worst paths through a new cell were read in flat timing of the
ECO'd top with its eight tiles, on the sign-off's netlists and parasitics
(``make eco-paths``, service mode, on the working build of commit
``3e7cc22``, whose DEF equals the release 1.2.2 run's). Setup at SS on
core_clk is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.limit[2]                   u_quality_monitor.stage_count[4]      +8.6 ps
2     u_quality_monitor.limit[2]                   u_quality_monitor.stage_count[5]      +24.7 ps
3     u_quality_monitor.limit[2]                   u_quality_monitor.stage_count[3]      +35.3 ps
4     u_quality_monitor.running_count[0]           u_quality_monitor.running_count[28]   +56.7 ps
5     u_quality_monitor.running_count[0]           u_quality_monitor.running_count[27]   +57.3 ps
===== ============================================ ===================================== ========

The first three run from the unit's limit register through its buffers at
a fanout of 20 (section 2.3), the compare with the soft values and the
population count's full adders into the stage count. On the first, a weak
AOI22 of the compare drives 6.7 fF of route to the adders with a 244 ps
slew (section 2.6). Both ends hang on new leaf buffers and are clocked at
about 360 ps at SS. The fourth and fifth are the window sum's 29-bit adder,
whose path into LOWCONF led in release 1.2 (+51.7 ps). The worst setup slack
of the whole top is the first of these. The crossings from the held request
into the read hold stay at +292.9 ps and more against their bound. Through
the bridge's mask, the worst setup path runs from ``reg_req`` into the held
request's clock gate (+2,195 ps at SS) and the worst hold path from the
acknowledge synchronizer into ``request_level`` (+59.0 ps at FF).

Hold at FF is given in this table.

===== ============================================ ===================================== ========
Rank  Start                                        End                                   Slack
===== ============================================ ===================================== ========
1     u_quality_monitor.lowconf[21]                u_quality_monitor.windows[9] (SI)     +12.2 ps
2     u_quality_monitor.stage_count[5]             u_quality_monitor.block_count[7] (SI) +12.5 ps
3     u_quality_monitor.stage_count[4]             u_quality_monitor.block_count[5] (SI) +12.9 ps
4     u_quality_monitor.lowconf[2]                 u_quality_monitor.lowconf[0] (SI)     +13.1 ps
5     u_quality_monitor.block_count[3]             u_quality_monitor.stage_count[4] (SI) +13.3 ps
===== ============================================ ===================================== ========

All five are scan shifts between the unit's registers, timed in the service
mode too because the scan enable is not held there. Hold repair padded them
to at least 12 ps. The top's worst hold at FF, +6.9 ps, is on start cells
(section 2.5).

6 Picture
=========

The ECO'd top of release 1.2.2 is shown with its new cells in red: the unit
in the east guide, the MONITOR register and the read patch by the register
block in the middle of the spine, and the clock and repair buffers between
them.

.. image:: release_1.2.2_eq_top_eco.png

The east end is shown at a larger scale.

.. image:: release_1.2.2_eq_top_eco_window.png

The pictures of releases 1.2 and 1.2.1 are kept as
``release_1.2_eq_top_eco.png``, ``release_1.2.1_eq_top_eco.png`` and their
``_window`` views.

7 Not checked
=============

- The top's setup at SS is +8.6 ps, on the monitor's count path, against
  +53.9 ps in release 1.2.1 (section 2.6). Sizing's estimate overstated the
  routed slack by 43 ps, and no further round was possible within the held
  routing and the goal on rerouted nets.
- The bridge's mask takes the first plain stage of the reg_clk reset
  synchronizer, which samples the asynchronous assertion. Its settling
  within a reg_clk cycle is an argument, not a simulated or timed result.
- Every new flip-flop is clocked 28 to 45 ps after the start's latest
  arrival at SS (section 2.2). Setup and hold are met with these arrivals.
- Tapered paths of ruled nets take the default rule, and 24 pairs of such a
  path and a new wire on M2 keep only the LEF's spacing (section 2.4). The
  check counts them apart and does not judge them.
- The five paths of each table in section 5 were read in flat timing; no
  other path of the new logic was read by hand.
- The repair ran without the layout tool's noise cures, and no crosstalk
  analysis was run on the new nets (section 2.3).
- The held clock nets' spacing was measured on wires and vias as the DEF
  gives them; pins of cells are not in the DEF and were not measured.
- 406 pairs of two start shapes lie closer than the rule's spacing, as
  release 1.1's router left them (section 2.4). They are counted and not
  judged.
