.. ============================================================================
.. integration.rst
.. Notes for chip integration of the equalizer
.. ============================================================================

===============================
Reddingite-EQ Integration Notes
===============================

1 Hand-off package
==================

The equalizer is handed over as the routed top ``eq_top`` with its eight
routed tiles merged in, and as the tile ``eq_tile`` on its own. ``make
handoff`` builds the package from the committed files into
``build/handoff/eq_tile/`` and ``build/handoff/eq_top/``, once the whole
sign-off run of each level has passed. None of these files is committed.

The package holds the ECO'd top (sign-off level ``eq_top_eco``), which adds
the link-quality monitor to the routed top of release 1.1, and the unchanged
tile. Its ports, pins and abstract are those of release 1.1. The frozen top
of release 1.1 (level ``eq_top``) is built and signed off as the ECO's start
and is not packaged. Section 8 lists what changes.

Each level's folder holds the files in this table (``L`` is the level's
name). The last column gives what each file was checked against, and by which
command.

=============================== ================================================ ===============================================
File                            Content                                          Checked against
=============================== ================================================ ===============================================
``L.gds``                       layout; the top's has the tile merged in         sign-off drc and lvs: the GDS equals the
                                                                                 routed database, the deck's rules, the metal
                                                                                 traced to every pin; top: make package-read
                                                                                 (one top cell, its size and pin labels against
                                                                                 the abstract); the deck's unjudged markers are
                                                                                 listed in ``runs/drc_markers.rst``
``L.lef``                       abstract; the tile's has one obstruction for     tile: the top's sign-off macros check (size,
                                each used layer, the top's covers M1 to M9       pins, obstructions, pins of Liberty and RTL);
                                outside cut-outs round its pins                  top: make top-abstract-check (outline, every
                                                                                 port by name, direction, edge and shape
                                                                                 against the DEF and GDS, supply pins as the M9
                                                                                 straps under every bump feed point, no buried
                                                                                 pin), make abstract-route (a router reaches
                                                                                 every signal pin from the die edge) and make
                                                                                 package-read
``L_SS.lib``, ``_TT``, ``_FF``  timing views, one corner a session, without      tile: make tile-views-compare (every arc
                                the port driver; the top's from the sign-off's   against views from the sign-off's SPEF, 2 ps
                                parasitics of each corner                        or 1%), the top's sign-off timing reads them,
                                                                                 and make flat-timing times the top with the
                                                                                 tiles' netlists and parasitics; top: make
                                                                                 top-views-check (every arc against the routed
                                                                                 top at each corner, the fast view's decision
                                                                                 outputs against flat timing) and make
                                                                                 package-read
``L.v``                         final netlist, as the sign-off wrote it          sign-off equiv and rtl (proved equal to the
                                                                                 synthesized netlist and the RTL), gatesim;
                                                                                 make gate-toggle-rate runs the workload on
                                                                                 both final netlists; top: make package-read
                                                                                 links it with the views
``L.SS.spef``, ``TT``, ``FF``   parasitics, as the sign-off extracted them       sign-off parasitics (every loaded net); top:
                                                                                 make package-read (every net annotated)
``L.func.sdc``, ``L.shift.sdc`` plain SDC of each mode, port delays against      make handoff-sdc-check: each worst setup and
                                reference pins of the routed design              hold slack at SS and FF within 1 ps of the
                                                                                 sign-off's, from these files alone; top: make
                                                                                 package-read (read without error, every
                                                                                 endpoint constrained)
``scan_chains.txt``             chain ports, lengths, polarity, flop order       make scan-flush-tile and scan-flush-top shift
                                                                                 through every chain of the final netlists
``eq_tile/`` (top only)         the tile's abstract and timing views, which      as the tile's own files; make package-read
                                the top's netlist instantiates                   links the top's netlist with them
``MANIFEST``                    SHA-256 of every file and the commit it was      written by make handoff; make package-read
                                built from                                       compares every file with it
``results/signoff_report.json`` verdict, checks and figures of the last whole    the run itself
                                sign-off run
``results/*.rpt``               worst setup and hold paths of each mode at SS    the run itself
                                and FF; the top's tile clock arrivals
``results/L_ir_VDD.png``, VSS,  drop maps and the ten worst places of each       the run's ir check
``results/L.txt``               rail
=============================== ================================================ ===============================================

The reasons for the timing exceptions are comments in the committed
constraints (``constraints/L/MODE.sdc``). The plain SDC holds the same
constraints without comments, because the timing tool writes it.

The figures of this section are those of the ECO'd top and the tile in
release 1.2's release run, recorded in ``runs/release.rst``.

1.1 Abstract
------------

The top's abstract is written from the routed top. Its signal pins are the
routed pins, with their names, directions and shapes, on the edges that the
specification gives (section 6.2): the sample and clock inputs on the west
edge in the spine, the decision outputs on the east edge, and the register
and test ports on the south edge in the centre channel. Its supply pins VDD
and VSS are the 63 M9 straps of each net, on which every bump feed point of
``signoff/eq_top.bumps.toml`` lies. Obstructions cover the whole outline on
M1 to M9. Each signal pin has a cut-out on its own layer, grown by the widest
spacing that the technology LEF asks next to a wide shape (0.031 um on M1 to
M3, 0.072 um on M4 to M7), and layout metal inside a cut-out stays covered.
The cut layers have no obstruction, because the bumps need the layers above
M9 open and the metal obstructions already rule out vias below it.

``make abstract-route`` routes to the abstract as chip integration will. A
scratch design holds one instance of the abstract with the kit's technology
LEF, and no other view of the top. Its die is 0.576 um larger than the outline
on each side. This is the least common multiple of the M3 to M7 track
pitches, so the kit's tracks fall on the pins as they do in the top. Each of
the 643 signal pins has a net to a port on the nearest die edge, on the pin's
own layer and track, and the router routes them globally and in detail on M2
to M7 with 4 threads. The check passes only if every net's wire joins its
port to its pin, the router's check leaves no violation and no wire lies over
an obstruction. The last test is needed because the router was seen to draw
into a pin under an obstruction without reporting a violation. The check
shows that every pin can be entered on its own layer and track from outside
the outline, with the cut-outs as drawn. It does not judge antennas, timing
or coupling, entry from another layer or track, or a chip's own rules and
track offsets where they differ from the kit's. ``make abstract-route-bad``
closes the cut-out of dec_valid and must fail on that pin. The figures are
recorded in the run record of the top's abstract, views and package read,
section 7.

The tile's abstract has one obstruction for each layer that the tile uses,
because the default bloat caps some of its M5 pins. Only the top reads it.

1.2 Timing views
----------------

Each view is written in a session of its own corner, from the routed top,
that corner's sign-off parasitics and the tiles' views of the same corner,
without the port driver. ``make top-views-check`` times each view in a
one-instance wrapper and the routed top under the same probe (40 ps input
slew, 5 fF load, zero port delays, the constraints' derate), and compares
1,917 figures a corner. The bound is 2 ps for a slack, and 2 ps or 1% for a
delay, whichever is larger. The worst differences are given in this table.

========= ========== ========== ========== ==============================
Figure    SS         TT         FF         Port at the worst
========= ========== ========== ========== ==============================
setup     +0.16 ps   +0.13 ps   +0.09 ps   scan_in[33], scan_en
hold      -0.51 ps   -1.06 ps   -0.21 ps   test_mode
late      +0.94 ps   +0.89 ps   +0.65 ps   scan_out
early     -0.45 ps   -0.39 ps   -0.25 ps   scan_out
period    +0.02 ps   -0.10 ps   -0.08 ps   core_clk, reg_clk
pin cap   0.000 fF   0.000 fF   0.000 fF
========= ========== ========== ========== ==============================

The fast view's decision outputs lie within 0.18 ps (earliest) and 0.62 ps
(latest) of flat timing at FF, with the tiles' own netlists and parasitics,
so the fast view holds the fast clock-to-output. Views written from the
layout tool's own extraction of release 1.0.1, which grounded most couplings
and read short nets high, were 12 to 17 ps off at every corner. The flow now
extracts as the sign-off does (``runs/correlation.rst``).

The views' setup and hold arcs include the constraints' derate of 0.95 early
and 1.05 late on cell and net delays. Their clock-to-output and clock-latency
arcs do not, so the chip's timing must apply the same derate to the cell
delays of the ``eq_top`` instance, which leaves its check arcs as they are.
The minimum pulse-width arcs are pessimistic by 28 to 44 ps, because the
single arc at the clock pin cannot remove common clock-path pessimism. The
reset ports' bounds (``set_max_delay -ignore_clock_latency``) cannot be held
by a view. Their arcs are plain setup and hold checks against their clock.

The tile's views are written from the flow's extraction of the routed tile,
because the top's layout reads them before the tile's sign-off has run. That
extraction runs the sign-off's extractor with its settings, and its SPEF
equals the tile's sign-off SPEF. Against views written from the sign-off's
own parasitics, ``make tile-views-compare`` finds no arc that differs at SS,
TT or FF, within a bound of 2 ps or 1%. At release 1.0.1 the arcs differed by
up to 2.5 ps at FF (hold checks, optimistic) and 15.6 ps at SS.

1.3 Reading the package alone
-----------------------------

``scripts/read_package.sh`` reads the top's package as chip integration will,
from the package folder and the kit alone, in an empty scratch folder. The
top's netlist cannot be linked without the tile's views, so the package holds
``eq_tile.lef`` and the tile's three Liberty views in a sub-folder
``eq_tile/``. ``make package-read`` reads ``build/handoff/eq_top/``. The
script fails on a missing file, an error of a tool, a warning while a file of
the package is read, and a report that it cannot parse. The files are read as
given in this table.

=============================== ================= ==============================================
Files                           Read in           Required
=============================== ================= ==============================================
``eq_top.lef``, ``eq_tile.lef`` the layout tool   both macros read after the kit's LEFs; size,
                                                  pins and obstruction layers are reported
``eq_top_SS.lib``, TT, FF       the timing tool   exactly one cell ``eq_top``; area, pins, arcs
                                                  and worst figures are reported
``eq_top.v``, SDC, SPEF         the timing tool   link with the kit's and the tile's Liberty, no
                                                  SDC or SPEF warning, no loaded net without
                                                  parasitics, check_setup clean, slacks at least 0
``eq_top.gds``                  KLayout           one top cell ``eq_top`` of the LEF's size,
                                                  ``eq_tile`` placed as often as in the netlist,
                                                  each pin label on its pin's LEF shape and layer
``MANIFEST``                                      every file's SHA-256 as listed, no file absent
                                                  or unlisted
all views                                         signal pins equal in LEF, Liberty and netlist
=============================== ================= ==============================================

The worst slacks of the service mode read from the package are given in
this table, beside the sign-off's, from the release 1.2 run
(``runs/release.rst``). The package is timed with the hand-off SDC, so its
figures differ from the sign-off's as those of ``make handoff-sdc-check``
do, within 0.7 ps at SS, TT and FF.

====== ========================= =========================
Corner Package, setup, hold      Sign-off, setup, hold
====== ========================= =========================
SS     +51.7, +16.5 ps           +51.7, +15.9 ps
TT     +284.4, +12.7 ps          +284.7, +12.2 ps
FF     +340.0, +5.4 ps           +340.3, +5.4 ps
====== ========================= =========================

The package read also reads ``results/verdict.txt``, which ``make handoff``
writes from the run's report and the pending list. Release 1.2's ECO'd top
passed its sign-off with the release bars and the pending list is empty, so
the verdict file gives SIGNOFF PASS. A package whose top failed only items
of the pending list is still made and read, and the read then prints that
it is not signed off.

The SPEF has no parasitics for the 34 drivers without a load: the inputs
reg_wdata[20] to reg_wdata[31], which have no timing arc because the design
does not use them, the grad_valid and sym_valid outputs of tiles 1 to 7, and
cell outputs left open. Only a driver with a load must therefore be
annotated. ``scan_chains.txt`` and ``results/`` are checked against the
manifest only.

``make package-read-bad`` builds five broken copies of the package and sees
each fail for its own fault: the FF SPEF missing, the label reg_ack renamed in
the GDS, an SDC port that the netlist lacks, one loaded net taken out of the
SS SPEF, and one file changed after the manifest was written.

2 Supply
========

The top's supply pins are its M9 straps, 2.0 um wide on a 6.0 um pitch, with
M8 straps of the same size under them. VDD and VSS bumps must sit on the 48 um
array of the specification (section 7), alternating along each row and column,
each with a pad of 16 um over the M9 straps. ``signoff/eq_top.bumps.toml``
gives the feed points that the drop analysis used. It is generated from the
grid stage's DEF by ``scripts/bumps.py``.

The static drop at the power-virus power is shared between the levels as
given in this table, with the figures of the release 1.2.2 run
(``runs/release.rst``). The power and drop analysis counts the virus's
activity over its 4,000-cycle window, in which 44.2% of the datapath
flip-flops toggle per cycle.

=========== ================================ =========== =================
Level       Path                             Limit       Measured
=========== ================================ =========== =================
eq_top      bumps to the tile pins and cells 1.8%        0.677% VDD, 0.356% VSS
eq_tile     tile pins to cells               0.6%        0.179% VDD, 0.173% VSS
both        at 1.25 times the virus power    3%          1.069%
=========== ================================ =========== =================

The virus draws 75.3 mW at TT in the whole design. A chip grid that feeds
the bumps must keep its own drop within what these figures leave of 3%.

3 Clocks
========

core_clk must arrive at the west edge of ``eq_top`` at 1.0368 GHz, with the
30 ps of setup uncertainty that the constraints assume for jitter and skew from
outside. reg_clk is unrelated to core_clk. In scan shift both clock ports run
at 100 MHz with the same waveform.

The top drives each tile's core_clk pin from a trunk of its own, timed so that
the tile's registers see the clock at the top's mean register arrival. The
tile's internal insertion is in its timing views. The figures of the last run
are given in this table (from ``results/tile_clock.rpt``, which the package
takes from the frozen top of release 1.1; the ECO's clock pins and gates hang
on the register tree, not on the tile trunks).

======= ====================== ======================= ================
Corner  Top register arrival   Arrival at tile pins    Tile insertion
======= ====================== ======================= ================
SS      314.9 ps               174.5 to 175.1 ps       135.2 ps
FF      201.1 ps               123.3 to 123.9 ps       80.5 ps
======= ====================== ======================= ================

A tile used without this top needs its core_clk pin driven that far ahead of
the registers that exchange data with it, and its ports timed with the tile's
constraints (``eq_tile.func.sdc``), in which the tile owns a quarter of the
period on each side.

4 Resets
========

Each reset port may be asserted at any time. core_rst_n must be held for at
least one cycle of core_clk, and reg_rst_n for at least two cycles of reg_clk
(specification, section 5.2). Release is synchronized inside. The core domain
is cleared at the 8th rising core_clk edge after core_rst_n falls, and the
first block taken is the one at the 41st rising edge after core_rst_n rises,
so the ADC interface may start at once and lose the first 40 blocks, or wait.
The bridge takes no request and completes none from the 2nd rising reg_clk
edge after reg_rst_n falls, its reg_clk side is cleared at the 4th, and it
takes a request again from the 13th edge after reg_rst_n rises. The register
host must be reset with reg_rst_n (interface document, section 3). No request
is made from the 8th core_clk edge after core_rst_n falls until the 41st after
it rises. The acknowledge of a request made before that edge can rise while
core_rst_n is still low. The core reset clears the link-quality monitor, and
the reg_clk reset alone leaves it running. The specification (section 5.3)
gives the outcome of a reset of either domain alone, and the interface
document (section 1.3) what a tile's outputs do around its reset.

5 Droop monitor
===============

Each tile keeps a 16 x 16 um keep-out at its outer corner, away from the spine
and the west end, for the droop monitor of the analog group. It holds no cell
and no signal wire on M1 to M4. The tile's M5 to M7 supply straps cross it, and
the monitor takes its supply from them. The monitor and its wiring are not part
of this design. In the tile's own
frame the keep-out spans x 66.62 to 82.62 um and y 25.31 to 41.31 um. The
places in the top are given in this table.

======= ============= ======================= ===============
Tiles   Orientation   x (um)                  y (um)
======= ============= ======================= ===============
0 2 4 6 N             72.668 + 94.608 c       103.07 to 119.07
1 3 5 7 FS            72.668 + 94.608 c       6.21 to 22.21
======= ============= ======================= ===============

Here ``c`` is the tile's column (0 to 3), and the x range is 16 um wide from
the value given.

6 Scan
======

In scan test, test_mode is held at 1, which bypasses both reset
synchronizers, and scan_en selects shift. The 32 tile chains and seven of the
top's chains shift on core_clk. Chain 39 holds the reg_clk flip-flops of the
register bridge and shifts on reg_clk. ``scan_chains.txt`` gives each chain's
length, polarity and flop order. In release 1.1 the tile chains hold 273 or
274 flops, the top's own 243 or 244 and chain 39 holds 71. Release 1.2 puts
each of its 119 new flip-flops on the top's core_clk chain where it adds the
least wire, none of which may exceed 274, so chains 35 to 38, which pass the
monitor, hold 271 to 274. The tile chains and chain 39 stay as they are.
Each scan flip-flop stores its input inverted, so a chain inverts a shifted
pattern once for each flop and each inverter on it.

7 Port timing
=============

Port budgets count from the mean clock arrival at the registers, which the
plain SDC expresses as a reference pin (specification, section 8). The ADC
register lies within 80 um of the west pins and the output register within
80 um of the east pins. The register port has 2.5 ns each way against reg_clk
at 200 MHz, for a bus clocked by reg_clk next to the south edge, with the
four-phase handshake of the interface document (section 3). Every port is
timed with a BUFx2 driver and a 5 fF load, and in scan shift every port has
3.0 ns each way at 100 MHz.

8 Release 1.2
=============

Release 1.2 adds the link-quality monitor to the top as a functional ECO on
the routed database of release 1.1. Three registers take addresses that are
unmapped in release 1.1 (MONITOR at 0x05, LOWCONF at 0x06 and WINDOWS at
0x07), and the ID's revision field becomes 2, so the ID reads 0x4551_0209
where release 1.1 reads 0x4551_0109. The registers and their outcomes are
given in the interface document (Reddingite-EQ Interface, sections 2 and 4).
Release 1.1 reads zero at 0x05 to 0x07 and ignores writes there.

Chip integration sees no change of ports, pins or abstract. The tile is
unchanged. It is built from release 1.1's sources as before, and its GDS,
netlist, abstract and views equal release 1.1's by SHA-256
(``make tile-unchanged``, against release 1.1's manifest). The files of the top's package compare with
release 1.1's as given in this table.

=============================== ============================================
File                            Release 1.2 against release 1.1
=============================== ============================================
``eq_top.lef``                  equal to release 1.1's by SHA-256
``eq_top.gds``, ``eq_top.v``    the ECO'd top, with the monitor
SPEF of SS, TT and FF           extracted again from the ECO'd top
``eq_top_SS.lib``, TT, FF       written again from the ECO'd top
``eq_top.func.sdc``, shift      written again from the ECO'd top
``scan_chains.txt``             the top's core_clk chains are longer
``eq_tile/``                    release 1.1's files, equal by SHA-256
``MANIFEST``, ``results/``      from the ECO'd top's sign-off run
=============================== ============================================

The figures in sections 1 and 2 are those of release 1.2; the tile's are
unchanged from release 1.1.

9 Release 1.2.1
===============

Release 1.2.1 makes the same monitor ECO on the same routed top of release
1.1, with the clock tree's non-default spacing kept round its ruled nets and
every new clock pin hung below a start leaf, so that no branch of the tree
is routed again. The registers, the ID and the function are those of
release 1.2, and the tile is release 1.1's, equal by SHA-256. The files of
the top's package compare with release 1.2's as given in this table.

=============================== ============================================
File                            Release 1.2.1 against release 1.2
=============================== ============================================
``eq_top.lef``                  equal to release 1.1's by SHA-256, as in 1.2
``eq_top.gds``, ``eq_top.v``    the ECO'd top made again, 919 cells added
SPEF of SS, TT and FF           extracted again from the ECO'd top
``eq_top_SS.lib``, TT, FF       written again from the ECO'd top
``eq_top.func.sdc``, shift      written again from the ECO'd top
``scan_chains.txt``             the same chains as release 1.2
``eq_tile/``                    release 1.1's files, equal by SHA-256
``MANIFEST``, ``results/``      from the ECO'd top's sign-off run
=============================== ============================================

The figures in sections 1 and 2 hold for release 1.2.1 within the bounds
that its release run checked (``runs/release.rst``): the top's setup at SS
is +53.9 ps and its hold at FF +6.1 ps on the sign-off's extraction, and
the router run of section 1.1 reaches every pin of the abstract.

10 Release 1.2.2
================

Release 1.2.2 makes the monitor ECO of release 1.2.1 again on the same
routed top of release 1.1, with two gates more, which mask the register
bridge's request and acknowledge from the 2nd rising reg_clk edge after
reg_rst_n falls (section 4). The registers, the ID and the function are
otherwise those of release 1.2, and the tile is release 1.1's, equal by
SHA-256. The hold exceptions between core_clk and reg_clk start at the
registers of each clock, so scan_en and test_mode keep their hold check at
the reg_clk flip-flops and clock gates, in the sign-off's constraints, the
hand-off SDC and the timing views. The files of the top's package compare
with release 1.2.1's as given in this table.

=============================== ============================================
File                            Release 1.2.2 against release 1.2.1
=============================== ============================================
``eq_top.lef``                  equal to release 1.1's by SHA-256, as in 1.2
``eq_top.gds``, ``eq_top.v``    the ECO'd top made again, 920 cells added
SPEF of SS, TT and FF           extracted again from the ECO'd top
``eq_top_SS.lib``, TT, FF       written again, with the narrowed exceptions
``eq_top.func.sdc``, shift      written again, with the narrowed exceptions
``scan_chains.txt``             the same chains as release 1.2
``eq_tile/``                    release 1.1's files, equal by SHA-256
``MANIFEST``, ``results/``      from the ECO'd top's sign-off run
=============================== ============================================

The figures of section 2 are those of the release 1.2.2 run, and those of
section 1 held in it within the bounds that it checked: the hand-off SDC
within 0.25 ps of the sign-off, the views within 1.1 ps, and the router run
of section 1.1 reaching every pin. The top's setup at SS is +8.6 ps and its
hold at FF +6.9 ps on the sign-off's extraction (``runs/release.rst``).

11 Release 1.2.3
================

Release 1.2.3 hands off the ECO'd top and the tile of release 1.2.2, made
again from the same design files: the ECO'd top's GDS and DEF equal release
1.2.2's by SHA-256, and the tile's files equal release 1.1's. Its terms of
use change: reg_rst_n must be held for at least two reg_clk cycles
(section 4), and the package holds no other top than the ECO'd one
(section 1). The figures of sections 1 and 2 are those of release 1.2.2,
which the release 1.2.3 run gave again (``runs/release.rst``).
