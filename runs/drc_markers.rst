.. ============================================================================
.. drc_markers.rst
.. Unjudged sign-off DRC markers by rule and level
.. ============================================================================

=========================================
Run: unjudged DRC markers of both levels
=========================================

1 The sign-off's DRC
====================

The figures come from the sign-off runs of the release build of commit
``7902795`` (sign-off 1.6d, which ``signoff --version`` also prints, SIGNOFF
PASS at both levels). ``scripts/drc_markers.py`` (``make drc-markers``) read
each level's drc folder and routed DEF, and the tile's routed DEF for the
markers inside the tiles at the top. It took 52 s. Nothing of the sign-off was
run again.

The sign-off's DRC runs the kit's rules (258 of them) on a sample of windows
cut from the level's GDS, and lists the markers it keeps in
``violations.txt``. Markers in rules that stock blocks also break are counted
but not judged. Both runs judged 0 violations, and neither routed database
had a router violation. The notes of the drc check in each report were these.

.. code-block:: text

   eq_tile  the deck ran on 36 of the die's 45 windows; --seed draws others
   eq_tile  22347 markers lie in 12 rules that stock blocks break too, and are not judged
   eq_top   the deck ran on 99 of the die's 494 windows; --seed draws others
   eq_top   160092 markers lie in 15 rules that stock blocks break too, and are not judged

2 Markers by rule and level
===========================

Every marker of ``violations.txt`` was found in at least one window report,
and each was placed by its box in one class. The classes are given in this
table, in the order in which they are tried. A rule's first layer is the one
whose shapes the deck flags (V7 in V7.M8.AUX.2). Wire ends are taken as
extended by half the wire width.

====== ======================================================================
Class  Marker box
====== ======================================================================
Cell   within a placed standard cell's outline, rule on M1, V0, a front-end
       layer or a layer that the cell's own LEF draws
Power  touches a VDD or VSS wire, via or pin of the level's DEF on the rule's
       first layer
Signal touches a regular net's wire, via or pin on the rule's first layer
Tile   within a tile's outline (top only)
Other  none of these
====== ======================================================================

No marker touched both supply and signal shapes, and no marker of the cell
class touched any wiring on its first layer, so the order changes no count.
The markers are given by rule and level in this table. The windows column
counts the windows whose report holds at least one of the rule's markers. The
text is the deck's own, after the rule name.

============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================
Rule         Level   Markers Windows Power   Cell  Tile   Signal Other Deck text
============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================
V7.M8.AUX.2  eq_top   97,228      99  97,228     0      0      0     0 V7 must exactly be the same width as M8 along the
                                                                       direction perpendicular to the M8 length
V4.M5.AUX.2  eq_tile   7,020      36   7,020     0      0      0     0 V4 must exactly be the same width as M5 along the
                                                                       direction perpendicular to the M5 length
V4.M5.AUX.2  eq_top   25,296      99  21,666     0  3,630      0     0
V5.M6.AUX.2  eq_tile   5,109      36     996     0      0  4,113     0 V5 must exactly be the same width as M6 along the
                                                                       direction perpendicular to the M6 length
V5.M6.AUX.2  eq_top   12,876      99   2,480     0  2,489  7,907     0
V2.M3.AUX.2  eq_tile   3,510      36   3,510     0      0      0     0 V2 must exactly be the same width as M3 along the
                                                                       direction perpendicular to the M3 length
V2.M3.AUX.2  eq_top   12,619      99  10,833     0  1,786      0     0
V6.M7.AUX.2  eq_tile   3,608      36   3,608     0      0      0     0 V6 must exactly be the same width as M7 along the
                                                                       direction perpendicular to the M7 length
V6.M7.AUX.2  eq_top    5,762      99   3,690     0  2,072      0     0
M1.S.2       eq_tile   1,013      36       0 1,013      0      0     0 Min. spacing between two M1' edges, when one edge
                                                                       is > 36 nm : 25nm
M1.S.2       eq_top    2,361      81       0 1,776    585      0     0
LIG.S.4-5    eq_tile     917      36       0   917      0      0     0 LISD.S.4-5 : Min. spacing between two LIG' edges,
                                                                       when both edge are =< 24 nm : 31nm
LIG.S.4-5    eq_top    1,863      81       0 1,327    536      0     0
M4.S.5       eq_tile     856      35      16     0      0    840     0 Min. parallel run length of two M4 on adjacent
                                                                       tracks : 44nm
M4.S.5       eq_top    1,495      82      13     0    405  1,077     0
M5.S.5       eq_tile     246      26       0     0      0    246     0 Min. parallel run length of two M5 on adjacent
                                                                       tracks : 44nm
M5.S.5       eq_top      464      56       0     0    128    336     0
M4.S.3       eq_tile      21      11      14     0      0      7     0 Min. horizontal tip-to-tip spacing between two M4
                                                                       on adjacent tracks : 40nm
M4.S.3       eq_top       32      21      19     0      9      4     0
V0.S.1       eq_tile      16      15       0    16      0      0     0 Min. spacing between V0 instances [on the same M1
                                                                       track or on parallel M1 tracks, if they are fully
                                                                       or partially aligned with each other : 18nm, and
                                                                       Min. spacing between V0 instances on parallel M1
                                                                       tracks, if they are not aligned with each other :
                                                                       27nm (two checks)
V0.S.1       eq_top       32      23       0    24      8      0     0
M4.S.4       eq_tile      11       7       9     0      0      2     0 Min. horizontal tip-to-tip spacing between two M4
                                                                       on adjacent tracks : 40nm
M4.S.4       eq_top       28      21      19     0      5      4     0
LIG.LISD.S.7 eq_tile      20       6       0    20      0      0     0 Min. corner-to-corner spacing between LISD and LIG
                                                                       not on the same net : 15nm
LIG.LISD.S.7 eq_top       24       5       0    16      8      0     0
V1.S.4       eq_top        8       3       0     8      0      0     0 Min. corner-to-corner spacing between two V1
                                                                       instances—one with and another without, a 5 nm M2
                                                                       end-cap : 27nm
LIG.SDT.S.8  eq_top        4       2       0     4      0      0     0 Min. spacing between LIG and SDT not on the same
                                                                       net : 14nm
Total        eq_tile  22,347      36  15,173 1,966      0  5,208     0
Total        eq_top  160,092      99 135,948 3,155 11,661  9,328     0
============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================

Of the top's power markers, 7,952 lie within a tile's outline. They are cuts
of the top's own V7 vias, which land on the tile's M7 supply pins. The eight
V1.S.4 markers lie in the four DFFASRHQNx1 flops of the two reset
synchronizers, whose LEF draws V1 and M2 (the cells were found by a one-off
query of the placements, not by the script).

The top's markers of the tile class were moved into the tile's coordinates
and placed again on the tile's own routed DEF. The result is given in this
table.

============ ======== ====== ===== ====== =====
Rule         In tiles Power  Cell  Signal Other
============ ======== ====== ===== ====== =====
V4.M5.AUX.2     3,630  3,630     0      0     0
V5.M6.AUX.2     2,489    557     0  1,932     0
V6.M7.AUX.2     2,072  2,072     0      0     0
V2.M3.AUX.2     1,786  1,786     0      0     0
M1.S.2            585      0   585      0     0
LIG.S.4-5         536      0   536      0     0
M4.S.5            405      6     0    399     0
M5.S.5            128      0     0    128     0
M4.S.3              9      6     0      3     0
V0.S.1              8      0     8      0     0
LIG.LISD.S.7        8      0     8      0     0
M4.S.4              5      4     0      1     0
Total          11,661  8,061 1,137  2,463     0
============ ======== ====== ===== ====== =====

In a one-off probe outside the script, 10,191 of these 11,661 markers, moved
into the tile's coordinates, equal a marker of the tile's own
``violations.txt`` in rule and box, for tiles placed N and FS alike. The other
1,470 were not traced.

3 What chip integration will meet
=================================

Chip integration will meet these rules in its own DRC of the merged GDS, and
on the whole die, not on a sample. Nearly 90% of the top's markers and 68% of
the tile's lie on the supply vias of one level or the other.

The AUX.2 rules ask that a cut be exactly as wide as the metal above it,
across that metal. The top's M8 straps are 2.0 um wide (the specification,
section 7), and each via from a 0.544 um M7 strap up to them is an array of
26 by 7 cuts of 32 nm, so no cut of it can be as wide as the strap. Every one
of the top's 97,228 V7.M8.AUX.2 markers is a cut of such a via. The supply
vias on V2 to V6 of both levels are flagged as the next table shows.

The supply vias of the whole layout are given in this table, with the cuts
that carry a marker of the AUX.2 rule of their layer. A via is counted under
"every cut" when all its cuts carry one.

======= ===== ======== ============= ========== ========= ======
Level   Layer Cuts     With a marker Every cut  Some cuts No cut
======= ===== ======== ============= ========== ========= ======
eq_tile V2      12,630         3,510          0     3,510    700
eq_tile V4       8,420         7,020      3,510         0    700
eq_tile V5       1,200           996        498         0    102
eq_tile V6       4,480         3,608        128         1     31
eq_top  V2      72,900        10,833          0    10,833 13,467
eq_top  V4      48,600        21,666     10,833         0 13,467
eq_top  V5       5,504         2,480      1,240         0  1,512
eq_top  V6       8,160         3,690        609        12    739
eq_top  V7     353,892        97,228        513       106  1,467
======= ===== ======== ============= ========== ========= ======

Within the windows, every cut of a supply via carries a marker on V4 to V7,
and exactly one of the three cuts of each V2 via, but for 119 vias on V6 and
V7 that carry markers on some of their cuts only. If the vias outside the
windows behave the same, a DRC of the whole merged GDS with this deck will
show about 354,000 V7.M8.AUX.2 markers and about 440,000 in all on the top's
own supply vias, and about 18,300 on the supply vias of each tile (146,000
for the eight). This is an estimate from the sample, not a count.

The other markers are of two kinds. The router's single-cut V5 vias and its
wires on adjacent M4 and M5 tracks give the signal markers (V5.M6.AUX.2,
M4.S.5, M5.S.5 and the few M4 tip-to-tip markers). The cell markers (M1.S.2,
LIG.S.4-5, LIG.LISD.S.7, LIG.SDT.S.8, V0.S.1 and V1.S.4) lie inside the kit's
standard cells and come with every instance of them.

The deck labels some rules oddly, and a DRC with the same deck will show the
same labels. M1.S.2 is output with a blank name, so the window reports name
its category by two spaces. LIG.LISD.S.7 and LIG.SDT.S.8 are output with the
name and the text joined, so their category is the rule name followed by its
text, with no description. The text of LIG.S.4-5 begins with LISD.S.4-5, and
M4.S.4 has the text of M4.S.3. The table above gives the rule names as
``violations.txt`` gives them.

4 Not looked at
===============

The record holds only what the sampled windows found. Nine of the tile's 45
windows and 395 of the top's 494 were not run. The window files give no
bounds, so each window was placed at the centre of its markers' extents. By
that measure 87 of the top's 99 windows lie outside the tile outlines, mostly
in the spine, and 12 over tiles, none of them over ``u_tile[3]`` or
``u_tile[4]``. The tiles cover 57.5% of the top's die.

The window reports hold more distinct markers than ``violations.txt`` lists
(23,312 against 22,347 at the tile and 174,801 against 160,092 at the top),
also in rules that the file does not name at all (GATE.S.1, GCUT.AUX.1,
M2.A.1, M3.A.1, M3.W.1, M4.W.5, M5.W.5 and V1.M2.EN.2). Why the sign-off left
them out was not examined, and they are not in the tables.

No DRC was run for this record, no GDS was read (the sign-off's gds checks
found the GDS equal to the routed database at both levels), and no marker was
judged a fault or not. The deck's rules themselves were not reviewed. Where
the deck gives a rule no text, the script prints its check expression, which
no rule here needed.

``make drc-markers-bad`` runs the script on the tile's drc folder with
``violations.txt`` cut to 20,000 whole lines, and it failed as it must (``DRC
MARKERS FAIL: violations.txt holds 20000 markers, the report counts 22347``).
Run once each outside make, a file cut inside a line, a missing file, a
missing or cut window report, a DEF cut short, a DEF with an unknown via and a
missing cell LEF each made it fail as well.
