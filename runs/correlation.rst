.. ============================================================================
.. correlation.rst
.. Extraction and estimates of the flow against sign-off
.. ============================================================================

===================================================
Run: the layout flow's parasitics against sign-off
===================================================

Up to release 1.0.1 the layout flow extracted its routed stages with the
layout tool's own extractor. The ECO of each level repaired timing on those
parasitics, the tile's views were written from them, and the top was laid
out and signed off against those views. The sign-off extracts with OpenROAD's
extractor and the kit's rules file. This record compares the two, gives the
cause of each difference and the fix, and shows how well the estimates before
routing foretell the routed timing.

The "before" figures come from the release build of commit ``df20657``
(release 1.0.1). The "after" figures come from the release build of release
1.1 (``release.rst``), whose layouts use every change below.

1 Extraction
============

``scripts/compare_spef.py`` compares two SPEF files of one layout net by net,
over the nets with a load, for three figures: the total capacitance (ground
and coupling), the coupling capacitance alone, and the resistance, taken as
the sum of the net's resistors, cuts included. It prints the sum over the
nets of the flow's figure over the sign-off's, and the median, 95th
percentile and worst of the per-net difference. Nets whose sign-off figure is
under 0.05 fF or 1 ohm count by their absolute difference against that floor.
The release 1.0.1 figures are given in this table.

======== ============ ========== ========== ========== ==========
Level    Figure       Sum ratio  Median     95th pct.  Worst
======== ============ ========== ========== ========== ==========
eq_tile  total C      1.097      +16.5%     42.4%      +129%
eq_tile  coupling C   0.529      -63.1%     100%       -100%
eq_tile  resistance   0.981      -2.1%      3.9%       -8.4%
eq_top   total C      1.068      +12.2%     36.1%      +129%
eq_top   coupling C   0.817      -29.9%     100%       +1,271%
eq_top   resistance   0.989      -1.4%      2.8%       -7.0%
======== ============ ========== ========== ========== ==========

The causes lie in the extractor itself, not in the rules it was given. The
layout tool's extractor is an engine of its own. It keeps a coupling only
above its own threshold and counts the rest to ground, so that most nets of
the tile show no coupling at all. It reads every net's capacitance high,
and the excess falls with the net's size: at the tile the median is +30% on
the 1,968 nets under 0.05 fF and +8.5% on the 1,592 nets over 1 fF. Its
resistance reads 1 to 2% low; the cause inside the tool was not traced.
Every option of its ``extract_parasitics`` and every engine version was run
on the routed tile (``tools/README.rst``, section 3). None closed the
capacitance by more than three points, and taking the resistance from the
platform's estimate script or from the LEF took 70% or more off it.

Every routed stage of both levels (the route stage, the top's ECO and the
finish stage) now writes its DEF and has OpenROAD's extractor write the SPEF
(``flow/common/extract.tcl``), with the kit's rules file, its first model and
the default coupling threshold of 0.1 fF, as the sign-off does. The rules
file holds no cut resistance and the kit's technology LEF gives none, so each
cut layer takes the value of the platform's estimate script (17.2 ohm on V1
to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8). The layout tool reads
that SPEF for repair, reports and views. No figure was scaled to fit.

The sign-off's SPEF of the same layout then equals the flow's, but for the
date line, at both levels. ``make extraction-correlation`` gives a sum ratio
of 1.0000 and 0.00% at the median, the 95th percentile and the worst, for all
three figures. The check bounds the 95th percentile of each figure at 1%,
which the old extractor's resistance alone (2.7% at the top) breaks. Two
differences lie in the sign-off's own extraction and are recorded, not
fixed. The sign-off gives M8, M9 and V9, which the kit leaves
without resistance, the values of the layers below (0.401 ohm a square, 6.3
ohm a cut), where the flow leaves them unset. No signal net of either level
reaches M8, so the SPEF files are the same. The kit has one rules file, so
the SS, TT and FF parasitics are equal, and the corners differ in their cell
libraries only.

2 Timing on the flow's parasitics
=================================

``flow/correlation/slacks.tcl`` times a level's routed netlist in OpenSTA, as
the sign-off does, once with the sign-off's SPEF and once with the flow's, in
each mode, setup at SS and hold at FF. It fails on a net with a load that the
SPEF leaves out, and on an SDC name that matches nothing.
``scripts/compare_slacks.py`` takes the 1,000 worst endpoints under the
sign-off's SPEF and bounds each endpoint's slack difference by 1 ps or 1% of
its slack, whichever is larger, the bound that release 1.1 was asked to
meet. At release 1.0.1 the flow's SPEF broke it at most endpoints, as this
table gives (flow minus sign-off, 1,000 worst endpoints).

======= =========== ========== ========== ========== ============= =======
Level   Case        Median     95th pct.  Worst      Over bound    Result
======= =========== ========== ========== ========== ============= =======
eq_tile func SS     -4.7 ps    12.1 ps    -17.4 ps   818           fail
eq_tile func FF     +0.4 ps    1.3 ps     +2.8 ps    103           fail
eq_tile shift SS    -7.5 ps    14.2 ps    -16.5 ps   0             pass
eq_tile shift FF    +0.4 ps    1.4 ps     +2.8 ps    104           fail
eq_top  func SS     -8.2 ps    16.0 ps    -24.7 ps   711           fail
eq_top  func FF     +0.6 ps    1.2 ps     +2.6 ps    113           fail
eq_top  shift SS    -2.7 ps    10.6 ps    -15.9 ps   226           fail
eq_top  shift FF    +0.6 ps    1.2 ps     +2.6 ps    113           fail
======= =========== ========== ========== ========== ============= =======

The old SPEF read setup 5 to 8 ps worse at the median and hold slightly
better, as its excess capacitance slowed every stage. The top's worst setup
read 40.4 ps where the sign-off read 52.1 ps. Scan shift setup at SS passes
at the tile because its slacks of 1.7 ns give a bound of 17 ps.

After the fix, every case of both levels compares with a difference of
0.000 ps at every one of the 1,000 endpoints. ``make
extraction-correlation-bad`` writes the release 1.0.1 SPEF of the new
layouts with the layout tool's own extractor
(``flow/correlation/legacy_extract.tcl``) and feeds it to both comparisons.
The SPEF comparison fails its bounds of 1% at both levels and the slack
comparison fails every case but the tile's shift setup, as it must.

3 Estimates before routing
==========================

3.1 Wire values
---------------

Before routing, the flow times on estimated wires. The tile took the signal
value from the M2 and M3 layer values of the platform's estimate script, and
the top the script's plain signal value. ``make wire-rc`` estimates the
routed layout from its placement with the flow's values
(``flow/correlation/stage_slacks.tcl``), twice more with the signal value and
with the clock layers' values doubled, and solves for the values that make
the estimates' sums over the nets with a load equal the sign-off's
(``scripts/wire_rc.py``). Clock nets are those with a pin of the propagated
clock network. The estimates of release 1.0.1 against the routed sums are
given in this table.

======== ======= ====== ================ ================
Level    Class   Nets   Routed R / est.  Routed C / est.
======== ======= ====== ================ ================
eq_tile  signal  15,317 0.945            0.928
eq_tile  clock   122    1.275            0.867
eq_top   signal  18,690 0.835            1.002
eq_top   clock   168    1.297            0.858
======== ======= ====== ================ ================

The signal values were off by 6 to 20%, more than the few percent that a
flow can carry. They are now set from the routed results, as numbers per um,
in each level's settings.

======== ================ ==================== ====================
Level    Direction        R (kohm/um)          C (fF/um)
======== ================ ==================== ====================
eq_tile  horizontal (M2)  0.046231 to 0.043111 0.184542 to 0.171200
eq_tile  vertical (M3)    0.036325 to 0.033874 0.153955 to 0.142825
eq_top   both             0.032315 to 0.026619 0.173323 to 0.173591
======== ================ ==================== ====================

The clock values were left as they are. The layout tool prices clock trunks
by the layers they will be routed on, whatever ``set_wire_rc -clock`` says
(its message EST-0326), so that setting does nothing, and scaling the clock
layers' values to the routed sums (resistance times 3.1 and 2.8,
capacitance times 0.78 and 0.69) made the tree stage's hold forecast worse
at both levels. The routed clock nets most likely carry more resistance
than the estimates through their cuts and detours, which a value per um does
not model. The clock tree's own timing is taken from the built tree in any case.

3.2 Slack at each stage
-----------------------

``make stage-correlation`` times each level at placement (``6_legalize``,
ideal clocks), after the tree (``7_cts``, propagated) and routed
(``10_finish``, sign-off parasitics), under the service constraints, and
compares each stage's endpoint slack with the routed slack of the same
endpoint (``scripts/stage_correlation.py``). The figures are the mean and
standard deviation of the stage's slack less the routed slack over the 1,000
worst routed endpoints, with the correlation coefficient over all endpoints.
Release 1.0.1 gave these.

======== ========= ============ ================ ================= ======
Level    Corner    Stage        Mean             Std. dev.         r
======== ========= ============ ================ ================= ======
eq_tile  SS setup  placement    +35.2 ps         36.2 ps           0.996
eq_tile  SS setup  tree         -5.0 ps          15.9 ps           0.999
eq_tile  FF hold   placement    +0.4 ps          5.8 ps            0.957
eq_tile  FF hold   tree         -0.8 ps          3.1 ps            0.989
eq_top   SS setup  placement    -48.2 ps         125.9 ps          0.992
eq_top   SS setup  tree         -18.3 ps         27.1 ps           1.000
eq_top   FF hold   placement    +3.7 ps          9.8 ps            0.958
eq_top   FF hold   tree         +0.3 ps          3.3 ps            0.993
======== ========= ============ ================ ================= ======

The estimates of the new layouts against their routed sums, from the same
target, are within 2% for signal nets (tile R 1.005 and C 0.998, top R 0.980
and C 1.000), and as before for clock nets (R 1.33 and 1.42, C 0.87 and
0.86). The stage slacks of the new layouts are given in this table, beside
those of release 1.0.1.

======== ========= ============ ================= ================= ==============
Level    Corner    Stage        Mean, 1.0.1/1.1   Std. dev.         r, 1.0.1/1.1
======== ========= ============ ================= ================= ==============
eq_tile  SS setup  placement    +35.2 / +26.0 ps  36.2 / 35.9 ps    0.996 / 0.996
eq_tile  SS setup  tree         -5.0 / -3.1 ps    15.9 / 14.8 ps    0.999 / 0.999
eq_tile  FF hold   placement    +0.4 / -0.3 ps    5.8 / 5.9 ps      0.957 / 0.972
eq_tile  FF hold   tree         -0.8 / -0.3 ps    3.1 / 3.1 ps      0.989 / 0.990
eq_top   SS setup  placement    -48.2 / +16.6 ps  125.9 / 100.9 ps  0.992 / 0.995
eq_top   SS setup  tree         -18.3 / -11.4 ps  27.1 / 33.5 ps    1.000 / 1.000
eq_top   FF hold   placement    +3.7 / +3.7 ps    9.8 / 7.4 ps      0.958 / 0.933
eq_top   FF hold   tree         +0.3 / +0.2 ps    3.3 / 2.4 ps      0.993 / 0.988
======== ========= ============ ================= ================= ==============

After the tree, the worst 1,000 setup endpoints read 3 ps (tile) and 11 ps
(top) pessimistic on average, against 5 and 18 ps before, and hold within
0.3 ps. Placement with ideal clocks stays a coarse forecast of setup at the
top, where the tiles' views bring their internal clock latency that ideal
clocks leave out. Its hold figures over the worst endpoints correlate weakly
(r of 0.07 at the top over the 1,000 worst), because hold is repaired after
placement.

4 Both levels closed again
==========================

Both levels were laid out again with the flow above and signed off with the
release bars in the release run of release 1.1 (``release.rst``), on the same
routed databases that flat timing, the drop sum and every other check of
``make signoff`` read. ``make release-figures`` gives the main figures of the
release build of release 1.0.1 against that of release 1.1 in this table.
Slacks are the sign-off's, in the service mode.

======================== ============= ============= ============= =============
Figure                   eq_tile 1.0.1 eq_tile 1.1   eq_top 1.0.1  eq_top 1.1
======================== ============= ============= ============= =============
Setup slack, SS          +31.9 ps      +41.1 ps      +52.1 ps      +90.3 ps
Setup slack, TT          +88.7 ps      +97.2 ps      +292.7 ps     +319.4 ps
Setup slack, FF          +119.4 ps     +125.9 ps     +336.0 ps     +361.7 ps
Hold slack, SS           +28.2 ps      +28.3 ps      +17.7 ps      +16.7 ps
Hold slack, TT           +16.8 ps      +17.4 ps      +9.9 ps       +14.3 ps
Hold slack, FF           +11.1 ps      +9.8 ps       +5.7 ps       +7.7 ps
Hold buffers             778           661           1,423         1,432
Hold buffer area         48.4 um2      43.4 um2      121.8 um2     125.8 um2
Placed cells             12,504        12,258        16,816        16,026
Workload power, TT       5.99 mW       5.96 mW       58.54 mW      58.40 mW
Static drop VDD, VSS     0.153, 0.169% 0.162, 0.152% 0.525, 0.300% 0.560, 0.300%
======================== ============= ============= ============= =============

The top's power is that of the whole design, eight tiles included. The eight
tiles and the top place 114,090 cells, against 116,848 at release 1.0.1.
Flat timing of the top with its tiles reads setup +41.2 ps and hold +6.3 ps
(layout tool) in both modes at SS and FF, and the drops of both levels add to
0.90% at 1.25 times the virus power.

Setup gained at both levels, and the gain came with the new wire values, not
with the extraction. With the new extraction and the old values, the flow's
own final reports read +34.8 ps at the tile and +47.6 ps at the top; with
both, +41.1 and +88.8 ps. The top's worst path runs from the step-size
register to the tap update (``u_reg_block.step[0]`` to
``u_tap_update.g_tap[0].value[12]``), across the spine. The likely cause is
that, with 20% too much wire resistance in the estimates, the repair before
routing spent buffers and sizes on wire delay that routing did not give. The tile's worst path
moved from an input port into the window to a tap register feeding the FFE's
partial sums in a slice.
The tile and the top each place fewer cells, 246 and 790, most likely for
the same reason. The tile's SLVT share rose from 15.6% to 25.5% (limit 32%):
the tree stage's sizing, which trades speed for area where slack allows,
ended at 36 ps of estimated slack against 46 ps before and kept more SLVT
cells. The top's fell from 16.0% to 7.2%.

Hold at the tile's FF corner lost 1.3 ps and now lands on the flow's own
margin of 10 ps (sign-off 9.8 ps), because the ECO repairs on the sign-off's
parasitics. At the top, the ECO's hold margin of 3 ps, set against the old
extraction's error, left 4.3 ps at the sign-off and 3.1 ps in flat timing.
The margin is now 6 ps, which gives 7.7 ps and 6.3 ps for nine more hold
buffers than release 1.0.1. The top's ECO also repairs slew and load on the
extracted wires now. After the tree's setup repair four pins of one long
net across the spine broke the 320 ps slew limit (474 ps at worst), which
the sign-off found and the flow's old ECO did not mend. The top's VDD drop
rose by 0.035 points with the new placement.

5 Hold at FF
============

``make hold-paths`` reports the ten worst hold paths at FF in service in flat
timing (OpenSTA, both netlists, sign-off parasitics), of the whole top and
across the tiles' edges. The ten worst of the whole top all run from the
register bus's inputs (``reg_wdata``, ``reg_addr``, ``reg_write``) into the
held request registers of the register bridge, at +6.6 to +8.6 ps. Each input
has a zero minimum delay against a register near the mean ``reg_clk``
arrival (55.0 ps), the port's driver (15 ps on the worst), one buffer (17 ps)
and a short wire. Its capture register sits behind the bridge's hold clock
gate and a leaf buffer and is clocked 12 ps later (67.3 ps), and takes 8 ps
of hold uncertainty and 5 ps of library hold. The ECO pads these to its
margin of 6 ps, so the margin limits them. The top's own sign-off reads the
worst of them 1.1 ps higher (+7.7 ps), because the register it takes for the
mean arrival differs. The worst core-clock paths of the top's own registers
follow at +11.1 to +11.7 ps.

Across the tiles' edges, the ten worst run from the tap broadcast registers
of the top into the tap registers of the tiles (``u_tap_broadcast`` to
``u_tile[N]/u_tap.taps``), at +32.6 to +33.4 ps. The tile's register is
clocked 45 ps after the top's launch register, but the tile inputs on these
paths carry hold buffers that the tile's own flow put in for its zero
minimum input delay (27 ps on the worst), so the edge has over 30 ps of hold
in hand. The tile's own worst hold at FF, +9.8 ps from an input port into the
window, is set by the tile's margin of 10 ps.

6 Not checked
=============

- The clock wire values were not set from routed results, because the
  layout tool ignores them for trunks and scaled layer values forecast hold
  worse (section 3.1).
- The slack comparison of section 2 passes trivially now that the SPEF files
  are equal. Its failing case alone shows that it can find a difference. The
  bound of 1% of slack lets the shift mode's setup at the tile pass even on
  the old SPEF.
- On equal parasitics and the same constraints, the layout tool's timer
  reads the top's worst setup 1.6 ps under the sign-off's (88.7 against
  90.3 ps) and the other worst slacks within 0.05 ps
  (``make stage-correlation``, routed stage). The cause was not traced.
- No figure here covers coupling's effect on delay: both the flow and the
  sign-off count coupling capacitance to ground.
