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

Toggle rate on the gate-level run
=================================

The power and drop analysis of each level read the activity of the workload
run simulated on that level's final netlist. The toggle rate was therefore
measured again on a gate-level run (``make gate-toggle-rate``): the testbench
drove the sign-off's final netlists of the top and of the eight tiles, with
the kit's cell models, at the signed-off period and seed 1. A generated probe
module sampled the output of each of the 8,652 datapath flip-flops at every
core_clk edge. The register set is that of the RTL figure (specification,
section 10.1), selected by the same table of register names, and the window
is the one that the workload run prints.

The figures of the release run of commit ``df20657``, whose netlists are
those of release 1.0, are given in this table. The whole-run row is the same
counts judged over a copy of the log with the window set to 0 to 6,000 ns.

=================================== ============ ========= =============== =========
Run                                 Flop bits    Cycles    Bit toggles     Rate
=================================== ============ ========= =============== =========
RTL dump, workload window           8,652        4,000     15,221,546      44.0%
Gate-level run, workload window     8,652        4,000     15,221,546      44.0%
Gate-level run, whole run           8,652        5,714     15,977,028      32.3%
Sign-off activity, whole run        8,652        5,657                     32.8%
=================================== ============ ========= =============== =========

The gate-level run gives the same count as the RTL dump, bit toggle for bit
toggle, as it must for a netlist proved equal to the RTL and simulated
without delays. The limit of 40% is judged on the gate-level figure. The same
counts judged over the first 30 ns fail with 0.0% (``make
gate-toggle-rate-bad``).

The last row is read from the sign-off's own activity files of both levels,
for the same flip-flop output pins, as transitions per second divided by the
core clock rate. Those files average over the whole workload run, with its
reset and register set-up, so they are compared with the whole-run figure of
the gate-level run. The sign-off's run starts the workload 47 cycles earlier
and lasts 5,657 cycles. The gate-level run's toggles over that many cycles
would give 32.6%, so most of the difference lies there. Glitches are counted by neither run.
