.. ============================================================================
.. integration.rst
.. Notes for chip integration of the equalizer
.. ============================================================================

===============================
Reddingite-EQ Integration Notes
===============================

1 Hand-off package
==================

The equalizer is handed over as the routed top ``eq_top`` with its eight
routed tiles merged in, and as the tile ``eq_tile`` on its own. ``make
handoff`` builds the package from the committed files into
``build/handoff/eq_tile/`` and ``build/handoff/eq_top/``, once the whole
sign-off run of each level has passed. None of these files is committed.

Each level's folder holds the files in this table (``L`` is the level's
name).

=============================== ================================================ ===============================================
File                            Content                                          Checked against
=============================== ================================================ ===============================================
``L.gds``                       layout; the top's has the tile merged in         sign-off drc and lvs: the GDS equals the
                                                                                 routed database, the deck's rules, the metal
                                                                                 traced to every pin
``L.lef``                       abstract, one obstruction for each used layer    tile: the top's sign-off macros check (size,
                                                                                 pins, obstructions, pins of Liberty and RTL);
                                                                                 top: not checked
``L_SS.lib``, ``_TT``, ``_FF``  timing views, one corner a session, without      tile: the top's sign-off timing reads them, and
                                the port driver                                  make flat-timing times the top with the tiles'
                                                                                 netlists and parasitics; top: not checked
``L.v``                         final netlist, as the sign-off wrote it          sign-off equiv and rtl (proved equal to the
                                                                                 synthesized netlist and the RTL), gatesim
``L.SS.spef``, ``TT``, ``FF``   parasitics, as the sign-off extracted them       sign-off parasitics (every loaded net)
``L.func.sdc``, ``L.shift.sdc`` plain SDC of each mode, port delays against      make handoff-sdc-check: each worst setup and
                                reference pins of the routed design              hold slack at SS and FF within 1 ps of the
                                                                                 sign-off's, from these files alone
``scan_chains.txt``             chain ports, lengths, polarity, flop order       make scan-flush-tile and scan-flush-top shift
                                                                                 through every chain of the final netlists
``results/signoff_report.json`` verdict, checks and figures of the last whole    the run itself
                                sign-off run
``results/*.rpt``               worst setup and hold paths of each mode at SS    the run itself
                                and FF; the top's tile clock arrivals
``results/L_ir_VDD.png``, VSS,  drop maps and the ten worst places of each       the run's ir check
``results/L.txt``               rail
=============================== ================================================ ===============================================

The reasons for the timing exceptions are comments in the committed
constraints (``constraints/L/MODE.sdc``). The plain SDC holds the same
constraints without comments, because the timing tool writes it.

The tile's timing views are written without the port driver, so that the
top's constraints give the drive and the fast view holds the fast
clock-to-output. The tile abstract has one obstruction for each layer that the
tile uses, because the default bloat caps some of its M5 pins.

2 Supply
========

The top's supply pins are its M9 straps, 2.0 um wide on a 6.0 um pitch, with
M8 straps of the same size under them. VDD and VSS bumps must sit on the 48 um
array of the specification (section 7), alternating along each row and column,
each with a pad of 16 um over the M9 straps. ``signoff/eq_top.bumps.toml``
gives the feed points that the drop analysis used. It is generated from the
grid stage's DEF by ``scripts/bumps.py``.

The static drop at the power-virus power is shared between the levels as
given in this table, with the figures of the last whole sign-off runs
(``runs/ir_hot_spots.rst``).

=========== ================================ =========== =================
Level       Path                             Limit       Measured
=========== ================================ =========== =================
eq_top      bumps to the tile pins and cells 1.8%        0.525% VDD, 0.300% VSS
eq_tile     tile pins to cells               0.6%        0.153% VDD, 0.169% VSS
both        at 1.25 times the virus power    3%          0.847%
=========== ================================ =========== =================

The virus draws 58.5 mW at TT in the whole design. A chip grid that feeds
the bumps must keep its own drop within what these figures leave of 3%.

3 Clocks
========

core_clk must arrive at the west edge of ``eq_top`` at 1.0368 GHz, with the
30 ps of setup uncertainty that the constraints assume for jitter and skew from
outside. reg_clk is unrelated to core_clk. In scan shift both clock ports run
at 100 MHz with the same waveform.

The top drives each tile's core_clk pin from a trunk of its own, timed so that
the tile's registers see the clock at the top's mean register arrival. The
tile's internal insertion is in its timing views. The figures of the last run
are given in this table (from ``results/tile_clock.rpt``).

======= ====================== ======================= ================
Corner  Top register arrival   Arrival at tile pins    Tile insertion
======= ====================== ======================= ================
SS      314.9 ps               174.5 to 175.1 ps       135.2 ps
FF      201.1 ps               123.3 to 123.9 ps       80.5 ps
======= ====================== ======================= ================

A tile used without this top needs its core_clk pin driven that far ahead of
the registers that exchange data with it, and its ports timed with the tile's
constraints (``eq_tile.func.sdc``), in which the tile owns a quarter of the
period on each side.

4 Resets
========

Each reset port may be asserted at any time and must be held for at least one
cycle of its own clock. Release is synchronized inside. The core domain is
cleared at the 8th rising core_clk edge after core_rst_n falls, and the first
block taken is the one at the 41st rising edge after core_rst_n rises, so the
ADC interface may start at once and lose the first 40 blocks, or wait. The
reg_clk side of the bridge is cleared at the 4th rising reg_clk edge after
reg_rst_n falls, and takes a request again from the 13th edge after it rises.
While core_rst_n is asserted no register request is acknowledged. The
specification (section 5.3) gives the outcome of a reset of either domain
alone, and the interface document (section 1.3) what a tile's outputs do
around its reset.

5 Droop monitor
===============

Each tile keeps a 16 x 16 um keep-out at its outer corner, away from the spine
and the west end, for the droop monitor of the analog group. It holds no cell
and no signal wire on M1 to M4. The tile's M5 to M7 supply straps cross it, and
the monitor takes its supply from them. The monitor and its wiring are not part
of this design. In the tile's own
frame the keep-out spans x 66.62 to 82.62 um and y 25.31 to 41.31 um. The
places in the top are given in this table.

======= ============= ======================= ===============
Tiles   Orientation   x (um)                  y (um)
======= ============= ======================= ===============
0 2 4 6 N             72.668 + 94.608 c       103.07 to 119.07
1 3 5 7 FS            72.668 + 94.608 c       6.21 to 22.21
======= ============= ======================= ===============

Here ``c`` is the tile's column (0 to 3), and the x range is 16 um wide from
the value given.

6 Scan
======

In scan test, test_mode is held at 1, which bypasses both reset
synchronizers, and scan_en selects shift. The 32 tile chains and seven of the
top's chains shift on core_clk. Chain 39 holds the reg_clk flip-flops of the
register bridge and shifts on reg_clk. ``scan_chains.txt`` gives each chain's
length, polarity and flop order: the tile chains hold 273 or 274 flops, the
top's own 243 or 244 and chain 39 holds 71. Each scan flip-flop stores its
input inverted, so a chain inverts a shifted pattern once for each flop and
each inverter on it.

7 Port timing
=============

Port budgets count from the mean clock arrival at the registers, which the
plain SDC expresses as a reference pin (specification, section 8). The ADC
register lies within 80 um of the west pins and the output register within
80 um of the east pins. The register port has 2.5 ns each way against reg_clk
at 200 MHz, for a bus clocked by reg_clk next to the south edge, with the
four-phase handshake of the interface document (section 3). Every port is
timed with a BUFx2 driver and a 5 fF load, and in scan shift every port has
3.0 ns each way at 100 MHz.
