.. ============================================================================
.. runs.rst
.. Table of the runs
.. ============================================================================

=====================
Reddingite-EQ Runs
=====================

Each run that decided something has a record in this folder. The runs are
listed in this table. Slacks are at SS with 5% OCV and 30 ps setup
uncertainty, from the flow's own reports unless the row names the sign-off.
Area is the cell area of the level's own cells; the top's excludes the tiles.
Runs 6 and 7 differ only in the tile abstract (``top_backend.rst``). Runs 14
to 20 are runs of the sign-off's power, drop and slack checks alone on each
step of the hot-spot clearing, with the WNS and hold of the sign-off and the
flow's own cell area. Runs 24 and 25 are the checks of the top's abstract,
views and package and the release 1.0.1 run, on the layout of run 23. Runs 26
to 29 are those of the flow with the sign-off's extraction and the new wire
estimates: run 27 with the top's ECO hold margin at 3 ps, run 28 at 6 ps, and
the release 1.1 run on the layouts of runs 26 and 28. Run 30 is the
monitor ECO on the routed top of run 28, judged by its own sign-off
configuration (eq_top_eco), whose only failed item is the goal on rerouted
nets; run 31 is the first release 1.2 run. Run 32 is the ECO with held
routing on the same start, before its second repair round, whose sign-off
run failed only because ``signoff/pending`` still listed the goal on
rerouted nets, which it met; run 33 is the release 1.2 run at which all
three levels pass, with the ECO'd top's own area. Run 34 is the release
1.2.1 run, whose ECO keeps the clock rule's spacing and hangs its clock pins
on start leaves; its tries are in ``eco.rst``, section 2.5. Run 35 is the
release 1.2.2 run, whose ECO adds the bridge's mask and repairs setup by
sizing alone; its tries are in ``eco.rst``, section 2.6. Its WNS is the
ECO'd top's, the worst of the three levels, and its hold the ECO'd top's at
FF. Run 36 is the release 1.2.3 run, which changed documents and the
hand-off package's choice of top only; its layout equals run 35's by
SHA-256.

===== ============ ============== ========= ========= ======== ========== ===== ============ ============
Run   Level        Stage reached  WNS (ps)  TNS (ps)  Hold     Overflow   DRC   Area (um2)   Record
===== ============ ============== ========= ========= ======== ========== ===== ============ ============
1     both         synthesis      (met)     0         n/a      n/a        n/a   1,366 tile   taps.rst
2     eq_tile      placement      +42.4     0         +10.4    n/a        n/a   1,541        placement.rst
3     eq_top       placement      -38.4     -64.8     -7.1     n/a        n/a   die 47,464   placement.rst
4     eq_tile      routed, final  +28.2     0         +11.3 FF 0          0     1,575        tile_backend.rst
5     eq_tile      sign-off PASS  +36.5     0         +11.1 FF 0          0     1,561        tile_backend.rst
6     eq_top       routed, final  +61.0     0         +7.5 FF  0          121   2,199        top_backend.rst
7     eq_top       routed, final  (as 6)    0         (as 6)   0          0     2,199        top_backend.rst
8     eq_top       sign-off, stop (as 7)    0         (as 7)   0          n/a   2,199        signoff_top.rst
9     eq_top       routed, final  +30.6     0         +3.4 FF  0          0     2,111        signoff_top.rst
10    eq_top       sign-off PASS  +49.2     0         +3.2     0          0     2,111        signoff_top.rst
11    eq_tile      sign-off PASS  +36.5     0         +11.1 FF 0          0     1,561        tile_backend.rst
12    eq_top       sign-off PASS  +49.2     0         +3.2     0          0     2,111        signoff_top.rst
13    both         make signoff   +36.5     0         +3.2     0          0     (as 11, 12)  make_signoff.rst
14    eq_tile      sign-off, ir   +36.7     0         +11.1 FF 0          0     1,597        ir_hot_spots.rst
15    eq_tile      sign-off, ir   +38.6     0         +11.1 FF 0          0     1,597        ir_hot_spots.rst
16    eq_tile      sign-off, ir   +32.0     0         +11.1 FF 0          0     1,597        ir_hot_spots.rst
17    eq_top       sign-off, ir   +37.8     0         +2.5     0          0     2,086        ir_hot_spots.rst
18    eq_top       sign-off, ir   +65.9     0         +2.7     0          0     2,150        ir_hot_spots.rst
19    eq_top       sign-off, ir   +31.3     0         +3.1     0          0     2,136        ir_hot_spots.rst
20    eq_top       sign-off, ir   +52.1     0         +5.7     0          0     2,127        ir_hot_spots.rst
21    eq_tile      sign-off PASS  +31.9     0         +11.1 FF 0          0     1,583        ir_hot_spots.rst
22    eq_top       sign-off PASS  +52.1     0         +5.7     0          0     2,127        ir_hot_spots.rst
23    both         release PASS   +31.9     0         +5.7     0          0     (as 21, 22)  release.rst
24    both         hand-off read  (as 23)   0         (as 23)  0          0     (as 21, 22)  handoff_checks.rst
25    both         release PASS   +31.9     0         +5.7     0          0     (as 21, 22)  release.rst
26    eq_tile      sign-off PASS  +41.1     0         +9.8 FF  0          0     1,564        correlation.rst
27    eq_top       sign-off PASS  +90.2     0         +4.3     0          0     2,137        correlation.rst
28    eq_top       sign-off PASS  +90.3     0         +7.7     0          0     2,146        correlation.rst
29    both         release PASS   +41.1     0         +7.7     0          0     (as 26, 28)  release.rst
30    eq_top_eco   sign-off, goal +39.1     0         +7.0     0          0     2,266        eco.rst
31    all three    release        +39.1     0         +7.0     0          0     (as 28, 30)  release.rst
32    eq_top_eco   stale pending  +52.4     0         +5.4     0          0     2,254        eco.rst
33    all three    release PASS   +41.1     0         +5.4     0          0     2,254        release.rst
34    all three    release PASS   +41.1     0         +6.1     0          0     2,256        release.rst
35    all three    release PASS   +8.6      0         +6.9     0          0     2,256        release.rst
36    all three    release PASS   +8.6      0         +6.9     0          0     2,256        release.rst
===== ============ ============== ========= ========= ======== ========== ===== ============ ============
