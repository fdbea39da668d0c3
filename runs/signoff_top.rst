.. ============================================================================
.. signoff_top.rst
.. Whole sign-off runs of the top
.. ============================================================================

=========================
Run: sign-off of the top
=========================

1 First whole run
=================

The first whole run of the top (``signoff run signoff/eq_top.toml``) was made
on the routed top with the tile's final views and GDS. It was stopped after 65
minutes, because the routing check had spent over an hour on one strip of the
die; every other check had finished.

The verdicts of that run are given in this table.

============== ======= ===========================================================
Check          Verdict Report line or note
============== ======= ===========================================================
structure      fail    12 unread inputs not listed: reg_wdata[20] to reg_wdata[31]
crossings      fail    reset/core_rst_n in mode shift: stage 1 of 2
                       (u_core_reset.core_hold_count[0]) must feed one flip-flop
routing        stopped one strip ran for over an hour
drc            pass    on the merged GDS
lvs            pass    metal and vias traced to the cells' pins
bench          pass    11 runs
gatesim        pass    22 runs, synthesized and final netlists
coverage       pass
mutants        pass    one control survivor (below)
power, ir      pass    58.8 mW at TT; drop 0.80% VDD, 0.77% VSS (limit 1.8%)
slack, clocks  pass    timed by the tile's views, not flat
all others     pass
============== ======= ===========================================================

Causes and fixes:

- ``reg_wdata[31:20]`` are unread by design, because no register of the map is
  wider than 20 bits. They are listed under ``[[allow]]`` with that reason.
- In mode shift, test_mode bypasses the reset synchronizers, so the reset
  ports drive the hold counters' synchronous clears directly. The reset scheme
  refuses that structure. The reset crossing is now limited to mode func, and
  mode shift has an entry of its own (scheme other) with that reason.
- The surviving mutant inverted the reset term of the bridge's read-data clock
  enable, so that ``reg_rdata`` would clear one cycle after ``reg_ack`` rises.
  The bench always lowered ``reg_req`` at once, so ``reg_ack`` was never high
  for two cycles. The bench host now holds the request for 0 to 3 cycles after
  the acknowledge and checks that ``reg_ack`` and ``reg_rdata`` stay put.

2 Tile abstract and the router check
====================================

The second whole run stopped the same way: the sign-off's router check ran
for over an hour on one strip of the die. The tile's abstract, written without
bloat since the first routed top (``top_backend.rst``), held 350,000 shapes,
eight times over. The abstract is now written with each layer that the tile
uses as one obstruction round its pins (653 shapes). The top was routed again
on it with no marker (setup +30.6 ps at SS and hold +3.4 ps at FF in the
flow's ECO), and the router check then took 7 minutes.

3 Final whole run
=================

The third whole run (``signoff run signoff/eq_top.toml --record``) gave
``SIGNOFF PASS eq_top``. After the GDS merges were made to leave out time
stamps, both levels were run whole once more with ``--record``, on the same
layouts: the tile again gave ``SIGNOFF PASS eq_tile`` and the top
``SIGNOFF PASS eq_top``, and the figures below are from these last runs. In
the top's run: 29 checks passed, and frozen, antenna, rebuilt, faults
and record had nothing to judge. The levels check passed on the tile's own
``SIGNOFF PASS`` on the same GDS and RTL.

The main figures are given in this table.

============================= ===============================================
Figure                        Value
============================= ===============================================
Setup slack                   +49.2 ps (SS, tiles by their views)
Hold slack                    +3.2 ps
Port-register skew            4.8 ps at SS (limit 48.2), 0 of 494 over
Clock-pin slew at TT          22.6 ps (limit 60)
Power, workload               57.3 mW at TT
Static drop                   0.783% VDD, 0.623% VSS (limit 1.8%)
Router violations             0, no open, no short
DRC                           pass; the deck ran on 99 of the die's 494 windows,
                              and 81,285 markers in 15 rules that stock blocks
                              break too were not judged
LVS                           pass; metal and vias traced to the cells' pins
Mutants                       pass, no survivor
============================= ===============================================

The DRC deck samples windows on a large die, as the command states; the
windows it left out were not checked.

With the tile's own drop (0.363% VDD, 0.329% VSS), the two levels add to
1.146% and 0.952% at the virus power, and to 1.432% and 1.190% at 1.25 times
it (``make ir-total``), against the 3% of the requirements. The placed cells
of eight tiles and the top come to 114,249 (``make cell-total``), which misses
the planned 212,000 and stays open.

4 Flat timing
=============

Flat timing of the routed top with its eight routed tiles, each with its own
level's parasitics (``make flat-timing``), meets in both modes at SS and FF.
Only drivers of unloaded nets carry no parasitics.

The results are given in this table.

====== ====== ============== ============= =============
Mode   Corner Setup WNS (ps) Hold WNS (ps) Run
====== ====== ============== ============= =============
func   SS     +36.4          +13.2         first top
func   FF     +344.9         +1.9          first top
shift  SS     +421.6         +13.2         first top
shift  FF     +677.1         +1.9          first top
func   SS     +36.4          +18.2         final top
func   FF     +330.0         +3.3          final top
shift  SS     +320.5         +18.2         final top
shift  FF     +633.4         +3.3          final top
====== ====== ============== ============= =============

On the first top, the worst hold at FF, +1.9 ps, was the register port input
``reg_wdata[11]`` into the bridge's hold register, with the port's minimum
input delay of 0. It meets on both, with little margin. The worst setup is
inside a tile, as in the tile's own run.
