.. ============================================================================
.. power.rst
.. Power of the virus against the comparison runs
.. ============================================================================

===========================================
Run: power of the virus and comparison runs
===========================================

The power check of the sign-off was run on the routed tile with the activity
of three bench runs, each simulated on the final netlist at the signed-off
period (``signoff run signoff/eq_tile.toml --only power -D workload=...``).
The tile is instance ``u_tile[0]`` of the top's bench. Power is at TT, as the
sign-off computes it.

The results are given in this table.

=================== ========================================== ============
Bench run           Stimulus                                   Tile (mW)
=================== ========================================== ============
test=workload       +31/-32 samples, every tap +127            5.97
test=virus_mixed    +31/-32 samples, taps mixed +127 and -128  5.51
test=traffic        random samples, mid-range taps, valid gaps 4.02
=================== ========================================== ============

Taps of +127 draw 8% more than the mixed taps of the first plan, as the second
review of the plan expected (a -128 tap switches 6 of 48 partial-product bits,
a +127 tap 42). The workload run is therefore the virus, and its activity
drives the drop analysis at both levels. Ordinary traffic draws a third less,
so the plain arrays leave no case in service above the virus (first review,
R2).

The datapath toggle rate of the workload run is 44.0% of 8,652 flop bits per
cycle over 4,000 cycles (``make toggle-rate``), against 40%. The same dump
judged over the first 30 ns, where the design is in reset, gives 0.7% and
fails, as it must.

The top's sign-off runs measured 58.8 mW for the whole design on the workload
in the first routed top (47.8 mW of it in the eight tiles) and 57.3 mW in the
last whole run (``signoff_top.rst``).
