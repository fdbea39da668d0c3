# Reddingite-EQ

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver,
in ASAP7 at 1.0368 GHz. It takes 48 six-bit ADC samples per cycle, equalizes
them with a 9-tap feed-forward equalizer adapted by sign-error block LMS
towards a 1+D target, and delivers 48 hard bits and 48 soft values per cycle to
the LDPC decoder. It is built as eight identical hardened tiles (`eq_tile`)
around a spine (`eq_top`).

![Placed top with its eight tiles](runs/eq_top_6_legalize.png)

**The design is not signed off.** The figures below come from placement and
from partial sign-off runs; open items are listed in `signoff/pending`.

## Targets and results

Each figure names the run that made it (`runs/`), at commit `4b613d4` unless
the row says otherwise.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Tile placed setup WNS at SS, func | no worse than -48 ps | +42.4 ps | runs/placement.rst |
| Top placed setup WNS at SS, func | no worse than -48 ps | -38.4 ps | runs/placement.rst |
| Tile utilization over core less keep-out | 52% | 51.3% | runs/placement.rst |
| Tile aspect ratio | 1:2 | 1:2 (82.6 x 41.3 um) | runs/placement.rst |
| Total placed cells | about 212,000 | about 112,000 | runs/taps.rst, runs/placement.rst |
| TAPS | 5 to 9 | 9 | runs/taps.rst |
| Loop delay | at most 15 cycles | 10 by design | doc/specification.rst |
| Throughput | 48 symbols per cycle | not yet measured | |
| Static IR drop, tile and top | 0.6% and 1.8% at the virus power | not yet measured | |
| SLVT share | at most 32% of cells | not yet measured | |
| Sign-off, both levels | SIGNOFF PASS | not yet run whole | |

## Use

The project needs the installed `signoff` command (the sign-off of both
levels) and the tools named in `tools/README.rst`, where the versions and the
step each tool runs are listed. The kit is the ASAP7 platform under
`$FLOW_HOME/platforms/asap7`.

| Command | Result |
|---|---|
| `make ci` | the checks of every landing (the test command of CI) |
| `make synth` | synthesized netlists of both levels |
| `make tile-place`, `make top-place` | placed databases of both levels |
| `make tile-views` | the tile's abstract and timing views |
| `make pictures` | the layout pictures in `runs/` |

`build/` holds every result and is never committed.

## Documents

- `doc/specification.rst`: function, pipeline, clocks, resets, floorplan,
  power grid and test.
- `doc/interface.rst`: ports, registers and the register handshake.
- `doc/design_review.rst`: review findings and their cover.
- `runs/`: the table of runs and a record of each run that decided something.
