# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. It is built as eight identical hardened tiles (`eq_tile`,
82.6 x 41.3 um) around a spine (`eq_top`, 378.9 x 125.3 um).

![ECO'd top with its eight tiles, the new cells in red](runs/release_1.2_eq_top_eco.png)

**Release 1.2.** This is release 1.2 of the design, at commit `fdd70bb`.
It adds a link-quality monitor to the top: a count of low-confidence symbols
over a set number of blocks, readable through the register port (MONITOR,
LOWCONF and WINDOWS), and the ID's revision 2. The change was made as a
functional ECO on the routed top of release 1.1, so the tile, the ports, the
pins and every placed cell of release 1.1 are kept. `make signoff
SIGNOFF_FLAGS=--release` was run on a clean checkout of that commit: it
rebuilt the frozen design of release 1.1 from its RTL, made the ECO on its
routed top, and ran the whole sign-off with the release bars at all three
levels, which passed (`SIGNOFF PASS eq_tile`, `SIGNOFF PASS eq_top`,
`SIGNOFF PASS eq_top_eco`), and then every one of the project's own checks
on the ECO'd top. Release 1.2 was first declared at `f3aaa75`, where the
ECO'd top missed its goal on rerouted nets; that run is kept in
`runs/release.rst`. What the checks leave out is listed under Open items
below.

## Release 1.2: what the ECO changed and kept

Release 1.1 is the frozen design. Its RTL, testbench, model and scripts stay
as they are, its RTL is locked, and `make` builds its database as before,
which `signoff/eq_top.toml` keeps judging. The ECO's RTL, model and testbench
changes are patches in `eco/`, which the build applies to a copy in
`build/eco/src`. The ECO itself is a chain of scripted stages on the frozen
top's routed database (`flow/eq_top_eco/`, `runs/eco.rst`):

| Stage | What it does |
|---|---|
| start | the frozen routed top, checked against release 1.1's hand-off manifests (`eco/release_1.1/`) |
| ECO netlist | the new unit's cells from the synthesis of the patched RTL, the top's new registers and their gates, and a written patch of the read data and ID (`eco/read_patch.v`); proved equal to the patched RTL before any layout step |
| place | start cells locked, new cells placed near their connections, the unit in the east guide beside the output register, cells moved clear of start wires |
| scan | each new flip-flop on the top's core_clk chain where it adds the least wire, none above 274 |
| clock | new flip-flops and gates on the nearest leaves of the core register tree, or on new leaf buffers |
| route | the new and changed nets routed around every other net, which is held as it stands; start nets in the way released one by one |
| repair | slew, setup and hold repaired on the sign-off's extraction, with every start cell held, in two rounds, each routed the same way |
| finish | fill, checks, netlist, parasitics |

The ECO added 899 cells and rerouted 1,164 nets, each within its goal of
1,200 (twice the plan's estimate of 600). It moved, resized or removed no
start cell
(`signoff/eq_top_eco.toml`, section [frozen]). The tile is unchanged: its GDS,
netlist and views equal release 1.1's by SHA-256 (`make tile-unchanged`).
Chip integration sees no port, pin or abstract change; the top's timing views,
GDS, netlist and parasitics change (`doc/integration.rst`, section 8). Release
1.2's hand-off package is the ECO'd top's.

## Targets and results

Each figure names the run that made it (records in `runs/`). The sign-off
figures come from the release run on commit `fdd70bb` (`runs/release.rst`);
the top's are those of the ECO'd top, which release 1.2 hands off, and
`runs/eco.rst` gives the frozen top's beside them. The RTL of release 1.1 is
locked; the ECO's changes are the patches in `eco/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Sign-off, frozen top (release 1.1) | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| Sign-off, ECO'd top | SIGNOFF PASS, release | SIGNOFF PASS | runs/release.rst |
| ECO: start cells moved, resized or removed | none | none | runs/eco.rst |
| ECO: cells added | at most 1,200 (twice the plan's 600) | 899 | runs/eco.rst |
| ECO: nets rerouted | at most 1,200 (twice the plan's 600) | 1,164 | runs/eco.rst |
| ECO netlist against the patched RTL, before layout | proved | proved | runs/eco.rst, make eco-equiv |
| New flip-flops over the top's core_clk chains | none above 274 | 271 to 274, on the four chains that pass the monitor | runs/eco.rst |
| Setup slack, tile, SS | at least 0 | +41.1 ps | runs/release.rst |
| Hold slack, tile, FF | at least 0 | +9.8 ps | runs/release.rst |
| Setup slack, top, SS | at least 0 | +51.7 ps (release 1.1: +90.3 ps) | runs/release.rst, runs/eco.rst |
| Hold slack, top, FF | at least 0 | +5.4 ps (release 1.1: +7.7 ps) | runs/release.rst, runs/eco.rst |
| Flat timing, top with tiles, func and shift, SS and FF | at least 0 | setup +41.2 ps (a tile path), hold +5.3 ps | runs/release.rst |
| Static drop, tile, at the virus power | 0.6% | 0.162% VDD, 0.152% VSS | runs/release.rst |
| Static drop, top (bumps to tile pins) | 1.8% | 0.560% VDD, 0.303% VSS | runs/release.rst |
| Both levels at 1.25 times the virus power | 3% | 0.902% | runs/release.rst |
| Power, virus workload, whole design at TT | | 58.64 mW (release 1.1: 58.40 mW) | runs/release.rst |
| Datapath flop toggle rate in the virus run, gate-level run of the final netlists | at least 40% | 44.0% (RTL dump 44.0%) | runs/release.rst, make gate-toggle-rate |
| Throughput | 48 symbols per cycle | 48.00 | bench, test=workload |
| Coefficient loop | at most 15 cycles | 10 | bench, test=loop |
| Monitor, largest window (2^23 blocks) and 29-bit count | exact | exact, 402,653,184 | make monitor-bench |
| SLVT share of cells | at most 32% | tile 25.5%, top 7.4% | runs/release.rst |
| Tile utilization over core less keep-out | 52% | 50.7% placed | runs/release.rst |
| Tile aspect ratio, keep-out | 1:2, 16 x 16 um | 1:2, 16 x 16 um | runs/placement.rst |
| Outline at RTL freeze | tile 3,414 um2, top 47,465 um2 | 3,413 um2, 47,464 um2 | runs/release.rst |
| Placed cells, eight tiles and top | estimate 212,000; corrected plan 114,000 within 10% | 114,989 | runs/release.rst, make cell-total |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Scan chains flushed, routed netlists | every chain | 4 tile, 40 top | runs/release.rst |
| Tile unchanged by the ECO (GDS, netlist, views) | equal to release 1.1 by SHA-256 | equal | runs/release.rst, make tile-unchanged |
| Hand-off SDC alone against sign-off, SS, TT and FF | within 1 ps | within 0.62 ps | runs/release.rst, runs/handoff_checks.rst |
| Top abstract against the routed top, GDS, netlist and bumps | no fault | no fault | runs/release.rst |
| Top abstract routed from the die edge, every signal pin | no open net, no router violation | 643 of 643 pins reached, 0 violations | run record of the top's abstract, views and package read, section 7 |
| Top timing views against the routed top, SS, TT and FF | 2 ps or 1% | within 1.1 ps | runs/release.rst, runs/handoff_checks.rst |
| Top package read alone | no fault | PACKAGE PASS | runs/release.rst |
| Flow's routed SPEF against the sign-off's, both levels | 1% (95th percentile, per net) | 0.00% in capacitance, coupling and resistance | runs/release.rst, make extraction-correlation |
| Slack of the 1,000 worst endpoints on the flow's SPEF, both modes, setup SS, hold FF | 1 ps or 1% | 0.000 ps | runs/release.rst, make extraction-correlation |
| Tile views against views from the tile's sign-off SPEF, SS, TT and FF | 2 ps or 1% | no difference | runs/release.rst, make tile-views-compare |
| Signal wire estimates against routed sums, frozen levels | a few percent | within 2% | runs/correlation.rst, make wire-rc |
| Mutants caught (all, control), ECO'd top | 85%, 70% | 100%, 100% | runs/release.rst |
| `make signoff` from a clean checkout | all steps pass | 61 of 61, in 2 h 53 min on a machine of 15 cores with CI alongside for 24 minutes | runs/release.rst |

The planned size of the requirements (about 212,000 placed cells) was an
estimate that counted gates; the kit's FAx1 cell holds a whole 3:2
compressor. The specification (section 1.1) corrects it to about 114,000 at
`TAPS` = 9, the largest accepted value, and no logic is added to reach a size.

## Open items

No sign-off item is open, and `signoff/pending` is empty. These limits of
the checks stand, as the runs state them:

- 7 of the 119 new flip-flops are clocked before the start's earliest
  core_clk arrival and 52 after its latest, by at most 8.3 and 13.3 ps at
  SS; setup and hold are met with these arrivals (`runs/eco.rst`, section
  2.2).
- The ECO's repair leaves out the layout tool's noise cures, which buffer
  nets among the hardened tiles for sharper edges than any sign-off limit
  asks; the new nets meet the slew limit but were not buffered against
  crosstalk (`runs/eco.rst`, section 2.3).
- In the held routing the held clock nets are special nets, which carry no
  non-default rule, so new wires keep the LEF's spacing from them but not
  the clock rule's double spacing. The sign-off's routing and DRC checks
  passed on the result.
- The ECO'd top's worst hold at FF, +5.4 ps against release 1.1's +7.7 ps,
  is a start scan shift into `u_reg_block.level[5]`: the MONITOR register's
  new clock gate joined the branch net above that path's capture leaf, whose
  clock now comes 11.0 ps later (`runs/eco.rst`, section 5).
- Since the release, a failing-case step of `make signoff` and of CI counts
  only where its log holds the planted fault's message (`make
  step-fails-test`). The messages of `make signoff`'s 28 such steps were
  checked against the logs of the release run, by replaying them, not in a
  whole new run; in the release run itself a failing-case step counted any
  failure of its target.
- The sign-off's DRC on ASAP7 runs on a sample of windows and does not judge
  markers in rules that stock blocks also break, nearly 90% of the top's on
  its supply vias. `runs/drc_markers.rst` lists them by rule for chip
  integration's own DRC. Its LVS traces metal and vias to the cells' pins
  and extracts no device.
- The three `reset_n` mutants of the tile are caught by the tile testbench
  (`tb/eq_tile_tb.sv`), an extra bench, which a release does not count. The
  main bench tests the tile where it stands in the top and misses them.
- The routed stages are extracted by OpenROAD's extractor, because the layout
  tool's own could not be brought to the sign-off's figures
  (`tools/README.rst`, section 3). The clock wires' estimates before routing
  read 25 to 30% less resistance and 15 to 16% more capacitance than routed.
- On equal parasitics and constraints the layout tool's timer reads the top's
  worst setup 1.6 ps under the sign-off's. The cause was not traced.
- The top's views carry the constraints' derate in their check arcs but not
  in their delay arcs, and their pulse-width arcs are pessimistic
  (doc/integration.rst, section 1.2). No router was run against the top's
  abstract.
- The static drop leaves out glitch power, and the top sees each tile as one
  node, so `make ir-total` adds the worst places of both levels.

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, where their versions and the step each
one runs are listed. The kit is the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make step-fails-test` | the failing-case step of CI and `make signoff` counts only a failure on its planted fault |
| `make signoff` | both levels and the ECO from a clean checkout to GDS, the sign-off of the tile, the frozen top and the ECO'd top, the project's own checks on the ECO'd top and the hand-off package; `SIGNOFF_FLAGS=--release` applies the release bars |
| `make synth` | synthesized netlists of both levels |
| `make tile-final`, `make top-final` | routed levels of the frozen design, release 1.1, with GDS |
| `make eco-final` | the monitor ECO on the frozen top's routed database, from its start check and proved netlist to GDS (`runs/eco.rst`) |
| `make eco-paths`, `make eco-picture` | the worst paths through the new cells in flat timing, and the layout picture with the new cells marked |
| `make monitor-bench` | the monitor's unit testbench, largest window and 29-bit count |
| `make handoff` | the hand-off package of the tile and the ECO'd top in `build/handoff/` (doc/integration.rst); `RELEASE_TOP=eq_top` makes it, and the top's checks, for the frozen top |
| `make top-abstract-check`, `make abstract-route`, `make top-views-check`, `make package-read` | the top's abstract, views and package checked as chip integration reads them, and a router run against the abstract |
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
