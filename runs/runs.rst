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
Runs 6 and 7 differ only in the tile abstract (``top_backend.rst``).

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
===== ============ ============== ========= ========= ======== ========== ===== ============ ============
