.. ============================================================================
.. design_review.rst
.. Review findings against the plan and their cover
.. ============================================================================

===============================
Reddingite-EQ Design Review
===============================

1 Findings
==========

The plan was reviewed against the requirements before design work, by reading
alone, and a second set of cases was raised against the plan later. The
findings E1 to E5 were raised against the plan of release 1.2, the functional
ECO that adds the link-quality monitor to the routed top. Each finding below
names the failing case, its severity, the change made (or, for a rejected
finding, the reason for none), and the test or run that covers it. Bench runs
are named by their plusargs (``test=NAME``). The state of each cover is given
in the status column of section 2.

The findings and their fixes are listed in this table.

===== ======== ================================== ================================== ===================================
ID    Severity Failing case                       Fix                                Cover
===== ======== ================================== ================================== ===================================
R1    medium   A tap preset enters at the         The loop delay (10 cycles) is a    ``test=loop`` prints
               accumulator, so a loop figure from constant of the specification and  ``FIGURE loop_cycles`` and fails
               a preset counts only A to M.       the model, and is measured end to  unless it equals 10 (limit 15).
                                                  end from one non-zero block.
R2    medium   Booth recoding of full-magnitude   Plain two's-complement arrays, one ``test=workload`` against
               taps leaves most rows idle, so the row per sample bit.                ``test=traffic`` power, recorded in
               virus would draw less than                                            ``runs/``.
               ordinary traffic.
R3    medium   All taps at -128 cap the flop      Virus with switching decisions,    Toggle-rate script on the
               toggle rate near 34%.              stated set of datapath flops.      workload activity, at least 40%.
R4    medium   A write that clears freeze lands   The access edge is specified (the  ``test=registers`` writes step,
               in one of two core cycles, so the  third core edge after the reg_clk  freeze, levels and presets during
               model and RTL part.                edge that takes the request) and   traffic against the model.
                                                  the model applies it there.
R5    high     Asynchronously reset flops have no Synchronous reset everywhere but   Floorplan and scan script (every
               scan twin, so the loop would leave the reset synchronizer's first two flop outside the synchronizers on
               the chains.                        stages.                            a chain), scan shift simulation.
R6    high     scan_en held at 0 and 1 is never   Mode shift holds only test_mode;   ``signoff run`` timing, mode shift,
               timed.                             scan_en is timed in shift.         at both levels.
R7    medium   The top leaves reset before the    Equal-depth reset pipeline; the    ``test=core_reset`` sends a block
               tiles, so a block can be accepted  first block taken is at the 41st   and an access in the first cycle
               and lost.                          core edge after core_rst_n rises.  after core_rst_n rises.
R8    medium   A reset in mid-handshake sends a   No flop that feeds a synchronizer  ``test=core_reset``,
               runt pulse into a synchronizer.    is cleared asynchronously; the     ``test=reg_reset``; crossings
                                                  acknowledge never rises in reset.  check of ``signoff run``.
R9    medium   The history is not reset, so the   History resets to zero.            Four-state reset simulation; gate
               first block reads unknown values.                                     runs from random starts.
R10   medium   The top's IR share is too small    Split 0.6% tile and 1.8% top,      ``signoff run`` ir at both levels;
               for the bump pattern.              dense M8/M9 mesh, pad-sized feeds. script that adds the two levels.
R11   medium   Cell area was estimated 35% high,  Tile outline from the first        Utilization script on the placed
               so the tile would sit near 39%.    synthesis and placement.           tile, 52%.
R12   medium   The slice beside the keep-out is   That slice is widened so that      Placement density and IR maps of
               the densest spot.                  every slice has the same free      the tile in ``runs/``.
                                                  area.
S1    medium   A -128 tap switches 6 of 48        The virus presets every tap to     ``test=workload`` (all +127) and
               partial-product bits, so mixed     +127; the mixed run is kept for    ``test=virus_mixed``; the higher
               taps understate IR drop.           comparison.                        activity drives IR.
S2    high     Zero reset taps hold every output  The main tap resets to +64, which  ``test=converge`` from reset on a
               at the middle level, and           reaches the outer levels with the  band-limited channel, checking the
               adaptation cannot leave zero.      reset threshold and level.         recovered bits.
S3    high     After a core reset alone, a        reg_ack is held in the reg_clk     ``test=core_reset`` cases with
               repeated old acknowledge can       domain until reg_req falls; the    reg_ack high at the reset and with
               complete the next request.         internal request is withdrawn at   reg_req falling as the core leaves
                                                  the acknowledge; the core reset is reset.
                                                  held 32 cycles.
S4    medium   The asynchronous assertion of the  Two plain flops after the          Crossings check (reset scheme);
               reset is sampled by ordinary       asynchronously cleared stages in   ``test=core_reset`` in mid-traffic.
               flops, so one tile can enter reset each domain; the reset branches
               a cycle early.                     only after them.
E1    high     LOWCONF and WINDOWS survive a core The synchronous core reset is part ``test=monitor`` reads both
               reset, because registers clocked   of the enable of every such gate.  registers in the first access
               through a gate that opens only at                                     after a core reset ends, from
               a window's end or on a write never                                    non-zero counts.
               see the synchronous reset. After
               ten windows with Q = 7 and W = 0,
               a core reset leaves LOWCONF at
               12,288 and WINDOWS at 10, and the
               first read after the reset
               returns them.
E2    high     The ECO's start could not be       Release 1.1 stays in the tree and  ``make signoff`` from a clean
               rebuilt as first planned, from     the build makes its database as    clone builds the start and the
               release 1.1's commit in history    before. Its RTL is locked, the     ECO, and the sign-off passes at
               with the RTL changed in place,     ECO's changes are patches in       eq_tile, eq_top and eq_top_eco.
               against the requirements for an    ``eco/``, and the ECO has a sign-
               ECO.                               off configuration of its own
                                                  (eq_top_eco) with the same limits,
                                                  a table of its frozen start and
                                                  its own targets.
E3    medium   The first block after a write of   The write also drops the block in  ``test=monitor`` changes Q from 0
               MONITOR was compared against the   the compare stage, and the         to 7 in traffic and checks the
               old limit, because Q acts in stage specification names the first      first window's count, 48 for each
               1 and the clear in stage 2 at the  block of the new window.           block.
               same edge. With Q changed from 0
               to 7 and W = 0 the first LOWCONF
               read 12,246 instead of 12,288.
E4    medium   Stitching the 112 new flops into   The new flops are spread by        The rewritten chain table and the
               the nearest scan chain makes it    location over the top's core_clk   scan flush of the ECO'd top's
               about 356 long, against the rule.  chains, none above 274 (room about routed netlist.
               The top's seven core_clk chains    210).
               hold 243 or 244 flops and the
               longest tile chain 274.
E5    rejected The output register was placed at  No change to the design. The       ``test=monitor`` against the
               cycle 5, from the plan's pipeline  specification puts the decision    model, which uses the
               table, which put the decision      register at the tile's pin edge    specification's cycle count.
               register inside the tile, so the   (cycle 3) and the output register
               monitor's stages would be cycles 6 at cycle 4, so the monitor's
               and 7.                             stages are cycles 5 and 6. The
                                                  plan's table was corrected.
===== ======== ================================== ================================== ===================================

2 Status
========

The state of each cover, and the run that shows it, is given in this table.

===== ====================================================================== =========================
ID    Result                                                                 Run
===== ====================================================================== =========================
R1    loop_cycles 10, equal to the specification, limit 15                   bench, test=loop
R2    virus 7.685 mW over its window (tile, TT); no stretch of ordinary      runs/power.rst
      traffic reaches 60% of its transitions
R3    44.0% of datapath flop bits toggle per cycle in the gate-level run,    runs/power.rst,
      44.2% in the activity that the sign-off's power and drop read; make    make gate-toggle-rate
      gate-toggle-rate fails below 40%
R4    writes during traffic stay bit-exact against the model                 bench, test=registers
R5    every flop but the four asynchronous synchronizer stages on a chain;   make scan-flush-tile,
      all 44 chains flush                                                    scan-flush-top
R6    shift mode timed at both levels, scan_en with the shift budget         runs/tile_backend.rst,
                                                                             runs/signoff_top.rst
R7    first block taken at the 41st edge after core_rst_n rises              bench, test=core_reset
R8    each reset alone in mid-transfer; crossings check passes               bench, test=core_reset,
                                                                             test=reg_reset
R9    no output unknown from the end of reset; fails without the reset       make reset-check
R10   1.069% for both levels at 1.25 times the virus power (limit 3%)        runs/release.rst
R11   50.7% placed, 1:2                                                      runs/release.rst
R12   keep-out slice no denser than the others; no hot spot at the corner;   runs/tile_maps.rst,
      the drop lay at clock leaves along the pin edge, cleared there         runs/ir_hot_spots.rst
S1    all-+127 virus 8% above the mixed taps; it drives the drop analysis    runs/power.rst
S2    acquisition from reset: bit errors at the reset taps, none after       bench, test=converge
      1,000 blocks
S3    no repeated acknowledge in 41 reset phases; reg_ack held until         bench, test=core_reset
      reg_req falls
S4    reset branches only after two plain flops; crossings check passes;     runs/signoff_top.rst
      the ECO's bridge mask takes the first plain stage, with a reg_clk
      cycle to settle (specification, section 5.2)
E1    fixed in the RTL patch; test=monitor reads LOWCONF and WINDOWS in the  runs/release.rst, release
      first access after a core reset from non-zero counts and passes in the 1.2;
      ECO's bench; with the fault the run fails on that read                 make eco-bench-e1-bad
E2    release 1.1 stays in the tree with its RTL locked and the ECO's        runs/release.rst, release
      changes in patches; the clean-clone run built the start and the ECO;   1.2; runs/eco.rst
      SIGNOFF PASS at eq_tile, eq_top and eq_top_eco with the release bars
E3    fixed in the RTL patch; test=monitor changes Q from 0 to 7 in traffic  runs/release.rst, release
      and reads 48 for each block of the first window; with the fault the    1.2;
      run fails                                                              make eco-bench-e3-bad
E4    the new flip-flops go by location onto the top's core_clk chains, each runs/eco.rst, section
      to the chain where it adds the least wire; four chains take them and   2.2; make scan-flush-top
      hold 271 to 274; every chain of the ECO's routed netlist flushes
E5    rejected; the specification's cycle count stands (section 3) and the   runs/release.rst, release
      plan's table was corrected; test=monitor passes against the model      1.2
===== ====================================================================== =========================
