.. ============================================================================
.. make_signoff.rst
.. Whole rebuild and sign-off from a clean checkout
.. ============================================================================

=================================
Run: make signoff, clean checkout
=================================

``make signoff`` was run in a fresh clone of commit ``4c2f3c6`` with an empty
build folder. It synthesized both levels, took them to GDS, ran the sign-off
command at each level and then the project's own checks. It took 38 minutes.

The steps and their results are given in this table.

=================== ======== ================================================
Step                Result   Note
=================== ======== ================================================
layout              pass     both levels from RTL to GDS, 121 s
eq_tile             pass     SIGNOFF PASS eq_tile, 502 s
eq_top              pass     SIGNOFF PASS eq_top, 1,514 s; record within 2%
floorplan           pass
vt-mix              pass     tile 31.1%, top 6.2% SLVT
toggle-rate         pass     44.0%
reset-check         pass
scan-flush-tile     pass     4 chains
scan-flush-top      pass     40 chains
flat-timing         pass     func and shift, SS and FF
ir-total            pass     1.43% at 1.25 times the virus power
cell-total          fail     114,249 placed cells against 212,000 (open)
tile-maps           pass
=================== ======== ================================================

The four failing cases (broken chain, reset-window toggle rate, hold miss in a
flat report, drop sum over 3%) each failed as they must. The sign-off's record
check passed at the top, so the rebuilt figures lie within 2% of
``runs/signoff.csv``. The lock check had nothing to judge in the clone, which
had no specification lock folder beside it. The run ended with 16 steps passed
and 1 failed, the open cell total.

The release run on commit ``7902795`` (``release.rst``) repeats this from a
clean checkout with the release bars, after the hot-spot clearing, and passes
every step.
