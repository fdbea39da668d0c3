.. ============================================================================
.. ci.rst
.. CI steps and times after the split with make signoff
.. ============================================================================

=====================
Run: CI, clean clone
=====================

1 Run
=====

``.ci/run`` was run as CI runs it, in a fresh clone of the split on top of
commit ``d716b5d`` (the commit ``aa80fb5`` of a side branch, whose change
landed as ``a196492``), with an empty build folder and an empty home
folder, on a machine of 15 cores and 47 GB. It ended with ``18 passed, 0 failed`` in 637 s
(10 min 37 s).

On commit ``7546f6b``, whose code this split is part of, CI passed again in
a fresh clone (18 of 18 in 679 s, 11 min 19 s) with the release 1.2.1 run
alongside (``release.rst``). On commit ``3e7cc22``, release 1.2.2's, it
passed in a fresh clone with an empty home folder, 18 of 18 in 719 s (11
min 59 s), with the release 1.2.2 run alongside. On commit ``c4bfa9f``, release
1.2.3's, it passed in the same way, 18 of 18 in 761 s (12 min 41 s), with
the release 1.2.3 run alongside. Its bench steps took
longer than above (tile-bench 160 s, top-bench 520 s, top-eco-bench 557 s),
as the ECO'd top's bench gained two cases in ``test=reg_reset`` and the
release run shared the machine.

The machine is shared with other jobs. The one-minute load average was
1.76 at the start and 5.51 at the end, and lay between 4.1 and 13.9 in
samples taken every 30 s during the run, the run's own workers included.
The share of the other jobs was not separated.

2 Steps
=======

CI holds the sign-off's lock, design, bench, coverage and mutant checks of
every level, the tile's flow through global placement with its checks, the
proof of the placed netlist against the RTL, the floorplan check, the
``--early`` run of every level with what it needs, and the failing-case
step's own test. Each step of the run and its time are given in this table.
A failing-case step prints no time, so its time is taken from the file
times of the step logs.

==================== ============= ====== ========== ===============================
Step                 Result        Time   Threads    Runs
==================== ============= ====== ========== ===============================
step-fails-test      pass          0 s    1          alone
step-fails-test-bad  fails, as it  1 s    1          alone
                     must
eco-src              pass          0 s    1          alone
synth                pass          5 s    8          beside tile-bench
tile-place           pass          7 s    8          beside tile-bench
tile-checks          pass          1 s    8          beside tile-bench
tile-floorplan       pass          1 s    1          beside tile-bench
tile-floorplan-bad   fails, as it  1 s    1          beside tile-bench
                     must
tile-equiv           pass          7 s    8          beside tile-bench
tile-equiv-bad       fails, as it  31 s   8          beside tile-bench
                     must
tile-early           pass          20 s   -j 8       beside tile-bench
tile-views           pass          26 s   8          beside tile-bench
eco-synth            pass          1 s    8          beside tile-bench
top-early            pass          24 s   -j 4       beside top-eco-early, tile-bench
top-eco-early        pass          25 s   -j 4       beside top-early, tile-bench
tile-bench           pass          129 s  -j 7       from the start
top-bench            pass          511 s  -j 8       from 125 s
top-eco-bench        pass          432 s  -j 7       from 130 s, when tile-bench ends
==================== ============= ====== ========== ===============================

The threads of the steps that run at one time add up to at most 15: seven
workers of the tile's bench and eight threads of the flow's tools, then
eight and seven workers of the two tops' benches.

3 Where the time goes
=====================

The tops' bench steps set the length of the run, and within them the mutant
check. The top's bench files give its course, from the step's start:

======================================== ==========
Event                                    Time
======================================== ==========
RTL read for the mutants                 53 s
mutated netlist written                  128 s
bench built with the mutants             194 s
first mutant runs                        260 s
runs of 51 of the 53 mutants ended       353 s
last two mutants and their proofs ended  509 s
======================================== ==========

Only the runs between 260 s and 353 s are spread over the workers. The
read, the build and the proofs of the last mutants run one after the other,
so about 400 s of the step do not shorten with more workers. Bench and
coverage run within the same time. This is why the top's bench starts as
soon as the flow's eight threads are free, and the ECO'd top's as soon as
the tile's bench ends.

4 Moved to make signoff
=======================

The steps below are not among those that the requirements place in CI, so
they were moved to the project's checks of ``make signoff``. No check was
dropped. Each failing case keeps its expected message, which its log must
hold. The steps that ``scripts/signoff.sh`` already ran were taken out of CI
only.

================== ======================================= ================================ ==================
Step in CI         Target                                  Expected message                 make signoff
================== ======================================= ================================ ==================
monitor-bench      ``make monitor-bench``                  (passes)                         already run
monitor-bench-bad  ``make monitor-bench-bad``              ``BENCH FAIL``                   already run
eco-bench-e1-bad   ``make eco-bench-e1-bad``               ``BENCH FAIL .*reg_rdata``       already run
eco-bench-e3-bad   ``make eco-bench-e3-bad``               ``BENCH FAIL .*reg_rdata``       already run
reset-check        ``make reset-check``                    (passes)                         already run
reset-check-frozen ``make reset-check RELEASE_TOP=eq_top`` (passes)                         added
reset-check-bad    ``make reset-check-bad``                ``BENCH FAIL reset_check``       added
tile-testbench     ``make tile-bench``                     (passes)                         already run
tile-testbench-bad ``make tile-bench-bad``                 ``BENCH FAIL reset_mid_traffic`` already run
tile-vt-mix        ``make vt-mix``                         (passes)                         added, as
                                                                                            vt-mix-placed
tile-vt-mix-bad    ``make vt-mix-bad``                     ``VT MIX FAIL``                  added, as
                                                                                            vt-mix-placed-bad
================== ======================================= ================================ ==================

Since release 1.2.3 the step reset-check-frozen runs ``make
reset-check-frozen``, the same bench and test; make no longer takes
``RELEASE_TOP``.

``make signoff`` then had 65 steps, 30 of them failing cases; with the
steps that release 1.2.1 added it has 71, 33 of them failing cases. Its
``vt-mix-placed`` step judges the placed top as well as the placed tile,
because the whole run places both. In CI only the tile was placed.

Each moved step was run once alone, with the step and failing-case functions
of ``scripts/signoff.sh``, in a checkout of that side branch after ``make
tile-place top-place eco-src``. All 11 passed or failed as they must. Some
lines of their logs:

.. code-block:: text

   PASS monitor-bench (15 s)
   VT MIX PASS: worst SLVT share 28.7%          (tile 28.7%, top 8.0%)
   VT MIX FAIL: SLVT share 100.0% over 32%
   ERROR: tb/eq_tb.sv:157: BENCH FAIL reset_check
   11 passed, 0 failed

5 Before and after
==================

CI was timed at 26 min 3 s alone on this machine at commit ``d716b5d``, with
29 steps. A clean-clone run of the same commit, made the same way just before
this one, took 710 s (11 min 50 s). In that run the main checkout's ECO
layout on eight threads and a views job on four ran during its last four
minutes, and the load average was 0.82 at its start and 6.76 at its end. The
cause of the gap to 26 min 3 s was not traced. The figures are compared in
this table.

=================================== ============ ============ ==============
Figure                              d716b5d,     d716b5d,     aa80fb5,
                                    alone        this day     this run
=================================== ============ ============ ==============
Steps                               29           29           18
Total                               26 min 3 s   710 s        637 s
tile-bench                          n/a          112 s        129 s
top-bench                           n/a          433 s        511 s
top-eco-bench                       n/a          345 s        432 s
Steps other than the benches        n/a          164 s        126 s
=================================== ============ ============ ==============

The gain of this run is 73 s against the same commit on the same day. The
tile's bench now runs beside the flow, the two tops' ``--early`` runs side
by side, and the steps moved to ``make signoff`` (14 s of printed times at
``d716b5d``, failing cases untimed) are gone from CI. The other steps' time
at ``d716b5d`` is its total less the bench steps, which ran one after the
other there but for the two tops. The tops' bench steps took longer than at
``d716b5d``, although the top's had one worker more. Each commit was run once,
so the spread between runs under the machine's other jobs was not measured.
