# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. A link-quality monitor counts low-confidence symbols over a
set number of blocks (registers MONITOR, LOWCONF and WINDOWS). The design is
built as eight identical hardened tiles (`eq_tile`, 82.6 x 41.3 um) around a
spine (`eq_top`, 378.9 x 125.3 um).

![The top with its eight tiles, the monitor's cells in red](runs/release_1.2.2_eq_top_eco_small.png)

**Release 1.2.3, at commit `c4bfa9f`.** `make signoff SIGNOFF_FLAGS=--release`
in a clean checkout with an empty build folder gave `SIGNOFF PASS` at
`eq_tile`, `eq_top` (the frozen top of release 1.1) and `eq_top_eco` (the top
with the monitor, which is handed off), and `75 passed, 0 failed` over the
project's own steps (`runs/release.rst`). The monitor was added as a
functional ECO on the routed top of release 1.1, so the tile, the ports, the
pins and every placed cell of release 1.1 are kept. The register bridge's
handshake stops from the second reg_clk edge after `reg_rst_n` falls, and
`reg_rst_n` is held for at least two reg_clk cycles (doc/integration.rst,
section 4), so that a cut request never completes the host's next one and a
new request is made once. Only the ECO'd top is handed off; the frozen top is
built and signed off as the ECO's start. The ECO's stages, the earlier
releases and the attempts behind them are recorded in `runs/eco.rst` and
`runs/release.rst`.

## Targets and results

Each figure comes from the release 1.2.3 run (`runs/release.rst`), which
gave the layout and the figures of release 1.2.2 again, unless the row
names another record. The top's figures are those of the ECO'd top.

| Target | Limit | Measured | Record |
|---|---|---|---|
| Sign-off, tile, frozen top, ECO'd top | SIGNOFF PASS, release bars | SIGNOFF PASS at all three | runs/release.rst |
| ECO: start cells moved, resized or removed | none | none | runs/eco.rst, section 3 |
| ECO: cells added | at most 1,200 | 920 | runs/eco.rst, section 3 |
| ECO: nets rerouted | at most 1,200 | 1,196 | runs/eco.rst, section 3 |
| ECO: ruled clock wires against the ECO's wires, below the rule's spacing | none | 0 pairs (release 1.2: 231) | runs/eco.rst, section 2.4, make eco-clock-check |
| ECO: start clock nets routed again | leaves with a new pin only | 3 leaves (release 1.2: 3 branches and a leaf) | runs/eco.rst, section 2.4, make eco-clock-check |
| ECO netlist against the patched RTL, before layout | proved | proved | runs/eco.rst, make eco-equiv |
| Register bridge after a reg_clk reset of one cycle in zero-delay simulation: a read of ID raised at the first edge after the rise, and a write raised there with nothing in flight | the ID read back; the write made once, after the reset hold | both, and both fail without the bridge's mask | bench, test=reg_reset; make eco-bench-bridge-bad |
| New flip-flops over the top's core_clk chains | none above 274 | 271 to 274 | runs/eco.rst, section 2.2 |
| Setup slack, tile, SS | at least 0 | +41.1 ps | runs/release.rst |
| Hold slack, tile, FF | at least 0 | +9.8 ps | runs/release.rst |
| Setup slack, top, SS | at least 0 | +8.6 ps (release 1.2.1: +53.9 ps, release 1.1: +90.3 ps) | runs/release.rst, runs/eco.rst, section 2.6 |
| Hold slack, top, FF | at least 0 | +6.9 ps (release 1.2.1: +6.1 ps, release 1.1: +7.7 ps) | runs/release.rst |
| Hold of scan_en at the reg_clk flip-flops and clock gates, scan shift, FF | timed, at least 0 | 73 of 73 timed, worst +225.1 ps | make scan-en-hold |
| Flat timing, top with tiles, func and shift, SS and FF | at least 0 | setup +8.7 ps, hold +6.6 ps | runs/release.rst |
| Static drop, tile, at the virus power | 0.6% | 0.179% VDD, 0.173% VSS | runs/release.rst |
| Static drop, top (bumps to tile pins) | 1.8% | 0.677% VDD, 0.356% VSS | runs/release.rst |
| Both levels at 1.25 times the virus power | 3% | 1.069% | runs/release.rst, make ir-total |
| Power, virus window, whole design at TT | | 75.25 mW | runs/release.rst, runs/power.rst |
| Datapath flop toggle rate in the activity that power and drop read (virus window) | at least 40% | 44.2% (gate-level run of the final netlists: 44.0%) | runs/power.rst, make gate-toggle-rate |
| Throughput | 48 symbols per cycle | 48.00 | bench, test=workload |
| Coefficient loop | at most 15 cycles | 10 | bench, test=loop |
| Monitor, largest window (2^23 blocks) and 29-bit count | exact | exact | make monitor-bench |
| SLVT share of cells | at most 32% | tile 25.5%, top 7.4% | runs/release.rst |
| Tile utilization over core less keep-out | 52% | 50.7% placed | runs/release.rst |
| Tile aspect ratio, keep-out | 1:2, 16 x 16 um | 1:2, 16 x 16 um | runs/placement.rst |
| Placed cells, eight tiles and top | corrected plan 114,000 within 10% (first estimate 212,000) | 115,010 | runs/release.rst, make cell-total |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Scan chains flushed, routed netlists | every chain | 4 tile, 40 top | runs/release.rst |
| Tile unchanged by the ECO | equal to release 1.1 by SHA-256 | equal | make tile-unchanged |
| Hand-off SDC alone against sign-off, SS, TT and FF | within 1 ps | within 0.25 ps | runs/release.rst |
| Top abstract against the routed top | no fault | no fault | runs/handoff_checks.rst |
| Top abstract routed from the die edge, every signal pin | no open net, no router violation | 643 of 643 pins reached, 0 violations | runs/handoff_checks.rst, section 7 |
| Top timing views against the routed top, SS, TT and FF | 2 ps or 1% | within 1.1 ps | runs/release.rst |
| Top package read alone | no fault | PACKAGE PASS | runs/handoff_checks.rst |
| Flow's routed SPEF and slacks against the sign-off's | 1% and 1 ps | 0.00%, 0.000 ps | make extraction-correlation |
| Mutants caught (all, control), ECO'd top | 85%, 70% | 100%, 100% | runs/release.rst |
| CI | about 20 minutes | 11 min 59 s, 18 steps, with the release run alongside | runs/ci.rst |

The requirements' first size estimate (about 212,000 placed cells) counted
gates; the kit's FAx1 cell holds a whole 3:2 compressor. The specification
(section 1.1) corrects it to about 114,000 at `TAPS` = 9, the largest
accepted value, and no logic is added to reach a size.

## Open items

No sign-off item is open, and `signoff/pending` is empty. These limits of
the checks stand:

- The top's setup at SS is +8.6 ps, on the monitor's count path; repair's estimate ran 43 ps over the routed slack, and a further repair round stopped in the held routing (runs/eco.rst, section 2.6).
- The bridge's mask takes the first plain stage of the reg_clk reset synchronizer, and an acknowledge of the request that a reset cuts can still rise at the first edge after `reg_rst_n` falls (the second in silicon), while the host is in reset; hence the two-cycle minimum of `reg_rst_n`. The bench's reg_clk reset cases are one cycle long in zero-delay simulation; no run with the synchronizers' extra edge was made, and the minimum rests on the edge count of doc/specification.rst, section 5.2.
- The tile's power and drop count the activity of one tile (`u_tile[0]`) for all eight (runs/power.rst).
- The new flip-flops are clocked one stage below the start's leaves, 28 to 47 ps after its latest arrival at SS (runs/eco.rst, section 2.2).
- The ECO's repair runs without the layout tool's noise cures, so its new nets were not buffered against crosstalk (runs/eco.rst, section 2.3).
- Tapered ends of ruled clock wires, which take the default rule, keep only the LEF's spacing in 24 pairs with new wires on M2 (runs/eco.rst, section 2.4).
- The sign-off's DRC samples windows and leaves out rules that stock blocks break (runs/drc_markers.rst).
- The tile's three `reset_n` mutants are caught only by the tile testbench, which a release does not count (runs/release.rst).
- The routed stages use OpenROAD's extractor, as the layout tool's own missed the sign-off's figures (tools/README.rst, section 3).
- The layout tool's timer reads the top's worst setup 1.6 ps under the sign-off's; the cause was not traced (runs/correlation.rst).
- The top's views carry the derate in their check arcs only, and their pulse-width arcs are pessimistic (doc/integration.rst, section 1.2).
- The router run against the abstract enters every pin straight on its own track and judges no antenna or timing (runs/handoff_checks.rst, section 7).
- The static drop leaves out glitch power and sees each tile as one node at the top (runs/ir_hot_spots.rst).

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, where their versions and the step each
one runs are listed. The kit is the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`. `build/` holds every result and is never
committed.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing, the test command of CI (runs/ci.rst) |
| `make signoff` | every level and the ECO from a clean checkout to GDS, the sign-off of the tile, the frozen top and the ECO'd top, the project's own checks and the hand-off package; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth` | synthesized netlists of both levels |
| `make tile-final`, `make top-final` | routed levels of the frozen design, release 1.1, with GDS |
| `make eco-final` | the monitor ECO on the frozen top's routed database, to GDS (runs/eco.rst) |
| `make eco-clock-check` | the clock rule's spacing against the ECO's wires, and the start clock nets that it routed again |
| `make eco-paths`, `make start-hold`, `make eco-picture` | the worst paths through the new cells, the start's own hold on both tops, and the layout picture with the new cells marked |
| `make monitor-bench` | the monitor's unit testbench |
| `make eco-bench-bridge-bad` | the ECO'd top's one-cycle reg_clk reset cases on a copy without the bridge's mask, which must fail |
| `make scan-en-hold`, `make gate-toggle-rate` | scan_en's hold at the reg_clk flip-flops in scan shift, and the datapath toggle rate of the activity that the sign-off's power and drop read (at least 40%) |
| `make handoff` | the hand-off package of the tile and the ECO'd top in `build/handoff/` (doc/integration.rst) |
| `make top-abstract-check`, `make abstract-route`, `make top-views-check`, `make package-read` | the top's abstract, views and package as chip integration reads them, and a router run against the abstract |
| `make extraction-correlation`, `make stage-correlation`, `make wire-rc` | the flow's parasitics and slacks against the sign-off's |
| `make hold-paths`, `make release-figures OLD_BUILD=DIR` | the ten worst hold paths in flat timing, and the main sign-off figures of an earlier build against this one |
| `make ir-maps`, `make pictures PICTURE_STAGE=10_finish` | drop maps and the layout pictures in `runs/` |
| `make step-fails-test` | the failing-case step of CI and `make signoff` counts only a failure on its planted fault |

## Documents

- `doc/specification.rst`: function, planned size, pipeline, clocks, resets,
  floorplan, power grid and test.
- `doc/interface.rst`: ports, the tile's outputs in reset, registers and the
  register handshake.
- `doc/integration.rst`: the hand-off package and what the chip must provide.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the table of runs and a record of each run that decided something.
