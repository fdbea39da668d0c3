# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. It is built as eight identical hardened tiles (`eq_tile`,
82.6 x 41.3 um) around a spine (`eq_top`, 378.9 x 125.3 um).

![Routed top with its eight tiles](runs/eq_top_10_finish.png)

**Release 1.0.1.** This is release 1.0.1 of the design, at commit
`df20657`. `make signoff SIGNOFF_FLAGS=--release` was run on a clean checkout
of that commit: both levels were rebuilt from the RTL to GDS and passed the
whole sign-off with the release bars (`SIGNOFF PASS eq_tile`, `SIGNOFF PASS
eq_top`), with timing closed in both modes and the static drop within its
limit at each level, on the same routed databases. Every one of the project's
own checks passed, and each failing case failed as it must. Nothing is open in
`signoff/pending`. Release 1.0.1 has the layout of release 1.0 (commit
`7902795`), byte for byte. It adds the top's abstract and timing views as
chip integration reads them, checked against the routed top, a package that
reads alone, and the toggle rate on the gate-level run. What the checks leave
out is listed under Open items below.

## Targets and results

Each figure names the run that made it (records in `runs/`). The sign-off
figures come from the release run on commit `df20657` (`runs/release.rst`),
which repeated those of release 1.0 and of the whole runs recorded in
`runs/ir_hot_spots.rst`. Only documents and run records changed after that
commit. The RTL is frozen at `3473e61`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Sign-off, top | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Setup slack, tile, SS | at least 0 | +31.9 ps | runs/release.rst |
| Hold slack, tile, FF | at least 0 | +11.1 ps | runs/release.rst |
| Setup slack, top, SS | at least 0 | +52.1 ps | runs/release.rst |
| Hold slack, top, FF | at least 0 | +5.7 ps | runs/release.rst |
| Flat timing, top with tiles, func and shift, SS and FF | at least 0 | setup +51.8 ps, hold +5.4 ps | runs/release.rst |
| Static drop, tile, at the virus power | 0.6% | 0.153% VDD, 0.169% VSS | runs/ir_hot_spots.rst |
| Static drop, top (bumps to tile pins) | 1.8% | 0.525% VDD, 0.300% VSS | runs/ir_hot_spots.rst |
| Both levels at 1.25 times the virus power | 3% | 0.847% | runs/ir_hot_spots.rst |
| Power, virus workload, whole design at TT | | 58.5 mW | runs/ir_hot_spots.rst |
| Datapath flop toggle rate in the virus run, gate-level run of the final netlists | at least 40% | 44.0% (RTL dump 44.0%) | runs/power.rst, make gate-toggle-rate |
| Throughput | 48 symbols per cycle | 48.00 | bench, test=workload |
| Coefficient loop | at most 15 cycles | 10 | bench, test=loop |
| SLVT share of cells | at most 32% | tile 15.6%, top 16.0% | runs/release.rst |
| Tile utilization over core less keep-out | 52% | 51.3% placed | runs/placement.rst |
| Tile aspect ratio, keep-out | 1:2, 16 x 16 um | 1:2, 16 x 16 um | runs/placement.rst |
| Outline at RTL freeze | tile 3,414 um2, top 47,465 um2 | 3,413 um2, 47,464 um2 | runs/release.rst |
| Placed cells, eight tiles and top | estimate 212,000; corrected plan 114,000 within 10% | 116,848 | runs/release.rst, make cell-total |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Scan chains flushed, routed netlists | every chain | 4 tile, 40 top | runs/release.rst |
| Hand-off SDC alone against sign-off, SS and FF | within 1 ps | within 0.43 ps | runs/release.rst |
| Top abstract against the routed top, GDS, netlist and bumps | no fault | no fault | runs/handoff_checks.rst |
| Top timing views against the routed top, SS, TT and FF | 2 ps or 1% | within 0.9 ps (1.65 ps on the minimum period) | runs/handoff_checks.rst |
| Top package read alone | no fault | PACKAGE PASS | runs/handoff_checks.rst |
| Tile mutants caught (all, control) | 85%, 70% | 100%, 100% with the tile testbench; 100%, 85% at the release | runs/ir_hot_spots.rst, runs/release.rst |
| `make signoff` from a clean checkout | all steps pass | 37 of 37, in 63.8 minutes on a machine of 15 cores with no other job; the time varies with the machine and its load | runs/release.rst |

The planned size of the requirements (about 212,000 placed cells) was an
estimate that counted gates; the kit's FAx1 cell holds a whole 3:2
compressor. The specification (section 1.1) corrects it to about 114,000 at
`TAPS` = 9, the largest accepted value, and no logic is added to reach a size.

## Open items

Nothing fails and nothing is pending. These limits of the checks stand, as
the runs state them:

- The sign-off's DRC on ASAP7 runs on a sample of windows (36 of 45 of the
  tile, 99 of 494 of the top), and does not judge markers in rules that stock
  blocks also break: 22,347 at the tile and 160,092 at the top, nearly 90% of the
  top's on its supply vias. `runs/drc_markers.rst` lists them by rule, with
  the deck's text and where they lie, for chip integration's own DRC. Its LVS
  traces metal and vias to the cells' pins and extracts no device.
- The three `reset_n` mutants of the tile are caught by the tile testbench
  (`tb/eq_tile_tb.sv`), an extra bench, which a release does not count. The
  main bench tests the tile where it stands in the top, cannot look at the
  tile's ports, and misses them.
- The tile's timing views, which the top's layout and sign-off read, come from
  the flow's own extraction. Against views from the tile's sign-off
  parasitics they read hold at FF up to 2.5 ps optimistic
  (`make tile-views-compare`). Flat timing with both levels' netlists and
  sign-off parasitics covers this (+5.4 ps of hold).
- The top's views carry the constraints' derate in their check arcs but not
  in their delay arcs, their pulse-width arcs are 28 to 62 ps pessimistic, and
  they cannot hold the reset ports' bounds (doc/integration.rst, section 1.2).
  No router was run against the top's abstract.
- The static drop leaves out glitch power, and the top sees each tile as one
  node, so `make ir-total` adds the worst places of both levels.
- The top's hold margin at FF is 5.7 ps.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, where their versions and the step each
one runs are listed. The kit is the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level, the project's own checks and the hand-off package; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth` | synthesized netlists of both levels |
| `make tile-final`, `make top-final` | routed levels with GDS |
| `make handoff` | the hand-off package of both levels in `build/handoff/` (doc/integration.rst) |
| `make top-abstract-check`, `make top-views-check`, `make package-read` | the top's abstract, views and package checked as chip integration reads them |
| `make ir-maps` | drop maps and the ten worst places of both levels |
| `make pictures PICTURE_STAGE=10_finish` | the layout pictures in `runs/` |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, planned size, pipeline, clocks, resets,
  floorplan, power grid and test.
- `doc/interface.rst`: ports, the tile's outputs in reset, registers and the
  register handshake.
- `doc/integration.rst`: the hand-off package and what the chip must provide.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the table of runs and a record of each run that decided something.
