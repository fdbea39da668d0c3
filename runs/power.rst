.. ============================================================================
.. power.rst
.. Power of the virus: the activity behind it, its toggle rate and check
.. ============================================================================

===========================================
Run: power of the virus and comparison runs
===========================================

Activity that power and drop read
=================================

The power virus is the bench run ``test=workload``: samples of +31 or -32
(full scale, random sign), every tap preset to +127 and adaptation on. The
sign-off's power and drop checks of the tile, the frozen top and the ECO'd
top (section ``[power]`` of ``signoff/eq_tile.toml``, ``eq_top.toml`` and
``eq_top_eco.toml``) count its activity over the virus window alone:

.. code-block:: toml

   from_ns  = "window_start_ns"
   to_ns    = "window_end_ns"

These are figures that the run prints. The window is 4,000 core cycles. It
starts 200 cycles after the bench starts the virus traffic, once the reset,
the tap presets and the register writes are done, and ends where the bench
stops that traffic. The sign-off runs the workload on the final netlist
once to read the two figures, then again to count each pin's transitions
inside the window, divided by the window's length. Its simulator's clock
has a period of 0.964 ns, since times resolve to 1 ps (the sign-off accepts
this against 0.9645 ns, within 1%), so the window lasts 3,856 ns.

The tile's activity comes from the top's bench, with the tile's final
netlist as ``dut.u_tile[0]`` (``designs/eq_tile.json``). Only that copy is
counted, over that run's own window. Each top counts its own cells over its
own run's window. It counts each of the eight tiles with the power of the
tile's sign-off run, which the command finds beside the top's output folder
or under ``build/signoff``. That tile run must have read the tile's GDS, as
a whole run does; a run of the tile's power and drop alone (``--only
power,ir``) does not qualify. A whole run is preferred to a partial run of
the same GDS, whatever their dates.

A run named with ``-D workload=...`` at the tile must print the same two
figures. ``test=virus_mixed`` prints them; ``test=traffic`` does not.

The window was checked against the virus traffic in the sign-off's own runs.
Each level's counting program (``activity/run.log.cmd`` of the run's
folder) was run again over 5-cycle slices, and all of its counted nets'
transitions were added up in each slice. The table gives them per cycle,
for the tile (``u_tile[0]``) and for each top's own cells, from the runs of
the section on figures. All three runs printed the window 1,066.702 to
4,922.702 ns.

==================================== ========= ============ ============
Slice (ns, 5 cycles)                 Tile      ECO'd top    Frozen top
==================================== ========= ============ ============
869.1 to 873.9 (presets)             2         2            2
873.9 to 878.7 (virus starts)        1,945     298          298
883.5 to 888.4                       5,221     2,199        2,158
1,061.9 to 1,066.7 (before window)   4,969     2,244        2,196
1,066.7 to 1,071.5 (window starts)   5,190     2,333        2,299
4,917.9 to 4,922.7 (window ends)     4,453     2,240        2,195
4,922.7 to 4,927.5                   3,282     1,956        1,918
4,927.5 to 4,932.3                   42        936          881
4,932.3 to 4,937.2                   2         2            2
==================================== ========= ============ ============

The virus traffic reaches the datapath about 198 cycles before the window
starts, and its last transitions come within 10 cycles after the window
ends. Bins of 100 cycles over the whole run show no other activity at the
tile: 2 to 4 transitions per cycle before 867 ns and after 5,013 ns.

The check
=========

``make gate-toggle-rate`` judges the datapath flip-flops (8,652 bits, the
register set of the specification, section 10.1, as
``scripts/toggle_rate.py`` lists it) twice, against 40% per cycle:

- On a gate-level run of its own: the bench drives the sign-off's final
  netlists of the top and the eight tiles, with the kit's cell models, at
  seed 1. A generated probe module counts every flip-flop's output at each
  core clock edge inside the window that this run prints.
- In the activity that the sign-off's power analysis read
  (``gate_toggle.py activity``, also alone as ``make
  gate-toggle-activity``). It reads each level's sign-off folder: the power
  check of ``report.json``, which must have passed and must state its window,
  ``activity/activity.tcl`` and ``activity/run.log``. The window must equal
  the one that the run printed. The top's power must have counted each tile
  with the power of the tile run that is judged. The tile run's rate counts
  for all eight tiles. A missing or unreadable file, section, window or
  flip-flop fails.

``make gate-toggle-rate-bad`` judges the gate-level counts over the first
30 ns and fails. ``make gate-toggle-activity-bad`` runs the tile's power
check again on a copy of its configuration without the window, so its
activity averages the whole run, and judges it with the top's run; it
fails, as it must.

Figures
=======

The runs were made on the layouts of release 1.2.1 (commit ``3ed094f``)
with the window of commit ``2aa0d56`` added to the three configurations,
built by ``make tile-final tile-views top-final`` and ``make eco-start
eco-final``. They ran one at a time, with
``-j 8``. Power is at TT, for the whole design at the tops. The drop is the
static drop, at the virus power, of each level's worst place.

=============================== ======================== ========== ==========
Level                           Power (mW)               VDD drop   VSS drop
=============================== ======================== ========== ==========
Tile, ``u_tile[0]``'s activity  7.685                    0.179%     0.173%
ECO'd top, whole design         75.25 (61.48 in tiles)   0.677%     0.358%
Frozen top, whole design        74.98 (61.48 in tiles)   0.677%     0.349%
=============================== ======================== ========== ==========

The commands were these, in this order.

.. code-block:: text

   signoff run signoff/eq_tile.toml --only power,ir --out build/signoff_window/eq_tile -j 8
   signoff run signoff/eq_tile.toml --out build/signoff_window/eq_tile_full -j 8
   signoff run signoff/eq_top_eco.toml --only power,ir --out build/signoff_window/eq_top_eco -j 8
   signoff run signoff/eq_top.toml --only power,ir --out build/signoff_window/eq_top -j 8

The tile's two runs gave the same figures; the tops counted the tiles with
the whole run's power. The limits are 0.6% at the tile and 1.8% at the
top. The whole tile run passed every check but ``record``, whose power
figure (7.6854 mW) lies outside 2% of the 5.961 mW that ``runs/signoff.csv``
holds, from the whole run.

Both levels added at 1.25 times the virus power
(``scripts/ir_total.py`` on the tile's and each top's ``report.json``, as
``make ir-total`` reads them): VDD (0.179% + 0.677%) x 1.25 = 1.069%, VSS
0.663% for the ECO'd top and 0.652% for the frozen top, against 3%.

The check on the same runs, with the check of commit ``c985145`` (``make gate-toggle-rate
SIGNOFF_OUT=build/signoff_window``):

=============================================== ============ ========= ===========
Activity                                        Flop bits    Cycles    Rate
=============================================== ============ ========= ===========
Gate-level run, over its own window             8,652        4,000     44.0%
Sign-off, ECO'd top's own flops                 996          4,000     48.8%
Sign-off, tile ``u_tile[0]``, eight times        7,656        4,000     43.6%
Sign-off, both levels (``GATE TOGGLE PASS``)    8,652        4,000     44.2%
Sign-off, frozen top with the same tile run     8,652        4,000     44.2%
=============================================== ============ ========= ===========

The gate-level run counted 15,221,546 bit toggles over its window, 1,112.0
to 4,968.0 ns: it starts the workload 47 cycles later than the sign-off's
run, and its random samples are its simulator's. Neither run counts
glitches.

``make gate-toggle-activity-bad SIGNOFF_OUT=build/signoff_window`` on
the same tree measured 5.961 mW at the tile over the whole run, with
32.3% of the tile's datapath bits per cycle. Both levels gave 34.2%. The
check failed on three counts: the tile run states no activity window, the
top's power counted 7.685 mW per tile and not the 5.961 mW of the judged
run, and ``GATE TOGGLE FAIL: 34.2% under 40%``.

Comparison runs
===============

On the same tree, ``signoff run signoff/eq_tile.toml --only power -D
workload=test=virus_mixed --out build/signoff_window/eq_tile_virus_mixed -j
8`` gave 7.104 mW at the tile over the same window (taps alternately +127
and -128), against 7.685 mW for the virus: taps of +127 draw 8.2% more (a
-128 tap switches 6 of 48 partial-product bits, a +127 tap 42).

``-D workload=test=traffic`` (random samples, mid-range taps, gaps in the
valid signal) fails at the same commit with ``power.from_ns must be a time
within the run's 8215 ns, or the name of a FIGURE that the run prints``,
since that run prints no window. Its counting program, run again over slices
of 500 cycles, counted at most 2,917 transitions per cycle on the tile's
nets, and 538 to 1,102 in every other slice with traffic, against 4,863 over
the virus window. These counts are not weighted by capacitance, but no
stretch of ordinary traffic reaches 60% of the virus's transitions (first
review, R2).

The figures that this replaced came from release 1.2.1's run at commit
``7546f6b`` (``runs/release.rst``), whose activity averaged the whole
workload run. They were 58.64 mW for the ECO'd top with 5.961 mW per tile,
drops of 0.162% and 0.152% at the tile and 0.560% and 0.311% at the top,
0.902% at 1.25 times the power, and 32.8% of the datapath bits per cycle.
