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

===== ============ ============== ========= ========= ======== ========== ===== ============ ============
Run   Level        Stage reached  WNS (ps)  TNS (ps)  Hold     Overflow   DRC   Area (um2)   Record
===== ============ ============== ========= ========= ======== ========== ===== ============ ============
1     both         synthesis      (met)     0         n/a      n/a        n/a   1,366 tile   taps.rst
2     eq_tile      placement      +42.4     0         +10.4    n/a        n/a   1,541        placement.rst
3     eq_top       placement      -38.4     -64.8     -7.1     n/a        n/a   die 71,659   placement.rst
===== ============ ============== ========= ========= ======== ========== ===== ============ ============
