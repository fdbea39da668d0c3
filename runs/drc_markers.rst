.. ============================================================================
.. drc_markers.rst
.. Unjudged sign-off DRC markers by rule and level
.. ============================================================================

=========================================
Run: unjudged DRC markers of both levels
=========================================

1 The sign-off's DRC
====================

The figures come from the sign-off runs of the release run of release 1.1,
commit ``4b69163`` (``runs/release.rst``, sign-off 1.6d, SIGNOFF PASS at both
levels). ``scripts/drc_markers.py`` read each level's drc folder and routed
DEF, and at the top also the tile's routed DEF and drc folder, with the
commands of ``make drc-markers``, in 73 s for both levels. Nothing of the
sign-off was run again. For comparison, release 1.0.1 (commit ``df20657``)
had 22,347 markers at the tile and 160,092 at the top.

The sign-off's DRC runs the kit's rules (258 of them) on a sample of windows
cut from the level's GDS, and lists the markers it keeps in
``violations.txt``. The die is divided into the fewest columns and rows of at
most 10 um, which gives 9 by 5 cells of 9.180 x 8.262 um at the tile and 38 by
13 cells of 9.970 x 9.637 um at the top. Each window's GDS holds its cell and a
margin around it, and the deck runs on that GDS whole. Markers in rules that
stock blocks also break are counted but not judged. Both runs judged 0
violations, and neither routed database had a router violation. The notes of
the drc check in each report were these.

.. code-block:: text

   eq_tile  the deck ran on 36 of the die's 45 windows; --seed draws others
   eq_tile  21900 markers lie in 12 rules that stock blocks break too, and are not judged
   eq_top   the deck ran on 99 of the die's 494 windows; --seed draws others
   eq_top   160378 markers lie in 15 rules that stock blocks break too, and are not judged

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
class touched any wiring on its first layer, so the order changes no count
(a one-off query with the script's own layout reader, at both levels). The
markers are given by rule and level in this table. The windows column counts
the windows whose report holds at least one of the rule's markers. The text
is the deck's own, after the rule name.

============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================
Rule         Level   Markers Windows Power   Cell  Tile   Signal Other Deck text
============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================
V7.M8.AUX.2  eq_top   96,545      99  96,545     0      0      0     0 V7 must exactly be the same width as M8 along the
                                                                       direction perpendicular to the M8 length
V4.M5.AUX.2  eq_tile   6,952      36   6,952     0      0      0     0 V4 must exactly be the same width as M5 along the
                                                                       direction perpendicular to the M5 length
V4.M5.AUX.2  eq_top   25,258      99  21,282     0  3,976      0     0
V5.M6.AUX.2  eq_tile   4,657      36   1,004     0      0  3,653     0 V5 must exactly be the same width as M6 along the
                                                                       direction perpendicular to the M6 length
V5.M6.AUX.2  eq_top   13,125      99   2,440     0  2,475  8,210     0
V6.M7.AUX.2  eq_tile   3,664      36   3,664     0      0      0     0 V6 must exactly be the same width as M7 along the
                                                                       direction perpendicular to the M7 length
V6.M7.AUX.2  eq_top    6,122      99   3,630     0  2,492      0     0
V2.M3.AUX.2  eq_tile   3,476      36   3,476     0      0      0     0 V2 must exactly be the same width as M3 along the
                                                                       direction perpendicular to the M3 length
V2.M3.AUX.2  eq_top   12,600      99  10,641     0  1,959      0     0
M1.S.2       eq_tile   1,085      34       0 1,085      0      0     0 Min. spacing between two M1' edges, when one edge
                                                                       is > 36 nm : 25nm
M1.S.2       eq_top    2,449      80       0 1,772    677      0     0
LIG.S.4-5    eq_tile     955      34       0   955      0      0     0 LISD.S.4-5 : Min. spacing between two LIG' edges,
                                                                       when both edge are =< 24 nm : 31nm
LIG.S.4-5    eq_top    1,868      80       0 1,294    574      0     0
M4.S.5       eq_tile     804      36      15     0      0    789     0 Min. parallel run length of two M4 on adjacent
                                                                       tracks : 44nm
M4.S.5       eq_top    1,673      83       9     0    508  1,156     0
M5.S.5       eq_tile     226      29       0     0      0    226     0 Min. parallel run length of two M5 on adjacent
                                                                       tracks : 44nm
M5.S.5       eq_top      606      68       0     0    138    468     0
M4.S.3       eq_tile      31      17      17     0      0     14     0 Min. horizontal tip-to-tip spacing between two M4
                                                                       on adjacent tracks : 40nm
M4.S.3       eq_top       47      25      25     0     10     12     0
LIG.LISD.S.7 eq_tile      24       7       0    24      0      0     0 Min. corner-to-corner spacing between LISD and LIG
                                                                       not on the same net : 15nm
LIG.LISD.S.7 eq_top       16       4       0     8      8      0     0
V0.S.1       eq_tile      19      19       0    19      0      0     0 Min. spacing between V0 instances [on the same M1
                                                                       track or on parallel M1 tracks, if they are fully
                                                                       or partially aligned with each other : 18nm, and
                                                                       Min. spacing between V0 instances on parallel M1
                                                                       tracks, if they are not aligned with each other :
                                                                       27nm (two checks)
V0.S.1       eq_top       28      19       0    20      8      0     0
M4.S.4       eq_tile       7       5       5     0      0      2     0 Min. horizontal tip-to-tip spacing between two M4
                                                                       on adjacent tracks : 40nm
M4.S.4       eq_top       35      21      23     0      2     10     0
V1.S.4       eq_top        4       2       0     4      0      0     0 Min. corner-to-corner spacing between two V1
                                                                       instances—one with and another without, a 5 nm M2
                                                                       end-cap : 27nm
LIG.SDT.S.8  eq_top        2       2       0     2      0      0     0 Min. spacing between LIG and SDT not on the same
                                                                       net : 14nm
Total        eq_tile  21,900      36  15,133 2,083      0  4,684     0
Total        eq_top  160,378      99 134,595 3,100 12,827  9,856     0
============ ======= ======= ======= ======= ===== ====== ====== ===== ==================================================

Of the top's power markers, 8,904 lie within a tile's outline, and all of
them are of V7.M8.AUX.2. They are cuts of the top's own V7 vias, which land
on the tile's M7 supply pins. The four V1.S.4 markers and the two LIG.SDT.S.8
markers lie in the two DFFASRHQNx1 flops of the core reset synchronizer
(``u_core_reset.u_core_sync``), whose LEF draws V1 and M2. The split of the
power markers and the cells were found by one-off queries of the placements,
not by the script.

The top's markers of the tile class were moved into the tile's coordinates
and placed again on the tile's own routed DEF. The result is given in this
table.

============ ======== ====== ===== ====== =====
Rule         In tiles Power  Cell  Signal Other
============ ======== ====== ===== ====== =====
V4.M5.AUX.2     3,976  3,976     0      0     0
V5.M6.AUX.2     2,475    653     0  1,822     0
V6.M7.AUX.2     2,492  2,492     0      0     0
V2.M3.AUX.2     1,959  1,959     0      0     0
M1.S.2            677      0   677      0     0
LIG.S.4-5         574      0   574      0     0
M4.S.5            508      9     0    499     0
M5.S.5            138      0     0    138     0
M4.S.3             10      5     0      5     0
V0.S.1              8      0     8      0     0
LIG.LISD.S.7        8      0     8      0     0
M4.S.4              2      1     0      1     0
Total          12,827  9,095 1,267  2,465     0
============ ======== ====== ===== ====== =====

Section 4 traces these markers to the tile's own run.

3 Window markers that violations.txt leaves out
===============================================

The window reports hold more distinct markers than ``violations.txt`` lists,
1,001 more at the tile and 14,726 more at the top. Every one of them lies in
the margin of the windows that found them. The script places each window
report on the cell under the centre of its markers, and a marker is taken as
in a window's cell when its box touches the cell, edges included. The result
is given in this table.

======= ============== ================= ======== ================= ============
Level   Listed in      Touching the cell Left out Left out and      Margin that
        violations.txt of a window that           touching such a   a window's
                       found them                 cell              markers reach
======= ============== ================= ======== ================= ============
eq_tile         21,900            21,900    1,001                 0 0.873 um
eq_top         160,378           160,378   14,726                 0 1.460 um
======= ============== ================= ======== ================= ============

So the file lists a marker exactly when it touches the cell of a window that
reported it, and leaves out what a window found in its margin alone. This rule
fits every marker of both levels. It was found by comparing positions, and the
sign-off's own code was not read, so it is an observed rule and not a quoted
one. Markers found by two windows where their margins overlap are listed once
(4,183 at the tile and 20,458 at the top), so duplicates explain none of the
left-out markers. Waived or unjudged rules explain none either, because every
marker that touches its window's cell is listed, whatever its rule. The top's
farthest marker is an ACTIVE.AUX.1 marker of ``window9``, 0.494 um long,
which reaches 1.460 um past the cell. In a one-off probe outside the script,
the GDS of two tile windows (``window0`` and ``window1``) held, whole, the M3
and M5 wires that come within about 0.6 um of the cell (they end 0.55 to
0.61 um past it across their direction) and the standard cells that reach
into that margin.

The left-out markers are given by rule in this table. Run counts those that
touch the cell of another window that was run, whose own report does not hold
them. Outside counts those that touch only cells that no window ran. The
classes are those of section 2, on the level's own layout. The last column
tells whether ``violations.txt`` names the rule at all.

============ ======= ======== ===== ======= ====== ===== ===== ====== ===== =====
Rule         Level   Left out Run   Outside Power  Cell  Tile  Signal Other Named
============ ======= ======== ===== ======= ====== ===== ===== ====== ===== =====
V4.M5.AUX.2  eq_tile      323     0     323    323     0     0      0     0 yes
V2.M3.AUX.2  eq_tile      182     0     182    182     0     0      0     0 yes
V5.M6.AUX.2  eq_tile      175     0     175     22     0     0    153     0 yes
GCUT.AUX.1   eq_tile      161   143      18      0   161     0      0     0 no
M1.S.2       eq_tile       32     0      32      0    32     0      0     0 yes
M4.S.5       eq_tile       32     6      26      1     0     0     31     0 yes
LIG.S.4-5    eq_tile       29     0      29      0    29     0      0     0 yes
V6.M7.AUX.2  eq_tile       23     0      23     23     0     0      0     0 yes
M5.S.5       eq_tile       10     0      10      0     0     0     10     0 yes
GATE.S.1     eq_tile        9     9       0      0     9     0      0     0 no
M3.A.1       eq_tile        8     8       0      0     0     0      8     0 no
M3.W.1       eq_tile        7     7       0      0     0     0      7     0 no
M4.W.5       eq_tile        6     4       2      0     0     0      6     0 no
M2.A.1       eq_tile        4     4       0      0     0     0      4     0 no
Total        eq_tile    1,001   181     820    551   231     0    219     0
V7.M8.AUX.2  eq_top     7,857     0   7,857  7,857     0     0      0     0 yes
V4.M5.AUX.2  eq_top     2,134     0   2,134  1,410     0   724      0     0 yes
V5.M6.AUX.2  eq_top     1,534     0   1,534    166     0   540    828     0 yes
V6.M7.AUX.2  eq_top     1,135     0   1,135    208     0   927      0     0 yes
V2.M3.AUX.2  eq_top     1,120     0   1,120    705     0   415      0     0 yes
M1.S.2       eq_top       212     0     212      0    60   152      0     0 yes
M4.S.5       eq_top       201    72     129      1     0    86    114     0 yes
LIG.S.4-5    eq_top       178     0     178      0    55   123      0     0 yes
GCUT.AUX.1   eq_top       104    77      27      0    87    17      0     0 no
GATE.S.1     eq_top       101   101       0      0   101     0      0     0 no
M4.W.5       eq_top        72    52      20      0     0    16     56     0 no
M5.S.5       eq_top        48     4      44      0     0    14     34     0 yes
M2.A.1       eq_top         8     8       0      0     1     0      7     0 no
ACTIVE.AUX.1 eq_top         4     2       2      0     4     0      0     0 no
V0.S.1       eq_top         4     0       4      0     1     3      0     0 yes
V1.M2.EN.2   eq_top         4     2       2      0     0     0      4     0 no
M4.S.3       eq_top         3     0       3      1     0     1      1     0 yes
M4.S.4       eq_top         3     0       3      1     0     1      1     0 yes
M3.A.1       eq_top         2     2       0      0     0     0      2     0 no
M5.W.5       eq_top         2     2       0      0     0     0      2     0 no
Total        eq_top    14,726   322  14,404 10,349   309 3,019  1,049     0
============ ======= ======== ===== ======= ====== ===== ===== ====== ===== =====

The markers counted under Run (181 at the tile, 322 at the top) are most
likely artefacts of the cut. The window whose cell holds them saw the same
place with its full context and reported nothing there. They lie in the nine
rules that ``violations.txt`` never names (ACTIVE.AUX.1, GATE.S.1,
GCUT.AUX.1, M2.A.1, M3.A.1, M3.W.1, M4.W.5, M5.W.5 and V1.M2.EN.2) and in
M4.S.5 and M5.S.5, as a wire or a cell cut off at the margin's edge would
give them. One example is an M4.W.5 marker at (36.089, 4.848) found by the
tile's ``window6``, whose GDS holds a lone M4 piece of 32 x 24 nm there. The
GDS of ``window1``, whose cell holds that place, has an M4 shape of 84 x 24 nm
there, from x = 36.037 um (read in the same probe).

The markers counted under Outside (820 at the tile, 14,404 at the top) lie in
cells that the sample left out, so no window judged their place, and the
sample cannot tell whether each is real. Most are cuts of supply vias in the
AUX.2 rules (551 at the tile and 10,349 at the top are of the power class),
which carry these markers wherever a window covers them. The other level gives
a cross-check for those inside tiles. At the top, 3,019 left-out markers are of
the tile class, and 2,658 of them, moved into the tile, equal a marker of the
tile's ``violations.txt``. Of the rest, 26 equal a marker that the tile's run
also left out, 297 lie where no tile window was run, and 38 lie in a tile
window's cell and are not in its report (GCUT.AUX.1, M4.S.5 and M4.W.5, of
the artefact kind above). At the tile, 104 of the 1,001 left-out markers equal
a marker of the top's ``violations.txt`` in some tile.

4 Tile markers against the tile's own run
=========================================

The top's 12,827 markers of the tile class were moved into each tile
instance's coordinates, by its place and orientation, and compared in rule and
box with the markers of the tile's sign-off run. Each was counted under the
first of these causes that holds.

=========== ===================================================================
Cause       The marker, in the tile's coordinates
=========== ===================================================================
Traced      equals a marker of the tile's ``violations.txt``
Left out    equals a marker that a tile window found in its margin only, which
            the tile's ``violations.txt`` leaves out (section 3)
Not sampled touches the cell of no tile window that was run, and no tile
            window found it
Not found   touches the cell of a tile window that was run, which did not
            find it
=========== ===================================================================

The counts by rule are given in this table.

============ ======== ====== ======== =========== =========
Rule         In tiles Traced Left out Not sampled Not found
============ ======== ====== ======== =========== =========
V4.M5.AUX.2     3,976  3,375       46         555         0
V5.M6.AUX.2     2,475  2,255       21         199         0
V6.M7.AUX.2     2,492  1,988        0         504         0
V2.M3.AUX.2     1,959  1,662       22         275         0
M1.S.2            677    633       15          29         0
LIG.S.4-5         574    533       14          27         0
M4.S.5            508    486        2          20         0
M5.S.5            138    134        2           2         0
M4.S.3             10     10        0           0         0
V0.S.1              8      7        0           1         0
LIG.LISD.S.7        8      8        0           0         0
M4.S.4              2      2        0           0         0
Total          12,827 11,093      122       1,612         0
============ ======== ====== ======== =========== =========

Of the 12,827 markers, 1,734 are not traced, and they fall under two causes.
1,612 lie where the tile's run has no window, because its sample holds 36 of
the tile's 45 cells, so that run never looked there. 122 were found by a tile
window in its margin alone, and they equal 104 distinct markers of the tile's
window reports (some places repeat in two instances). None lies in a cell that
the tile's run covered without finding it, so no marker of the tile class
arises only where the top's wiring or power meets the tile's. The markers that
do arise there are the top's own V7 cuts on the tile's M7 supply pins, which
are of the power class (section 2) and are not counted here. Because no marker
is Not found, none points to a fault of the mapping, and the tiles placed N
and FS trace alike.

The counts by tile instance are given in this table. No cause is Not found,
and ``u_tile[4]`` holds no marker of the top's ``violations.txt``.

=========== =========== ====== ======== ===========
Instance    Orientation Traced Left out Not sampled
=========== =========== ====== ======== ===========
u_tile[0]   N            1,295       37         457
u_tile[1]   FS           1,129        0           0
u_tile[2]   N            1,968        0           0
u_tile[3]   FS               9        6          96
u_tile[5]   FS           2,451       61         940
u_tile[6]   N            1,638        6          96
u_tile[7]   FS           2,603       12          23
=========== =========== ====== ======== ===========

The causes are counted exactly. Whether the 1,612 markers that were not
sampled at the tile are the tile's own is not proven, because the tile's run
never looked at their places. They lie in the same rules and classes as the
traced ones.

5 What chip integration will meet
=================================

Chip integration will meet these rules in its own DRC of the merged GDS, and
on the whole die, not on a sample. Nearly 90% of the top's markers and 69% of
the tile's lie on the supply vias of one level or the other.

The AUX.2 rules ask that a cut be exactly as wide as the metal above it,
across that metal. The top's M8 straps are 2.0 um wide (the specification,
section 7), and each via from a 0.544 um M7 strap up to them is an array of
26 by 7 cuts of 32 nm, so no cut of it can be as wide as the strap. Every one
of the top's 96,545 V7.M8.AUX.2 markers is a cut of such a via. The supply
vias on V2 to V6 of both levels are flagged as the next table shows.

The supply vias of the whole layout are given in this table, with the cuts
that carry a marker of the AUX.2 rule of their layer. A via is counted under
"every cut" when all its cuts carry one.

======= ===== ======== ============= ========== ========= ======
Level   Layer Cuts     With a marker Every cut  Some cuts No cut
======= ===== ======== ============= ========== ========= ======
eq_tile V2      12,630         3,476          0     3,476    734
eq_tile V4       8,420         6,952      3,476         0    734
eq_tile V5       1,200         1,004        502         0     98
eq_tile V6       4,480         3,664        130         1     29
eq_top  V2      72,900        10,641          0    10,641 13,659
eq_top  V4      48,600        21,282     10,641         0 13,659
eq_top  V5       5,504         2,440      1,220         0  1,532
eq_top  V6       8,160         3,630        600        10    750
eq_top  V7     353,892        96,545        511       105  1,470
======= ===== ======== ============= ========== ========= ======

Within the windows, every cut of a supply via carries a marker on V4 to V7,
and exactly one of the three cuts of each V2 via, but for 116 vias on V6 and
V7 that carry markers on some of their cuts only. If the vias outside the
windows behave the same, a DRC of the whole merged GDS with this deck will
show about 354,000 V7.M8.AUX.2 markers and about 440,000 in all on the top's
own supply vias, and about 18,300 on the supply vias of each tile (146,000
for the eight). This is an estimate from the sample, not a count. The supply
vias of both levels hold as many cuts on each layer as in release 1.0.1, so
the estimate is unchanged.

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

6 Not looked at
===============

The record holds only what the sampled windows found. Nine of the tile's 45
windows and 395 of the top's 494 were not run. The window files give no
bounds, so each window was placed on the cell under the centre of its markers'
extents. By that measure 85 of the top's 99 windows lie outside the tile
outlines, 75 of them in the spine, and 14 over tiles, none of them over
``u_tile[3]`` or ``u_tile[4]``. The tiles cover 57.5% of the top's die. The
left-out markers of section 3 are not in the tables of section 2.

No DRC was run for this record, and no marker was judged a fault or not. The
sign-off's gds checks found the GDS equal to the routed database at both
levels. The script reads no GDS. The window GDS files were read only in the
one-off probe of section 3, on three tile windows (``window0``, ``window1``
and ``window6``). The sign-off's code was not read, so the rule by which
``violations.txt`` keeps a marker is inferred from positions, and whether the
nine rules that it never names are among those that stock blocks break is not
known. The deck's rules themselves were not reviewed. Where the deck gives a
rule no text, the script prints its check expression, which no rule here
needed.

``make drc-markers-bad`` runs the script on the tile's drc folder with
``violations.txt`` cut to nine tenths of its lines, and it failed as it must
(``DRC MARKERS FAIL: violations.txt holds 19710 markers, the report counts
21900``). ``make drc-markers-grid-bad`` gives it a report that notes 44
windows, which no grid of 10 um cells gives, and it failed as well (``DRC
MARKERS FAIL: window reports: a grid of 9 x 5 windows of at most 10.0 um, the
report notes 44``). The other failing inputs were run once each outside make,
on the sign-off runs of release 1.0.1, and were not repeated for release 1.1.
They were a file cut inside a line, a missing file, a missing or cut window
report, a DEF cut short, a DEF with an unknown via and a missing cell LEF, and
for the window accounts a window report that repeats another's (``window1 and
window0 fall on the same cell``), a window report with one marker added 3.3 um
past its cell, a tile drc folder that does not exist and one whose
``violations.txt`` is cut to 20,000 lines. Each made the script fail.

Release 1.2
===========

In the release 1.2 run at commit ``fdd70bb`` (``release.rst``) the record
was made for the ECO'd top: 161,497 markers in 15 rules from 99 windows
(136,514 of the power class, 3,304 cell, 11,513 tile, 10,166 signal, none
other), against 160,378 for the frozen top, and 21,900 for the unchanged
tile. The first release 1.2 run, whose router had moved start wires, gave
161,658 for the ECO'd top. A window report with no
markers now counts zero when it is whole: a report database of the level
with one category for each rule that ran, and a window log that ends with
the deck's last line. Such a window is placed on the grid cell that holds
more than half of its clip's shapes. ``make drc-markers-empty`` takes
window0's markers out of the tile's report (and those of them that no other
window found out of ``violations.txt`` and the count), and the script passes
with 21,276 markers from 36 windows. ``make drc-markers-missing-bad``,
``-cut-bad`` and ``-text-bad`` give it window0's report missing, cut in half
and replaced by text that is not XML, and each failed.

Release 1.2.1
=============

In the release 1.2.1 run at commit ``7546f6b`` (``release.rst``) the record
was made for its ECO'd top: 161,444 markers in 15 rules from 99 windows
(136,511 of the power class, 3,304 cell, 11,513 tile, 10,116 signal, none
other), 53 fewer than release 1.2's, against 160,378 for the frozen top and
21,900 for the unchanged tile. The classes were read from the run's
``build/drc_markers/eq_top.txt``; no marker was looked at one by one.
