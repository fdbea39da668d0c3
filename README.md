# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. It is built as eight identical hardened tiles (`eq_tile`,
82.6 x 41.3 um) around a spine (`eq_top`, 378.9 x 125.3 um).

![Routed top with its eight tiles](runs/eq_top_10_finish.png)

**Release 1.1.** This is release 1.1 of the design, at commit `4b69163`.
`make signoff SIGNOFF_FLAGS=--release` was run on a clean checkout of that
commit: both levels were rebuilt from the RTL to GDS and passed the whole
sign-off with the release bars (`SIGNOFF PASS eq_tile`, `SIGNOFF PASS
eq_top`), with timing closed in both modes and the static drop within its
limit at each level, on the same routed databases. Every one of the
project's own checks passed, and each failing case failed as it must.
Nothing is open in `signoff/pending`. Release 1.1 extracts every routed stage
as the sign-off does, so the flow's parasitics, the tile's views and the
top's closure now agree with the sign-off's (`runs/correlation.rst`), and
the wire estimates before routing are set from routed results. Both levels
were laid out again. What the checks leave out is listed under Open items
below.

## Targets and results

Each figure names the run that made it (records in `runs/`). The sign-off
figures come from the release run on commit `4b69163` (`runs/release.rst`),
whose layouts are those of `runs/correlation.rst`. Only documents and run
records changed after that commit. The RTL is frozen at `3473e61`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Sign-off, top | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Setup slack, tile, SS | at least 0 | +41.1 ps | runs/release.rst |
| Hold slack, tile, FF | at least 0 | +9.8 ps | runs/release.rst |
| Setup slack, top, SS | at least 0 | +90.3 ps | runs/release.rst |
| Hold slack, top, FF | at least 0 | +7.7 ps | runs/release.rst |
| Flat timing, top with tiles, func and shift, SS and FF | at least 0 | setup +41.2 ps, hold +6.3 ps | runs/release.rst |
| Static drop, tile, at the virus power | 0.6% | 0.162% VDD, 0.152% VSS | runs/release.rst |
| Static drop, top (bumps to tile pins) | 1.8% | 0.560% VDD, 0.300% VSS | runs/release.rst |
| Both levels at 1.25 times the virus power | 3% | 0.902% | runs/release.rst |
| Power, virus workload, whole design at TT | | 58.4 mW | runs/release.rst |
| Datapath flop toggle rate in the virus run, gate-level run of the final netlists | at least 40% | 44.0% (RTL dump 44.0%) | runs/power.rst, make gate-toggle-rate |
| Throughput | 48 symbols per cycle | 48.00 | bench, test=workload |
| Coefficient loop | at most 15 cycles | 10 | bench, test=loop |
| SLVT share of cells | at most 32% | tile 25.5%, top 7.2% | runs/release.rst |
| Tile utilization over core less keep-out | 52% | 50.7% placed | runs/release.rst |
| Tile aspect ratio, keep-out | 1:2, 16 x 16 um | 1:2, 16 x 16 um | runs/placement.rst |
| Outline at RTL freeze | tile 3,414 um2, top 47,465 um2 | 3,413 um2, 47,464 um2 | runs/release.rst |
| Placed cells, eight tiles and top | estimate 212,000; corrected plan 114,000 within 10% | 114,090 | runs/release.rst, make cell-total |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Scan chains flushed, routed netlists | every chain | 4 tile, 40 top | runs/release.rst |
| Hand-off SDC alone against sign-off, SS and FF | within 1 ps | within 0.25 ps | runs/release.rst |
| Top abstract against the routed top, GDS, netlist and bumps | no fault | no fault | runs/handoff_checks.rst |
| Top timing views against the routed top, SS, TT and FF | 2 ps or 1% | within 1.1 ps (1.6 ps on the minimum period) | runs/handoff_checks.rst |
| Top package read alone | no fault | PACKAGE PASS | runs/handoff_checks.rst |
| Flow's routed SPEF against the sign-off's, both levels | 1% (95th percentile, per net) | 0.00% in capacitance, coupling and resistance | runs/correlation.rst, make extraction-correlation |
| Slack of the 1,000 worst endpoints on the flow's SPEF, both modes, setup SS, hold FF | 1 ps or 1% | 0.000 ps | runs/correlation.rst, make extraction-correlation |
| Tile views against views from the tile's sign-off SPEF, SS, TT and FF | 2 ps or 1% | no difference | runs/correlation.rst, make tile-views-compare |
| Signal wire estimates against routed sums | a few percent | within 2%: tile 0.5% in R, 0.2% in C; top 2.0% in R, 0.0% in C | runs/correlation.rst, make wire-rc |
| Tile mutants caught (all, control) | 85%, 70% | 100%, 100% with the tile testbench; 100%, 85% at the release | runs/ir_hot_spots.rst, runs/release.rst |
| `make signoff` from a clean checkout | all steps pass | 43 of 43, in 77.6 minutes on a machine of 15 cores, with CI running alongside for the first 16 minutes; the time varies with the machine and its load | runs/release.rst |

The planned size of the requirements (about 212,000 placed cells) was an
estimate that counted gates; the kit's FAx1 cell holds a whole 3:2
compressor. The specification (section 1.1) corrects it to about 114,000 at
`TAPS` = 9, the largest accepted value, and no logic is added to reach a size.

## Open items

Nothing fails and nothing is pending. These limits of the checks stand, as
the runs state them:

- The sign-off's DRC on ASAP7 runs on a sample of windows (36 of 45 of the
  tile, 99 of 494 of the top), and does not judge markers in rules that stock
  blocks also break, nearly 90% of the top's on its supply vias.
  `runs/drc_markers.rst` lists them by rule, with the deck's text and where
  they lie, for chip integration's own DRC, and explains the markers that the
  window reports hold beyond the list. Its LVS traces metal and vias to the
  cells' pins and extracts no device.
- The three `reset_n` mutants of the tile are caught by the tile testbench
  (`tb/eq_tile_tb.sv`), an extra bench, which a release does not count. The
  main bench tests the tile where it stands in the top, cannot look at the
  tile's ports, and misses them.
- The routed stages are extracted by OpenROAD's extractor, because the layout
  tool's own could not be brought to the sign-off's figures
  (`tools/README.rst`, section 3). The clock wires' estimates before routing
  read 25 to 30% less resistance and 15 to 16% more capacitance than routed.
  The layout tool ignores `set_wire_rc -clock` for trunks, and they were left
  as they are (`runs/correlation.rst`, section 3.1).
- On equal parasitics and constraints the layout tool's timer reads the top's
  worst setup 1.6 ps under the sign-off's. The cause was not traced.
- The top's views carry the constraints' derate in their check arcs but not
  in their delay arcs, their pulse-width arcs are 28 to 44 ps pessimistic, and
  they cannot hold the reset ports' bounds (doc/integration.rst, section 1.2).
  No router was run against the top's abstract.
- The hand-off SDC check compares the slacks of SS and FF only. At TT the
  package reads the top's setup and hold up to 0.8 ps under the sign-off's
  (`runs/handoff_checks.rst`).
- The static drop leaves out glitch power, and the top sees each tile as one
  node, so `make ir-total` adds the worst places of both levels.
- The top's hold margin at FF is 7.7 ps, and 6.6 ps in flat timing, on the
  register bus's inputs (`runs/correlation.rst`, section 5).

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
| `make extraction-correlation`, `make stage-correlation`, `make wire-rc` | the flow's parasitics and slacks against the sign-off's, slack at each stage against routed slack, wire estimates against routed sums |
| `make hold-paths` | the ten worst hold paths at FF, of the whole top and across the tiles' edges, in flat timing |
| `make release-figures OLD_BUILD=DIR` | the main sign-off figures of an earlier build against this one |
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
