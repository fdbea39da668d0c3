.. ============================================================================
.. handoff_checks.rst
.. The top's abstract, views and package as integration reads them
.. ============================================================================

===============================================
Run: the top's abstract, views and package read
===============================================

The top's abstract and timing views are the first files that chip
integration reads. They had not been checked at release 1.0, and the checks
below were added for release 1.0.1. The figures come from the release run of
release 1.1, commit ``4b69163`` (``runs/release.rst``), on its routed
databases and whole sign-off runs.

1 Abstract
==========

The abstract of release 1.0 was written by the layout tool's own abstract
command, with the block's wires bloated as obstructions. When the check was
written for release 1.0.1, it failed that abstract with 1,428 faults. It had
no ORIGIN, it carried implant and Vt layers, it left M1 open outside the top's
own wires, so that the cells' M1 was not covered, and it buried pins under
obstructions on M3 and M9.

Since release 1.0.1 the abstract is written by ``flow/eq_top/abstract.tcl``
and ``scripts/abstract_obstructions.py``. ``make top-abstract-check`` reads it
with the routed DEF, the GDS, the final netlist and the bump feed points. It
printed these lines for release 1.1.

.. code-block:: text

   outline 378.864 x 125.280 um
   spine y 47.520 to 77.760 um, centre channel x 183.276 to 195.264 um
   supply VDD: 63 M9 straps, 180 feed points, 0 off
   supply VSS: 63 M9 straps, 180 feed points, 0 off
   pins: 643 signal, 2 supply; GDS 769 pin boxes, 645 labels
   M3: 23 obstructions, 15 cut-outs, clearance 0.031 um
   M4: 132 obstructions, 50 cut-outs, clearance 0.072 um
   M5: 17 obstructions, 15 cut-outs, clearance 0.072 um
   M6: 74 obstructions, 71 cut-outs, clearance 0.072 um
   ABSTRACT PASS eq_top

M1, M2 and M7 have one obstruction each and no cut-out. A copy with adc_valid
moved to the east edge, one without reg_ack and one with an obstruction over
core_clk failed with 6, 5 and 7 faults, each naming the planted one. No router
was run against the abstract, so pin access from the die edge rests on the
technology LEF's spacing, which sets the cut-outs.

2 Timing views
==============

``make top-views-check`` times each view in a one-instance wrapper and the
routed top under one probe, and compares 1,917 figures a corner. The views
of release 1.0 were written from the flow's own extraction, and at release
1.0.1 they failed this check by up to 17 ps. That extraction was the layout
tool's own, which grounded most couplings and read short nets high
(``runs/correlation.rst``). Since release 1.0.1 the views are written from
the sign-off's parasitics of each corner, whose three files are
byte-identical (one rules file). Since release 1.1 the flow's own SPEF equals
the sign-off's as well. The worst differences, view minus routed top, are
given in this table.

========= ===================== ======================
Figure    Release 1.0 views     Release 1.1 views
          SS / TT / FF (ps)     SS / TT / FF (ps)
========= ===================== ======================
setup     -16.3 / -13.7 / -12.3 +0.16 / +0.13 / +0.09
hold      +16.9 / +14.4 / +13.0 -0.50 / -1.07 / -0.21
late      -12.3 / -11.9 / -11.8 +0.93 / +0.89 / +0.64
early     -11.4 / -10.9 / -10.7 -0.48 / -0.39 / -0.30
pin cap   +0.58 fF at every     0.000 fF
          corner
========= ===================== ======================

The minimum period differs by at most 1.62 ps (SS), within its bound of
8.74 ps. The largest slack difference is the hold figure at TT (-1.07 ps at
test_mode), against a bound of 2 ps. At FF the earliest arrival of every
decision output lies within 0.17 ps of flat timing with the tiles' netlists
and parasitics, and the latest within 0.54 ps, against 6.0 ps for the views of
release 1.0. The pulse-width arcs are left with a one-sided bound, because the
single arc at the clock pin gives 27.5 to 43.9 ps less slack than the routed
top, which removes common clock-path pessimism. A fast view with one
clock-to-output table 10 ps late failed, and so did the slow view offered as
the fast one.

The tile's views, which the top's layout and sign-off read, are written from
the flow's extraction of the routed tile. ``make tile-views-compare`` wrote
them again from the tile's sign-off parasitics for comparison. At release
1.0.1 the flow's extraction was the layout tool's own, and the largest
differences were those of this table.

========================== ========= ========= =========
Largest difference (ps)    SS        TT        FF
========================== ========= ========= =========
setup checks               -15.6     -10.5     -7.3
hold checks                +6.2      +4.1      +2.5
clock to output            -4.6      -3.0      -2.1
minimum period             -9.8      -4.6      -3.6
========================== ========= ========= =========

So the top read hold at FF up to 2.5 ps optimistic at the tile's inputs and
2.1 ps at its outputs. In release 1.1 the flow's extraction equals the
sign-off's, and the comparison found no difference in any of the 1,248
tables of each corner (0.00 ps for every kind of arc at SS, TT and FF). A
fast view cut short failed it, as it must.

3 Package read alone
====================

``make package-read`` ran ``scripts/read_package.sh`` on
``build/handoff/eq_top/`` in an empty scratch folder with the kit alone.

.. code-block:: text

   ok   eq_top.lef: BLOCK 378.864 x 125.280 um, origin 0 0, 645 pins
   ok   eq_tile.lef: BLOCK 82.620 x 41.310 um, origin 0 0, 314 pins
   ok   eq_top_SS.lib: area 14658.2 um2, 645 pins (ground 1, input 377, output 266, power 1)
   ok   timing.func.SS: 34 drivers unannotated, 0 of them with a load, 0 partially annotated
   ok   timing.func.SS: check_setup clean
   ok   timing.func.SS: worst setup slack +90.3 ps, hold +16.6 ps
   ok   timing.func.FF: worst setup slack +361.9 ps, hold +7.8 ps
   ok   pins: 643 signal pins agree by name and direction in LEF, Liberty and netlist, supply pins VDD VSS in LEF and Liberty
   ok   eq_top.gds: eq_tile placed 8 times (netlist 8), 374 cells, 0 empty
   ok   eq_top.gds: 645 labels for 645 LEF pins, 0 unknown names, 0 pins unlabelled, 0 off the pin's LEF shape
   ok   MANIFEST: eq_top from commit 4b69163, 29 files, 0 changed, 0 absent, 0 unlisted []
   ok   results/signoff_report.json: verdict PASS for eq_top
   PACKAGE PASS build/handoff/eq_top

The worst slacks read from the package and those of the top's sign-off are
given in this table. The package is timed with the hand-off SDC, so its
figures differ from the sign-off's as those of section 4 do.

====== ========================= =========================
Corner Package, func setup, hold Sign-off, func setup, hold
====== ========================= =========================
SS     +90.3, +16.6 ps           +90.3, +16.7 ps
TT     +318.7, +13.5 ps          +319.4, +14.3 ps
FF     +361.9, +7.8 ps           +361.7, +7.7 ps
====== ========================= =========================

Copies without the FF SPEF, with the label reg_ack renamed, with an SDC port
that the netlist lacks, without one loaded net's parasitics and with a file
changed after the manifest each failed for their own fault. The 34
unannotated drivers have no load. Release 1.0.1 had 36, and which two of
them the new layout loses was not looked at.

4 Hand-off SDC
==============

``make handoff-sdc-check`` times each level in both modes at SS and FF in
OpenSTA, with the plain SDC of the hand-off, the final netlist and the
sign-off's SPEF, and holds each worst setup and hold slack within 1 ps of the
sign-off's. The largest differences, hand-off minus sign-off, are given in
this table.

======= ===================== ===================== ===================
Level   Setup, SS / FF (ps)   Hold, SS / FF (ps)    Result
======= ===================== ===================== ===================
eq_tile -0.247 / -0.005       -0.158 / -0.036       HANDOFF SDC PASS
eq_top  +0.000 / +0.151       -0.083 / +0.102       HANDOFF SDC PASS
======= ===================== ===================== ===================

The tile's setup figure at SS is that of the shift mode. At release 1.0.1 the
largest difference was 0.43 ps. A copy of the tile's service SDC with every
maximum input delay 50 ps later failed, as it must, at -47.3 ps (SS) and
-50.0 ps (FF) of setup.

5 Not checked
=============

The abstract was not read by a router. The views were probed at one input
slew and one load, so other table entries were not compared. The package
script checks ``scan_chains.txt`` and ``results/`` against the manifest only.
The hand-off SDC check compared SS and FF only. At TT the package read the
service mode's worst setup 0.7 ps and its worst hold 0.8 ps under the
sign-off's, within the check's bound of 1 ps but compared by no check, and
the cause was not traced. Release 1.2 adds TT to the check (section 6).

6 Release 1.2
=============

Release 1.2's package is that of the ECO'd top (``eco.rst``), and the checks
above ran again on it in the release 1.2 run at commit ``fdd70bb``
(``release.rst``). The hand-off SDC check now compares SS, TT and FF, with
the same bound of 1 ps, and fails where the sign-off's report lacks a TT
figure (``make handoff-sdc-check-tt-bad``). The largest differences,
hand-off minus sign-off, are given in this table.

======= ============================ ============================ ================
Level   Setup, SS / TT / FF (ps)     Hold, SS / TT / FF (ps)      Result
======= ============================ ============================ ================
eq_tile -0.247 / -0.048 / -0.005     -0.158 / +0.189 / -0.036     HANDOFF SDC PASS
eq_top  +0.000 / -0.275 / -0.238     +0.611 / +0.489 / +0.000     HANDOFF SDC PASS
======= ============================ ============================ ================

The hand-off SDC reads the ECO'd top's hold 0.6 ps above the sign-off's at
SS and 0.5 ps above at TT, within the bound; the paths behind these two
figures were not looked at. The ECO'd top's views are within 1.1 ps of the
routed top at every corner (hold at TT, ``test_mode``). The package read
gives setup +51.7, +284.4 and +340.0 ps and hold +16.5, +12.7 and +5.4 ps at
SS, TT and FF in service, as the hand-off SDC check does, against the
sign-off's +51.7, +284.7 and +340.3 ps and +15.9, +12.2 and +5.4 ps. The
package read also reads ``results/verdict.txt``, which gives SIGNOFF PASS
for the ECO'd top, and its manifest names commit ``fdd70bb`` with 30 files,
none changed. The abstract check and the DRC marker record passed on the
ECO'd top.

7 Abstract routed
=================

Sections 1 and 5 left pin access from the die edge to the technology LEF's
spacing, because no router had read the abstract. ``make abstract-route``
now routes to it. The figures below come from the release 1.2.1 run at
commit ``7546f6b`` (``release.rst``), and the same lines came from the
abstract that release 1.2's flow wrote, which equals it and release 1.1's by
SHA-256.

The scratch design holds one ``eq_top`` instance of the abstract at 0.576 um
from each side of a 380.016 x 126.432 um die, with the kit's technology LEF
and tracks. Each signal pin has a net to a port on the nearest die edge, on
the pin's own layer and track. The pins and the router's wire on each layer
are given in this table.

===== ===== ===== ===== =========
Layer West  East  South Wire (um)
===== ===== ===== ===== =========
M3    0     0     94    54
M4    178   115   0     170
M5    0     0     65    37
M6    113   78    0     111
All   291   193   159   373
===== ===== ===== ===== =========

The 643 nets match the 645 pins of the abstract less VDD and VSS. The check
printed these lines.

.. code-block:: text

   scratch design: 643 nets, die 380.016 x 126.432 um, ports by edge E 193, S 159, W 291, to build/abstract_route/design.def
   ABSTRACT ROUTE PASS eq_top: 643 nets, 643 of 643 pins reached, 0 violations, wire 373.3 um, 0.2 s

Every wire runs straight along its pin's track, with no via. The detailed
route had no violation from its first iteration, and its check after the
route wrote an empty report. The 0.2 s is the layout session from reading the
LEF to writing the routed DEF, and the whole target took 1.7 s.

In ``make abstract-route-bad`` the copy of the abstract has one more M4
obstruction (378.708 73.872 378.864 73.896), which covers dec_valid on the
east edge and reaches 0.072 um into the outline along the pin's own track.
The target printed these lines and failed, as it must.

.. code-block:: text

   fault: pin dec_valid: M4 wire over an obstruction at (379.401, 74.448)
   closed_cut_out: failed on pin dec_valid with 1 faults

The router drew dec_valid straight into the buried pin, and its own check
found no violation. The fault was seen only by the check's test of every wire
against the abstract's obstructions. A rectangle 0.072 um wider on every
side, tried by hand, also covered the pins on the two neighbouring tracks.
The router then left two Metal Spacing violations, on dec_soft[87] and
dec_soft[52], which it had led round on M2, and the check named dec_valid,
dec_hard[24] and dec_soft[125] for wires over the obstruction. The three
runs are compared in this table.

======================== ==== ======= ========== ====== =======
Abstract                 Nets Reached Violations Faults Verdict
======================== ==== ======= ========== ====== =======
released                 643  643     0          0      PASS
dec_valid cut-out closed 643  643     0          1      FAIL
wider rectangle, by hand 643  643     2          5      FAIL
======================== ==== ======= ========== ====== =======

Every pin was entered on its own layer and track, so entry through a via,
from another layer or along another track was not tried. Inside the outline
the cut-outs leave little room for such entry, because every other layer is
obstructed over the pins. Antennas, timing and coupling were not judged, and
neither were a chip's own rules and track offsets. Only the project's router
was run, and its violation check does not see a wire over an obstruction that
covers the pin the wire enters.

8 Release 1.2.1
===============

In the release 1.2.1 run at commit ``7546f6b`` the package is again the
ECO'd top's. The hand-off SDC alone read every figure within 0.43 ps of the
sign-off at SS, TT and FF, the top's views were within 1.1 ps of the routed
top (the hold figure at TT of the input ``test_mode``, -1.06 ps, as in
release 1.2), the abstract check found no fault, the router reached every
pin of the abstract (section 7), and the package read alone gave ``PACKAGE
PASS``.
