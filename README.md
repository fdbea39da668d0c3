# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. It is built as eight identical hardened tiles (`eq_tile`,
82.6 x 41.3 um) around a spine (`eq_top`, 378.9 x 125.3 um).

![Routed top with its eight tiles](runs/eq_top_10_finish.png)

**Sign-off state.** Both levels pass the whole sign-off on the same routed
databases (`SIGNOFF PASS eq_tile`, `SIGNOFF PASS eq_top`), with timing closed
in both modes and the static drop within its limit at each level. One target
of the requirements is missed and listed in `signoff/pending`: the design
holds about 114,000 placed cells against the planned 212,000, because `TAPS`
is at its largest accepted value. Because one of the project's own checks
fails on it, the design is not signed off as a whole.

## Targets and results

Each figure names the run that made it (records in `runs/`). The sign-off
figures come from the last whole runs of both levels on commit `aa303cf`
(layout and scripts as at that commit; only records changed after it). The RTL
is frozen at `3473e61`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sign-off, tile | SIGNOFF PASS | SIGNOFF PASS | runs/tile_backend.rst |
| Sign-off, top | SIGNOFF PASS | SIGNOFF PASS | runs/signoff_top.rst |
| Setup slack, tile, SS | at least 0 | +36.5 ps | runs/tile_backend.rst |
| Hold slack, tile, FF | at least 0 | +11.1 ps | runs/tile_backend.rst |
| Setup slack, top, SS | at least 0 | +49.2 ps | runs/signoff_top.rst |
| Hold slack, top | at least 0 | +3.2 ps | runs/signoff_top.rst |
| Flat timing, top with tiles, func and shift, SS and FF | at least 0 | setup +36.4 ps, hold +3.3 ps | runs/signoff_top.rst |
| Static drop, tile, at the virus power | 0.6% | 0.363% VDD, 0.329% VSS | runs/tile_backend.rst |
| Static drop, top (bumps to tile pins) | 1.8% | 0.783% VDD, 0.623% VSS | runs/signoff_top.rst |
| Both levels at 1.25 times the virus power | 3% | 1.43% | runs/signoff_top.rst |
| Power, virus workload, whole design at TT | | 57.3 mW | runs/signoff_top.rst |
| Datapath flop toggle rate in the virus run | at least 40% | 44.0% | runs/power.rst |
| Throughput | 48 symbols per cycle | 48.00 | bench, test=workload |
| Coefficient loop | at most 15 cycles | 10 | bench, test=loop |
| SLVT share of cells | at most 32% | tile 31.1%, top 6.2% | make vt-mix-final |
| Tile utilization over core less keep-out | 52% | 51.3% placed | runs/placement.rst |
| Tile aspect ratio, keep-out | 1:2, 16 x 16 um | 1:2, 16 x 16 um | runs/placement.rst |
| Placed cells, eight tiles and top | about 212,000 | 114,249 (missed) | runs/taps.rst, make cell-total |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Scan chains flushed, routed netlists | every chain | 4 tile, 40 top | make scan-flush-tile, scan-flush-top |
| `make signoff` from a clean checkout | all steps pass | 16 of 17; cell total open | runs/make_signoff.rst |

## Use

The project needs the installed `signoff` command, which is its sign-off, and
the tools named in `tools/README.rst`, where their versions and the step each
one runs are listed. The kit is the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make signoff` | both levels from a clean checkout to GDS, the sign-off of each level and the project's own checks |
| `make synth` | synthesized netlists of both levels |
| `make tile-final`, `make top-final` | routed levels with GDS |
| `make handoff` | GDS, LEF, Liberty, netlists, SPEF and SDC of both levels in `build/handoff/` |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, pipeline, clocks, resets, floorplan,
  power grid and test.
- `doc/interface.rst`: ports, registers and the register handshake.
- `doc/integration.rst`: hand-off views and what the chip must provide.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the table of runs and a record of each run that decided something.
