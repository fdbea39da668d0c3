.. ============================================================================
.. release.rst
.. Releases: whole rebuild and sign-off with the release bars
.. ============================================================================

======================================
Run: release 1.2.2, clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``3e7cc22`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 47 GB, from 02:42 UTC on 2026-12-22. CI
(``.ci/run``) ran on another clone of the same commit, with an empty home
folder, during the run's first 12 minutes, and nothing else ran. The run
rebuilt the frozen design of release 1.1 from its RTL to GDS, made the
monitor ECO on its routed top with the bridge's mask (``eco.rst``), ran the
sign-off command with ``--release`` at the tile, the frozen top and the
ECO'd top, then the project's own checks and ``make handoff``. It took 1 h
37 min 42 s and ended with ``75 passed, 0 failed``. ``signoff/pending`` was
empty. The start matched release 1.1's hand-off manifests (6 files equal),
the tile's GDS, netlist and views equal release 1.1's, and the package's
abstract equals release 1.1's by SHA-256. The ECO'd top's DEF and GDS
(SHA-256 ``189ef623...`` and ``820265ab...``) equal those of a build of the
same commit in the working folder. The package's manifest names commit
``3e7cc22``. The record of ``runs/signoff.csv`` had been renewed from whole
sign-off runs of that working build, all three ``SIGNOFF PASS``.

The figures that this release set out to change are given against release
1.2.1's release run (commit ``7546f6b``) in this table.

=============================================== ============== ==============
Figure                                          Release 1.2.1  Release 1.2.2
=============================================== ============== ==============
Read of ID at the first edge after a one-cycle  returns 0      returns the ID
reg_clk reset just after a write is taken
Write raised at the first edge after a          made, then     made once,
one-cycle reg_clk reset                         made again     after the hold
scan_en's hold at the 73 reg_clk scan-enable    not timed      timed, worst
pins, scan shift, FF                                           +225.1 ps
Datapath toggle rate in the activity that       32.8%          44.2%
power and drop read
Virus power, whole design, TT                   58.64 mW       75.25 mW
Static drop, tile, VDD and VSS                  0.162%, 0.152% 0.179%, 0.173%
Static drop, top, VDD and VSS                   0.560%, 0.311% 0.677%, 0.356%
Both levels at 1.25 times the virus power       0.902%         1.069%
Setup slack, ECO'd top, SS                      +53.9 ps       +8.6 ps
Hold slack, ECO'd top, FF                       +6.1 ps        +6.9 ps
Cells added (at most 1,200)                     919            920
Nets rerouted (at most 1,200)                   1,175          1,196
Flat timing, setup and hold                     +41.2, +6.1 ps +8.7, +6.6 ps
Steps of ``make signoff``                       71             75
Run time                                        1 h 44 min     1 h 38 min
=============================================== ============== ==============

The first two rows are the cases of ``test=reg_reset`` that the ECO'd top's
bench gained; ``make eco-bench-bridge-bad`` runs them on the patched RTL
without the mask, and they fail there as release 1.1's bridge does. The
setup slack fell on the monitor's count path (``eco.rst``, section 2.6).

The steps and their results are given in this table. The steps new since
release 1.2.1 are marked with an asterisk.

========================== ======= ======== =================================================================
Step                       Result  Time     Note
========================== ======= ======== =================================================================
layout                     pass    177 s    both levels of release 1.1 from RTL to GDS, tile views between
eco-start                  pass    1 s      start against release 1.1's manifests, 6 files equal
eco-layout                 pass    317 s    synthesis of the patched RTL, edits, proof, seven stages with
                                            held routing, GDS
eco-clock-check            pass    24 s     0 pairs below the clock rule's spacing; start clock nets
                                            rerouted are leaves with new pins
scan-en-hold*              pass    41 s     73 of 73 reg_clk scan-enable pins timed from scan_en: frozen
                                            +225.7 ps, ECO'd +225.1 ps (shift and flow constraints), FF
eq_tile                    pass    369 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                     pass    1,128 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
eq_top_eco                 pass    1,195 s  SIGNOFF PASS eq_top_eco, 31 passed; goals 5 of 5: cells_added
                                            920, nets_rerouted 1,196; mutants 100% and 100%
monitor-bench              pass    16 s     six runs of the unit testbench, window of 2^23 blocks
floorplan                  pass    1 s      tile placement and settings
vt-mix                     pass    8 s      SLVT 25.5% tile, 7.4% ECO'd top
vt-mix-placed              pass    1 s      SLVT 28.7% placed tile, 8.0% placed frozen top
toggle-rate                pass    41 s     44.0% of datapath flops per cycle, RTL dump of the patched RTL
gate-toggle-rate           pass    4 s      44.0% on the final netlists; 44.2% in the activity that the
                                            sign-off's power read, over its window
reset-check                pass    1 s      no output unknown after reset, patched RTL
reset-check-frozen         pass    1 s      the same for release 1.1's RTL
tile-testbench             pass    2 s      four runs on the tile's own ports
scan-flush-tile            pass    3 s      4 chains
scan-flush-top             pass    7 s      40 chains of the ECO'd top's routed netlist
flat-timing                pass    15 s     setup +8.7 ps (the monitor's count path), hold +6.6 ps, func
                                            and shift, SS and FF
eco-paths                  pass    152 s    five worst setup and hold paths through the new cells
start-hold                 pass    170 s    start's own worst hold at FF: +6.6 ps on both tops; the path
                                            into level[5] +14.0 ps on both
ir-total                   pass    1 s      1.069% at 1.25 times the virus power
cell-total                 pass    1 s      115,010 against 114,000 within 10%
tile-maps                  pass    2 s      density and drop maps of the tile
ir-maps                    pass    15 s     drop maps of the tile and the ECO'd top
handoff-sdc-check          pass    170 s    SS, TT and FF, within 0.25 ps of the sign-off
top-abstract-check         pass    8 s      no fault
abstract-route             pass    2 s      643 of 643 pins reached, 0 violations, 373.3 um
top-views-check            pass    175 s    SS, TT, FF within 1.1 ps
tile-views-compare         pass    4 s      no difference at SS, TT and FF
extraction-correlation     pass    187 s    SPEF equal at both levels; 1,000 worst endpoints, 0.000 ps
stage-correlation          pass    11 s     frozen levels
wire-rc                    pass    11 s     frozen levels
handoff                    pass    28 s     package of the tile and the ECO'd top, with manifests and
                                            the verdict file
tile-unchanged             pass    30 s     tile GDS, netlist, LEF and views equal release 1.1's
package-read               pass    99 s     PACKAGE PASS, verdict file SIGNOFF PASS
drc-markers                pass    41 s     21,900 and 161,455 markers by rule and place
drc-markers-empty          pass    8 s      a window report with no markers counts zero
========================== ======= ======== =================================================================

The 36 failing-case steps each failed as they must, and each log held its
planted fault's message. New since release 1.2.1 are ``scan-en-hold-bad``
(the clock-wide hold exception put back into the shift constraints),
``eco-bench-bridge-bad`` (the bridge without its mask) and
``gate-toggle-activity-bad`` (the tile's activity over the whole workload
run, 34.2% at both levels).

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed             (eq_top_eco)
   PASS  goals        5 of 5 items passed             (eq_top_eco)
   PASS  record       20 of 20 items passed           (eq_top_eco)
   SIGNOFF PASS eq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   SCAN EN HOLD PASS: 73 of 73 reg_clk scan-enable pins timed, worst hold +225.1 ps
   GATE TOGGLE PASS: 44.2% of datapath flops toggle per cycle in the sign-off's activity
   FLAT TIMING PASS
   IR TOTAL PASS: 1.069% at most, limit 3.0%
   RELEASE MATCH PASS: 6 compared, 0 failed          (tile-unchanged)
   ABSTRACT PASS eq_top
   ABSTRACT ROUTE PASS eq_top: 643 nets, 643 of 643 pins reached, 0 violations, wire 373.3 um, 0.2 s
   VIEWS PASS eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top
   DRC MARKERS eq_tile: 21900 markers in 12 rules from 36 windows
   DRC MARKERS eq_top_eco: 161455 markers in 15 rules from 99 windows
   75 passed, 0 failed

CI passed on the same commit in 11 min 59 s (18 steps), with this run
alongside (``ci.rst``).

What was not checked: the sign-off's DRC ran on a sample of windows and did
not judge the markers in rules that stock blocks also break
(``drc_markers.rst``; 11 more at the ECO'd top than in release 1.2.1). The
hand-off shift SDC names the registers of each clock one by one in its hold
exceptions (416 kB), as the sign-off's SDC writer expands them. The bridge's
mask was simulated without delays; its settling in the first plain
synchronizer stage is argued in the specification (section 5.2), not timed.
The ECO's repair ran without the layout tool's noise cures, and no crosstalk
analysis was run (``eco.rst``, section 2.3).

======================================
Run: release 1.2.1, clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``7546f6b`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 47 GB, from 14:28 UTC on 2026-12-21. CI
(``.ci/run``) ran on another clone of the same commit during the run's first
11 minutes. A plain sign-off run of the ECO'd top in the working folder
(``eq_top_eco``, 6 workers) ran beside the frozen top's sign-off for 23
minutes, and nothing else ran. The run rebuilt the frozen design of release
1.1 from its RTL to GDS, made the monitor ECO on its routed top with held
routing, the clock rule's blockages and every new clock pin below a start
leaf (``eco.rst``), ran the sign-off command with ``--release`` at the tile,
the frozen top and the ECO'd top, then the project's own checks and ``make
handoff``. It took 1 h 44 min 28 s (6,268 s) and ended with ``71 passed, 0
failed``. ``signoff/pending`` was empty. The start matched release 1.1's
hand-off manifests (6 files equal), and the tile's GDS, netlist and views
equal release 1.1's. The ECO'd top's DEF and GDS (SHA-256 ``0db1b8c3...``
and ``81a1b135...``) equal those of a build of the same commit in the
working folder. The package's manifest names commit ``7546f6b``, and its
abstract equals release 1.1's.

The figures that this release set out to change are given against release
1.2's release run (commit ``fdd70bb``) in this table.

=============================================== ============== ==============
Figure                                          Release 1.2    Release 1.2.1
=============================================== ============== ==============
Setup slack, ECO'd top, SS                      +51.7 ps       +53.9 ps
Hold slack, ECO'd top, FF                       +5.4 ps        +6.1 ps
Cells added (at most 1,200)                     899            919
Nets rerouted (at most 1,200)                   1,164          1,175
Ruled clock wires below the rule's spacing      231 pairs      0 pairs
from the ECO's wires
Start clock nets routed again                   3 branches,    3 leaves, each
                                                1 leaf without with new pins
                                                a new pin
Hold at FF, ``g_tap[8].value[17]`` to           +5.4 ps        +13.9 ps
``level[5]`` (frozen +14.0 ps)
Start's own worst hold at FF, flat timing       +5.4 ps        +6.1 ps
(frozen +6.6 ps)
New flip-flops' clock at SS against the         7 before, 52   all 119 after,
start's 313.6 to 323.9 ps                       after (up to   28 to 45 ps
                                                13 ps)
Virus power, whole design, TT                   58.64 mW       58.64 mW
Steps of ``make signoff``                       61             71
Run time                                        2 h 52 min     1 h 44 min
=============================================== ============== ==============

The steps and their results are given in this table. The steps new since
release 1.2 are marked with an asterisk; the monitor, reset, tile testbench
and placed SLVT steps came from CI (``ci.rst``).

========================== ======= ======== =================================================================
Step                       Result  Time     Note
========================== ======= ======== =================================================================
layout                     pass    174 s    both levels of release 1.1 from RTL to GDS, tile views between
eco-start                  pass    2 s      start against release 1.1's manifests, 6 files equal
eco-layout                 pass    247 s    synthesis of the patched RTL, edits, proof, seven stages with
                                            held routing, GDS
eco-clock-check*           pass    31 s     0 pairs below the clock rule's spacing; 3 start clock nets
                                            rerouted, all leaves with new pins
eq_tile                    pass    456 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                     pass    1,352 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
eq_top_eco                 pass    1,362 s  SIGNOFF PASS eq_top_eco, 31 passed; goals 5 of 5: cells_added
                                            919, nets_rerouted 1,175; record within 2% of release 1.2's
monitor-bench              pass    10 s     six runs of the unit testbench, window of 2^23 blocks
floorplan                  pass    1 s      tile placement and settings
vt-mix                     pass    6 s      SLVT 25.5% tile, 7.4% ECO'd top
vt-mix-placed*             pass    1 s      SLVT 28.7% placed tile, 8.0% placed frozen top
toggle-rate                pass    40 s     44.0% of datapath flops per cycle, RTL dump of the patched RTL
gate-toggle-rate           pass    5 s      44.0% on the final netlists; 32.8% in the sign-off's activity
reset-check                pass    1 s      no output unknown after reset, patched RTL
reset-check-frozen*        pass    1 s      the same for release 1.1's RTL
tile-testbench             pass    2 s      four runs on the tile's own ports
scan-flush-tile            pass    3 s      4 chains
scan-flush-top             pass    7 s      40 chains of the ECO'd top's routed netlist
flat-timing                pass    9 s      setup +41.2 ps (a tile path), hold +6.1 ps, func and shift,
                                            SS and FF
eco-paths                  pass    145 s    five worst setup and hold paths through the new cells
start-hold*                pass    167 s    start's own worst hold at FF: frozen +6.6 ps, ECO'd +6.1 ps;
                                            the path into level[5] +14.0 and +13.9 ps
ir-total                   pass    0 s      0.902% at 1.25 times the virus power
cell-total                 pass    1 s      115,009 against 114,000 within 10%
tile-maps                  pass    2 s      density and drop maps of the tile
ir-maps                    pass    17 s     drop maps of the tile and the ECO'd top
handoff-sdc-check          pass    168 s    SS, TT and FF, within 0.43 ps of the sign-off
top-abstract-check         pass    12 s     no fault
abstract-route*            pass    2 s      643 of 643 pins reached, 0 violations, 373.3 um
top-views-check            pass    208 s    SS, TT, FF within 1.1 ps
tile-views-compare         pass    5 s      no difference at SS, TT and FF
extraction-correlation     pass    208 s    SPEF equal at both levels; 1,000 worst endpoints, 0.000 ps
stage-correlation          pass    10 s     frozen levels
wire-rc                    pass    9 s      frozen levels
handoff                    pass    26 s     package of the tile and the ECO'd top, with manifests and
                                            the verdict file
tile-unchanged             pass    28 s     tile GDS, netlist, LEF and views equal release 1.1's
package-read               pass    106 s    PACKAGE PASS, verdict file SIGNOFF PASS
drc-markers                pass    51 s     21,900 and 161,444 markers by rule and place
drc-markers-empty          pass    10 s     a window report with no markers counts zero
========================== ======= ======== =================================================================

The 33 failing-case steps each failed as they must, and each log held its
planted fault's message. New since release 1.2 are ``eco-clock-spacing-bad``
(a wire one track beside a ruled wire), ``eco-clock-nets-bad`` (a segment
on a branch), ``abstract-route-bad`` (the cut-out of dec_valid closed),
``reset-check-bad`` and ``vt-mix-placed-bad``.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed             (eq_top_eco)
   PASS  goals        5 of 5 items passed             (eq_top_eco)
   PASS  record       20 of 20 items passed           (eq_top_eco)
   SIGNOFF PASS eq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   CLOCK RULE SPACING PASS: 0 pairs below the rule's spacing
   CLOCK NETS PASS: 0 faults
   FLAT TIMING PASS
   IR TOTAL PASS: 0.902% at most, limit 3.0%
   RELEASE MATCH PASS: 6 compared, 0 failed          (tile-unchanged)
   ABSTRACT PASS eq_top
   ABSTRACT ROUTE PASS eq_top: 643 nets, 643 of 643 pins reached, 0 violations, wire 373.3 um, 0.2 s
   VIEWS PASS eq_top
   PACKAGE PASS build/handoff/eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top
   DRC MARKERS eq_tile: 21900 markers in 12 rules from 36 windows
   DRC MARKERS eq_top_eco: 161444 markers in 15 rules from 99 windows
   71 passed, 0 failed

CI passed on the same commit in 11 min 19 s (18 steps), with this run
alongside.

The run was faster than release 1.2's (the two tops' sign-off 1,352 and
1,362 s against 2,281 and 2,162 s); the machine and the load differed, and
the cause was not looked into. What was not checked: the sign-off's DRC
ran on a sample of windows and did not judge 21,900 and 161,444 markers in
rules that stock blocks also break (``drc_markers.rst``). LVS on ASAP7
traces metal and vias to the cells' pins and extracts no device. The router
run against the abstract enters every pin straight on its own track
(``handoff_checks.rst``, section 7). The ECO's repair ran without the layout
tool's noise cures, and no crosstalk analysis was run (``eco.rst``, section
2.3).

====================================
Run: release 1.2, clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``fdd70bb`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 48 GB, from 08:34 UTC on 2026-12-21. CI
(``.ci/run``) ran on another clone of the same commit during the run's first
24 minutes, and nothing else ran. It rebuilt the frozen design of release
1.1 from its RTL to GDS, made the monitor ECO on its routed top with held
routing (``eco.rst``), ran the sign-off command (version 1.6d) with
``--release`` at the tile, the frozen top and the ECO'd top, then the
project's own checks on the ECO'd top and ``make handoff``. It took 2 h 52
min 32 s and ended with ``61 passed, 0 failed``. ``signoff/pending`` was
empty. The start matched release 1.1's hand-off manifests (6 files equal),
and the tile's GDS, netlist and views equal release 1.1's. The ECO'd top's
DEF and GDS are byte for byte those that the same ECO gave in a build of
commit ``29a2b70`` (SHA-256 ``23c749d9...`` and ``3c581609...``); commit
``fdd70bb`` changes only the CI script. The package's manifest names commit
``fdd70bb`` with no change.

The steps and their results are given in this table. Most steps ran slower
than in that run on the same machine (the two tops' sign-off 2,281 and
2,162 s against 1,510 and 1,370 s); the cause was not looked into.

========================== ======= ======== =================================================================
Step                       Result  Time     Note
========================== ======= ======== =================================================================
layout                     pass    322 s    both levels of release 1.1 from RTL to GDS, tile views between
eco-start                  pass    3 s      start against release 1.1's manifests, 6 files equal
eco-layout                 pass    448 s    synthesis of the patched RTL, edits, proof, seven stages with
                                            held routing and a second repair round, GDS
eq_tile                    pass    770 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                     pass    2,281 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
eq_top_eco                 pass    2,162 s  SIGNOFF PASS eq_top_eco, 31 passed; goals 5 of 5: cells_added
                                            899, nets_rerouted 1,164 (each at most 1,200)
monitor-bench              pass    15 s     six runs of the unit testbench, window of 2^23 blocks
floorplan                  pass    2 s      tile placement and settings
vt-mix                     pass    11 s     SLVT 25.5% tile, 7.4% ECO'd top
toggle-rate                pass    75 s     44.0% of datapath flops per cycle, RTL dump of the patched RTL
gate-toggle-rate           pass    6 s      44.0% on the final netlists; 32.8% in the sign-off's activity
reset-check                pass    1 s      no output unknown after reset, patched RTL
tile-testbench             pass    3 s      four runs on the tile's own ports
scan-flush-tile            pass    4 s      4 chains
scan-flush-top             pass    15 s     40 chains of the ECO'd top's routed netlist, 35 to 38 of 271
                                            to 274 flops
flat-timing                pass    20 s     setup +41.2 ps, hold +5.3 ps, func and shift, SS and FF
eco-paths                  pass    343 s    five worst setup and hold paths through the new cells
ir-total                   pass    1 s      0.902% at 1.25 times the virus power
cell-total                 pass    1 s      114,989 against 114,000 within 10%
tile-maps                  pass    3 s      density and drop maps of the tile
ir-maps                    pass    23 s     drop maps of the tile and the ECO'd top
handoff-sdc-check          pass    252 s    SS, TT and FF, within 0.62 ps of the sign-off
top-abstract-check         pass    14 s     no fault
top-views-check            pass    316 s    SS, TT, FF within 1.1 ps
tile-views-compare         pass    8 s      no difference at SS, TT and FF
extraction-correlation     pass    342 s    SPEF equal at both levels; 1,000 worst endpoints, 0.000 ps
stage-correlation          pass    27 s     frozen levels
wire-rc                    pass    29 s     frozen levels
handoff                    pass    68 s     package of the tile and the ECO'd top, with manifests and
                                            the verdict file
tile-unchanged             pass    73 s     tile GDS, netlist, LEF and views equal release 1.1's
package-read               pass    272 s    PACKAGE PASS, verdict file SIGNOFF PASS
drc-markers                pass    75 s     21,900 and 161,497 markers by rule and place
drc-markers-empty          pass    12 s     a window report with no markers counts zero
========================== ======= ======== =================================================================

The 28 failing-case steps each failed as they must. The one new since the
first release 1.2 run, ``held-nets-bad``, compares the repair stage's
database against the routing stage's list of held nets, which lacks the
repair's nets, and fails. A failing-case step counts as failed whenever its
target fails; it does not check which message made it fail.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  frozen       5 of 5 items passed             (eq_top_eco)
   PASS  goals        5 of 5 items passed             (eq_top_eco)
   PASS  record       20 of 20 items passed           (eq_top_eco)
   SIGNOFF PASS eq_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   FLAT TIMING PASS
   IR TOTAL PASS: 0.902% at most, limit 3.0%
   RELEASE MATCH PASS: 6 compared, 0 failed          (tile-unchanged)
   ABSTRACT PASS eq_top
   VIEWS PASS eq_top
   PACKAGE PASS build/handoff/eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top
   DRC MARKERS eq_tile: 21900 markers in 12 rules from 36 windows
   DRC MARKERS eq_top_eco: 161497 markers in 15 rules from 99 windows
   61 passed, 0 failed

CI passed on the same commit in 24 min 12 s (27 steps), with this run
alongside.

What was not checked: the sign-off's DRC ran on a sample of windows and did
not judge 21,900 and 161,497 markers in rules that stock blocks also break
(``drc_markers.rst``). LVS on ASAP7 traces metal and vias to the cells' pins
and extracts no device. No router read the top's abstract, which equals
release 1.1's by SHA-256. The ECO's repair ran without the layout tool's
noise cures, and no crosstalk analysis was run (``eco.rst``, section 2.3).

==============================================================
Run: release 1.2, first declaration at f3aaa75, clean checkout
==============================================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``f3aaa75`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 48 GB. CI (``.ci/run``) ran on another clone of the
same commit during the run's first 23 minutes, and nothing else ran. It
rebuilt the frozen design of release 1.1 from its RTL to GDS, made the
monitor ECO on its routed top (``eco.rst``), ran the sign-off command
(version 1.6d) with ``--release`` at the tile, the frozen top and the ECO'd
top, then the project's own checks on the ECO'd top and ``make handoff``. It
took 107 min 1 s and ended with ``59 passed, 1 failed``. The routed layouts,
GDS and netlists of the tile and the frozen top are byte for byte those of
release 1.1, and the ECO'd top's DEF and GDS those of run 30 (``eco.rst``).
The package's manifest names commit ``f3aaa75`` with no change.

This run declared release 1.2 first. The ECO'd top was not signed off: its
run failed one item, the ECO's own goal
on rerouted nets (1,657 against 1,200), which ``signoff/pending`` lists and
the release bars do not allow; every other check of its run passed. The
steps and their results are given in this table. The steps new since release
1.1 are marked with an asterisk.

========================== ======= ======== =================================================================
Step                       Result  Time     Note
========================== ======= ======== =================================================================
layout                     pass    175 s    both levels of release 1.1 from RTL to GDS, tile views between
eco-start*                 pass    1 s      start against release 1.1's manifests, 6 files equal
eco-layout*                pass    125 s    synthesis of the patched RTL, edits, proof, seven stages, GDS
eq_tile                    pass    497 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                     pass    1,510 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
eq_top_eco*                fail    1,370 s  SIGNOFF FAIL eq_top_eco, 30 passed; goals: nets_rerouted 1,657
                                            (at most 1,200), open in the pending list
monitor-bench*             pass    12 s     six runs of the unit testbench, window of 2^23 blocks
floorplan                  pass    1 s      tile placement and settings
vt-mix                     pass    7 s      SLVT 25.5% tile, 7.3% ECO'd top
toggle-rate                pass    52 s     44.0% of datapath flops per cycle, RTL dump of the patched RTL
gate-toggle-rate           pass    5 s      44.0% on the final netlists; 32.8% in the sign-off's activity
reset-check                pass    1 s      no output unknown after reset, patched RTL
tile-testbench             pass    2 s      four runs on the tile's own ports
scan-flush-tile            pass    2 s      4 chains
scan-flush-top             pass    10 s     40 chains of the ECO'd top's routed netlist
flat-timing                pass    13 s     setup +39.1 ps, hold +6.4 ps, func and shift, SS and FF
eco-paths*                 pass    188 s    five worst setup and hold paths through the new cells
ir-total                   pass    1 s      0.904% at 1.25 times the virus power
cell-total                 pass    0 s      115,128 against 114,000 within 10%
tile-maps                  pass    2 s      density and drop maps of the tile
ir-maps                    pass    17 s     drop maps of the tile and the ECO'd top
handoff-sdc-check          pass    176 s    SS, TT and FF, within 0.25 ps of the sign-off
top-abstract-check         pass    13 s     no fault
top-views-check            pass    209 s    SS, TT, FF within 1.1 ps
tile-views-compare         pass    5 s      no difference at SS, TT and FF
extraction-correlation     pass    270 s    SPEF equal at both levels; 1,000 worst endpoints, 0.000 ps
stage-correlation          pass    11 s     frozen levels
wire-rc                    pass    15 s     frozen levels
handoff                    pass    44 s     package of the tile and the ECO'd top, with manifests and
                                            the verdict file
tile-unchanged*            pass    39 s     tile GDS, netlist, LEF and views equal release 1.1's
package-read               pass    154 s    PACKAGE PASS, marked as not signed off
drc-markers                pass    53 s     21,900 and 161,658 markers by rule and place
drc-markers-empty*         pass    10 s     a window report with no markers counts zero
========================== ======= ======== =================================================================

The 27 failing-case steps each failed as they must. The new ones offer the
top's GDS as the tile's to the start check, swap two bits of the read patch
before the proof, cut the monitor's count to 28 bits and its window mask a bit
short, take the core reset out of the result gate's enable (E1) and keep the
block beside a MONITOR write (E3) in test=monitor, take the TT figures out of
the top's sign-off report, plant an unlisted failed goal in the verdict, and
give the DRC record a window report that is missing, cut in half, or not XML.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   FAIL  goals        4 of 5 items passed             (eq_top_eco)
           fail nets_rerouted: 1657 (at most 1200) [open: ...]
   PASS  frozen       5 of 5 items passed             (eq_top_eco)
   PASS  record       20 of 20 items passed           (eq_top_eco)
   SIGNOFF FAIL eq_top_eco (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
   VERDICT OPEN eq_top_eco: SIGNOFF FAIL, every failed item is in the pending list
   FLAT TIMING PASS
   IR TOTAL PASS: 0.904% at most, limit 3.0%
   RELEASE MATCH PASS: 6 compared, 0 failed          (tile-unchanged)
   ABSTRACT PASS eq_top
   VIEWS PASS eq_top
   PACKAGE PASS build/handoff/eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top

CI passed on the same commit in 23 min 13 s (27 steps), with this run
alongside.

What was not checked: the sign-off's DRC ran on a sample of windows and did
not judge 21,900 and 161,658 markers in rules that stock blocks also break
(``drc_markers.rst`` gives release 1.1's by rule). LVS on ASAP7 traces metal
and vias to the cells' pins and extracts no device. No router read the top's
abstract, which equals release 1.1's by SHA-256.

====================================
Run: release 1.1, clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``4b69163`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 48 GB. CI (``.ci/run``) ran on another clone of the
same commit during the run's first 16 minutes, and nothing else ran. It
synthesized both levels, took them to GDS, ran the sign-off command (version
1.6d) at each level with ``--release``, then the project's own checks and
``make handoff``. It took 77 min 33 s. ``signoff/pending`` was empty. The
routed layouts, GDS and netlists of both levels are byte for byte those of
the runs in ``correlation.rst``. The package's manifest names commit
``4b69163`` with no change.

The steps and their results are given in this table. The steps new since
release 1.0.1 are marked with an asterisk.

========================== ======= ======== =================================================================
Step                       Result  Time     Note
========================== ======= ======== =================================================================
layout                     pass    202 s    both levels from RTL to GDS, tile views between
eq_tile                    pass    556 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                     pass    1,635 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
floorplan                  pass    2 s      50.7% placed, 1:2, pins on the spine edge
vt-mix                     pass    9 s      SLVT 25.5% tile, 7.2% top
toggle-rate                pass    61 s     44.0% of datapath flops per cycle, RTL dump
gate-toggle-rate           pass    6 s      44.0% on the final netlists; 32.8% whole run in the sign-off's activity
reset-check                pass    1 s      no output unknown after reset
tile-testbench             pass    2 s      four runs on the tile's own ports
scan-flush-tile            pass    3 s      4 chains
scan-flush-top             pass    11 s     40 chains
flat-timing                pass    18 s     setup +41.2 ps, hold +6.3 ps, func and shift, SS and FF
ir-total                   pass    1 s      0.902% at 1.25 times the virus power
cell-total                 pass    0 s      114,090 against 114,000 within 10%
tile-maps                  pass    3 s      density and drop maps of the tile
ir-maps                    pass    23 s     drop maps of both levels
handoff-sdc-check          pass    145 s    within 0.25 ps of the sign-off
top-abstract-check         pass    10 s     no fault
top-views-check            pass    234 s    SS, TT, FF within 1.1 ps (1.6 ps on the minimum period)
tile-views-compare         pass    8 s      no difference at SS, TT and FF, bound 2 ps or 1%
extraction-correlation*    pass    285 s    SPEF equal at both levels; 1,000 worst endpoints, 0.000 ps
stage-correlation*         pass    12 s     slack at placement and after the tree against routed slack
wire-rc*                   pass    12 s     signal estimates within 2% of the routed sums
handoff                    pass    30 s     package of both levels, with manifests
package-read               pass    122 s    PACKAGE PASS, slacks equal the sign-off's
drc-markers                pass    73 s     21,900 and 160,378 markers by rule and place
========================== ======= ======== =================================================================

The seventeen failing-case steps each failed as they must, every planted case
for its own fault. Those of release 1.0.1 were run again. The new ones feed
the correlation the SPEF of the layout tool's own extractor (the SPEF bounds
and seven of eight slack cases fail; the tile's shift setup is printed only),
give the stage comparison an unparsed line, and give the DRC record a window
count that no grid gives. The tile's views are now also bounded, and their
cut copy fails. The run ended with ``43 passed, 0 failed``.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       19 of 19 items passed           (eq_tile)
   PASS  record       20 of 20 items passed           (eq_top)
   PASS  levels       1 of 1 items passed             (eq_top: the tile's release run, same GDS and RTL)
   FLAT TIMING PASS
   IR TOTAL PASS: 0.902% at most, limit 3.0%
   VIEWS COMPARE PASS within 2 ps or 1%
   SPEF PASS                                          (eq_tile, eq_top)
   SLACK PASS                                         (8 of 8 cases)
   ABSTRACT PASS eq_top
   VIEWS PASS eq_top
   PACKAGE PASS build/handoff/eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top

CI passed on the same commit in 15 min 51 s (18 steps).

The layout pictures ``eq_tile_10_finish.png`` and ``eq_top_10_finish.png``
(``make pictures PICTURE_STAGE=10_finish``) and the drop maps
``release_1.1_eq_tile_ir_VDD.png``, ``_VSS``, ``release_1.1_eq_top_ir_VDD.png``
and ``_VSS`` (``make ir-maps``, copied from the build) show these layouts.
The worst drop of the top lies at its clock root on the west edge (0.560%,
3.92 mV), 40 um from the nearest bump feed point, as at release 1.0.1.

What was not checked: the sign-off's DRC ran on a sample of windows (36 of
45 of the tile, 99 of 494 of the top) and did not judge 21,900 and 160,378
markers in rules that stock blocks also break (``drc_markers.rst``). LVS on
ASAP7 traces metal and vias to the cells' pins and extracts no device. No
router read the top's abstract.

======================================
Run: release 1.0.1, clean checkout
======================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``df20657`` with an empty build folder, beside the specification's lock, on a
machine of 15 cores and 48 GB with no other job running. It synthesized both
levels, took them to GDS, ran the sign-off command (version 1.6d) at each
level with ``--release``, then the project's own checks and ``make handoff``.
It took 63 min 50 s. ``signoff/pending`` was empty. The routed layouts, GDS and
netlists of both levels are byte for byte those of release 1.0.

The steps and their results are given in this table. The steps new since
release 1.0 are marked with an asterisk.

======================== ======= ======== =================================================================
Step                     Result  Time     Note
======================== ======= ======== =================================================================
layout                   pass    160 s    both levels from RTL to GDS, tile views between
eq_tile                  pass    531 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                   pass    1,562 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
floorplan                pass    2 s      51.3% placed, 1:2, pins on the spine edge
vt-mix                   pass    9 s      SLVT 15.6% tile, 16.0% top
toggle-rate              pass    59 s     44.0% of datapath flops per cycle, RTL dump
gate-toggle-rate*        pass    6 s      44.0% on the final netlists; 32.8% whole run in the sign-off's activity
reset-check              pass    1 s      no output unknown after reset
tile-testbench           pass    2 s      four runs on the tile's own ports
scan-flush-tile          pass    3 s      4 chains
scan-flush-top           pass    11 s     40 chains, 598 shift cycles
flat-timing              pass    15 s     setup +51.8 ps, hold +5.4 ps, func and shift, SS and FF
ir-total                 pass    0 s      0.847% at 1.25 times the virus power
cell-total               pass    0 s      116,848 against 114,000 within 10%
tile-maps                pass    3 s      density and drop maps of the tile
ir-maps                  pass    20 s     drop maps of both levels
handoff-sdc-check        pass    143 s    within 0.43 ps of the sign-off
top-abstract-check*      pass    9 s      no fault; 63 M9 straps a rail, 180 feed points on them
top-views-check*         pass    200 s    SS, TT, FF within 0.9 ps; FF outputs within 0.54 ps of flat
tile-views-compare*      pass    8 s      up to 2.5 ps at FF, 15.6 ps at SS
handoff                  pass    42 s     package of both levels, with manifests
package-read*            pass    140 s    PACKAGE PASS, slacks equal the sign-off's
drc-markers*             pass    50 s     22,347 and 160,092 markers by rule and place
======================== ======= ======== =================================================================

The fourteen failing-case steps (tile without the valid reset, broken scan
chain, toggle rate over the reset on the RTL dump and on the gate-level run,
hold miss in a flat report, drop sum over 3%, halved cell count, empty voltage
file, late input delays in the hand-off SDC, three broken abstracts, two
broken views, a view cut short, five broken packages and a cut DRC marker
file) each failed as they must, every planted case for its own fault. The run
ended with ``37 passed, 0 failed``.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        1 of 1 items passed            (eq_tile: die_area_um2 3413, at most 3414)
   PASS  goals        2 of 2 items passed            (eq_top: die_area_um2 47464, at most 47465;
                                                      bench_symbols_per_cycle 48, at least 48)
   PASS  levels       1 of 1 items passed            (eq_top: the tile's release run, same GDS and RTL)
   FIGURE gate_toggle_rate 0.440
   ABSTRACT PASS eq_top
   VIEWS PASS eq_top
   PACKAGE PASS build/handoff/eq_top
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top

A first run of the same command on commit ``166e4bd`` passed every step as
well (37 of 37, 63.8 minutes), but its ``tile-maps`` step rewrote two
pictures of an older run record in ``runs/``, so the package's manifest named
the commit as modified. Commit ``df20657`` writes those maps to the build, and
the run above was made on it.

What was not checked: the sign-off's DRC ran on a sample of windows (36 of
45 of the tile, 99 of 494 of the top) and did not judge 22,347 and 160,092
markers in rules that stock blocks also break (``drc_markers.rst``). LVS on
ASAP7 traces metal and vias to the cells' pins and extracts no device. No
router read the top's abstract.

====================================
Run: release 1.0, clean checkout
====================================

``make signoff SIGNOFF_FLAGS=--release`` was run in a fresh clone of commit
``7902795`` with an empty build folder, beside the specification's lock. It
synthesized both levels, took them to GDS, ran the sign-off command at each
level with ``--release``, then the project's own checks and ``make handoff``.
It took 42 min 32 s on a machine of 15 cores, whose other load was not
recorded. ``signoff/pending`` was empty.

The commands and their results are given in this table.

======================== ======= ======== =================================================
Step                     Result  Time     Note
======================== ======= ======== =================================================
layout                   pass    122 s    both levels from RTL to GDS, tile views between
eq_tile                  pass    441 s    SIGNOFF PASS eq_tile, 28 passed, record within 2%
eq_top                   pass    1,536 s  SIGNOFF PASS eq_top, 30 passed, record within 2%
floorplan                pass    1 s      51.3% placed, 1:2, pins on the spine edge
vt-mix                   pass    8 s      SLVT 15.6% tile, 16.0% top
toggle-rate              pass    55 s     44.0% of datapath flops per cycle
reset-check              pass    1 s      no output unknown after reset
tile-testbench           pass    2 s      four runs on the tile's own ports
scan-flush-tile          pass    3 s      4 chains
scan-flush-top           pass    8 s      40 chains
flat-timing              pass    14 s     func and shift, SS and FF
ir-total                 pass    1 s      0.847% at 1.25 times the virus power
cell-total               pass    1 s      116,848 against 114,000 within 10%
tile-maps, ir-maps       pass    23 s     drop maps of both levels
handoff-sdc-check        pass    112 s    within 0.43 ps of the sign-off
handoff                  pass    49 s     package of both levels
======================== ======= ======== =================================================

The eight failing cases (tile without the valid reset, broken scan chain,
toggle rate over the reset, hold miss in a flat report, drop sum over 3%,
halved cell count, empty voltage file, late input delays in the hand-off SDC)
each failed as they must. The run ended with ``25 passed, 0 failed``.

The verdict lines were these.

.. code-block:: text

   SIGNOFF PASS eq_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS eq_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   PASS  goals        1 of 1 items passed            (eq_tile: die_area_um2 3413, at most 3414)
   PASS  goals        2 of 2 items passed            (eq_top: die_area_um2 47464, at most 47465;
                                                      bench_symbols_per_cycle 48, at least 48)
   PASS  levels       1 of 1 items passed            (eq_top: the tile's release run, same GDS and RTL)
   mode func corner SS: setup 51.8 ps (TNS 0.0), hold 17.3 ps, met
   mode func corner FF: setup 316.5 ps (TNS 0.0), hold 5.4 ps, met
   FLAT TIMING PASS
   HANDOFF SDC PASS eq_tile
   HANDOFF SDC PASS eq_top

The main figures are given in this table. They equal those of the whole runs
of ``ir_hot_spots.rst`` on the same commit's layout, which the record check
confirmed.

=================================== ================== ==================
Figure                              eq_tile            eq_top
=================================== ================== ==================
Setup slack, SS, func               +31.9 ps           +52.1 ps
Hold slack, FF                      +11.1 ps           +5.7 ps
Static drop, VDD and VSS            0.153%, 0.169%     0.525%, 0.300%
Power at TT, virus                  5.99 mW            58.5 mW (design)
Placed cells, cell area             12,504, 1,583 um2  16,816, 2,127 um2
Die                                 3,413 um2          47,464 um2
Mutants caught, all and control     100%, 85%          100%, 100%
=================================== ================== ==================

A release counts only the main bench for mutants. The tile's three
``reset_n`` mutants, which the tile testbench catches in an ordinary run
(20 of 20 control mutants), are survivors here: 17 of 20, above the bar of
70%.

What was not checked: the sign-off's DRC ran on a sample of windows (36 of
45 of the tile, 99 of 494 of the top) and did not judge 22,347 and 160,092
markers in rules that stock blocks also break. LVS on ASAP7 traces metal and
vias to the cells' pins and extracts no device. The toggle rate is measured
on the RTL dump. The top's own abstract and timing views in the package are
checked by no run.
