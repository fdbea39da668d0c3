.. ============================================================================
.. handoff_checks.rst
.. The top's abstract, views and package as integration reads them
.. ============================================================================

===============================================
Run: the top's abstract, views and package read
===============================================

The top's abstract and timing views had not been checked at release 1.0, and
they are the first files that chip integration reads. The checks below ran in
the release run of commit ``df20657`` (``runs/release.rst``), on its routed
databases and whole sign-off runs.

1 Abstract
==========

The abstract of release 1.0 was written by the layout tool's own abstract
command, with the block's wires bloated as obstructions. The new check failed
it with 1,428 faults. It had no ORIGIN, it carried implant and Vt layers, it
left M1 open outside the top's own wires, so that the cells' M1 was not
covered, and it buried pins under obstructions on M3 and M9.

The abstract is now written by ``flow/eq_top/abstract.tcl`` and
``scripts/abstract_obstructions.py``. ``make top-abstract-check`` reads it
with the routed DEF, the GDS, the final netlist and the bump feed points.

.. code-block:: text

   outline 378.864 x 125.280 um
   spine y 47.520 to 77.760 um, centre channel x 183.276 to 195.264 um
   supply VDD: 63 M9 straps, 180 feed points, 0 off
   supply VSS: 63 M9 straps, 180 feed points, 0 off
   pins: 643 signal, 2 supply; GDS 769 pin boxes, 645 labels
   M3: 22 obstructions, 15 cut-outs, clearance 0.031 um
   M4: 135 obstructions, 50 cut-outs, clearance 0.072 um
   M5: 17 obstructions, 15 cut-outs, clearance 0.072 um
   M6: 74 obstructions, 71 cut-outs, clearance 0.072 um
   ABSTRACT PASS eq_top

A copy with adc_valid moved to the east edge, one without reg_ack and one
with an obstruction over core_clk failed with 6, 5 and 7 faults, each naming
the planted one. No router was run against the abstract, so pin access from
the die edge rests on the technology LEF's spacing, which sets the cut-outs.

2 Timing views
==============

``make top-views-check`` times each view in a one-instance wrapper and the
routed top under one probe, and compares 1,917 figures a corner. The release
1.0 views, written from the flow's own extraction, failed it by up to 17 ps.
The flow's SPEF grounds all coupling, sets no via resistance and holds 6.4%
more capacitance than the sign-off's, whose three corner files are
byte-identical (one rules file). The views are now written from the sign-off's
parasitics of each corner. The worst differences, view minus routed top, are
given in this table.

========= ===================== ======================
Figure    Release 1.0 views     Views of this run
          SS / TT / FF (ps)     SS / TT / FF (ps)
========= ===================== ======================
setup     -16.3 / -13.7 / -12.3 +0.10 / +0.13 / +0.07
hold      +16.9 / +14.4 / +13.0 -0.24 / -0.41 / -0.07
late      -12.3 / -11.9 / -11.8 +0.86 / +0.90 / +0.66
early     -11.4 / -10.9 / -10.7 -0.34 / -0.36 / -0.18
pin cap   +0.58 fF at every     0.000 fF
          corner
========= ===================== ======================

At FF the earliest arrival of every decision output lies within 0.17 ps of
flat timing with the tiles' netlists and parasitics, against 6.0 ps before.
The pulse-width arcs are left with a one-sided bound, because the single arc
at the clock pin gives 28 to 62 ps less slack than the routed top, which
removes common clock-path pessimism. A fast view with one clock-to-output
table 10 ps late failed, and so did the slow view offered as the fast one.

The tile's views, which the top's layout and sign-off read, are still written
from the flow's own extraction. ``make tile-views-compare`` wrote them again
from the tile's sign-off parasitics for comparison.

========================== ========= ========= =========
Largest difference (ps)    SS        TT        FF
========================== ========= ========= =========
setup checks               -15.6     -10.5     -7.3
hold checks                +6.2      +4.1      +2.5
clock to output            -4.6      -3.0      -2.1
minimum period             -9.8      -4.6      -3.6
========================== ========= ========= =========

The top reads hold at FF up to 2.5 ps optimistic at the tile's inputs and
2.1 ps at its outputs. Flat timing with both levels' netlists and sign-off
parasitics found +5.4 ps of hold, against the top's +5.7 ps, so no miss is
hidden. Writing the tile's views from its sign-off parasitics would make the
top's layout wait for the tile's sign-off, and was not done.

3 Package read alone
====================

``make package-read`` ran ``scripts/read_package.sh`` on
``build/handoff/eq_top/`` in an empty scratch folder with the kit alone.

.. code-block:: text

   ok   eq_top.lef: BLOCK 378.864 x 125.280 um, origin 0 0, 645 pins
   ok   eq_tile.lef: BLOCK 82.620 x 41.310 um, origin 0 0, 314 pins
   ok   eq_top_SS.lib: area 14790.8 um2, 645 pins (ground 1, input 377, output 266, power 1)
   ok   timing.func.SS: 36 drivers unannotated, 0 of them with a load, 0 partially annotated
   ok   timing.func.SS: check_setup clean
   ok   timing.func.SS: worst setup slack +52.1 ps, hold +17.7 ps
   ok   timing.func.FF: worst setup slack +336.2 ps, hold +5.7 ps
   ok   pins: 643 signal pins agree by name and direction in LEF, Liberty and netlist, supply pins VDD VSS in LEF and Liberty
   ok   eq_top.gds: eq_tile placed 8 times (netlist 8), 372 cells, 0 empty
   ok   eq_top.gds: 645 labels for 645 LEF pins, 0 unknown names, 0 pins unlabelled, 0 off the pin's LEF shape
   ok   MANIFEST: eq_top from commit df20657, 29 files, 0 changed, 0 absent, 0 unlisted []
   ok   results/signoff_report.json: verdict PASS for eq_top
   PACKAGE PASS build/handoff/eq_top

Copies without the FF SPEF, with the label reg_ack renamed, with an SDC port
that the netlist lacks, without one loaded net's parasitics and with a file
changed after the manifest each failed for their own fault. The 36
unannotated drivers have no load (doc/integration.rst, section 1.3).

4 Not checked
=============

The abstract was not read by a router. The views were probed at one input
slew and one load, so other table entries were not compared. The package
script checks ``scan_chains.txt`` and ``results/`` against the manifest only.
