.. ============================================================================
.. integration.rst
.. Notes for chip integration of the equalizer
.. ============================================================================

===============================
Reddingite-EQ Integration Notes
===============================

1 Hand-off views
================

The equalizer is handed over as the routed top ``eq_top`` with its eight
routed tiles merged in. The views are built by ``make`` from the committed
files, and none of them is committed.

The views and the targets that build them are listed in this table.

================================ ========================================== ==================
View                             File                                       Target
================================ ========================================== ==================
Top GDS (tiles merged)           ``build/eq_top/final/eq_top.gds``          ``top-final``
Top netlist                      ``build/eq_top/final/eq_top.v``            ``top-final``
Top DEF                          ``build/eq_top/final/eq_top.def``          ``top-final``
Top abstract                     ``build/eq_top/views/eq_top.lef``          ``top-views``
Top timing, SS, TT, FF           ``build/eq_top/views/eq_top_*.lib``        ``top-views``
Tile GDS, netlist, DEF           ``build/eq_tile/final/eq_tile.*``          ``tile-final``
Tile abstract                    ``build/eq_tile/views/eq_tile.lef``        ``tile-views``
Tile timing, SS, TT, FF          ``build/eq_tile/views/eq_tile_*.lib``      ``tile-views``
Parasitics, each level, corner   ``build/signoff/NAME/parasitics/*.spef``   ``signoff``
Constraints, each level, mode    ``constraints/NAME/func.sdc``, ``shift.sdc`` committed
================================ ========================================== ==================

The tile's timing views are written one corner a session and without the port
driver, so that the top's constraints give the drive and the fast view holds
the fast clock-to-output. The tile abstract is written without bloat, because
the default bloat caps some of its M5 pins.

``make handoff`` gathers all of them, with the flow's own SPEF of each level,
into ``build/handoff/``.

2 Clocks and resets
===================

core_clk must arrive at the west edge at 1.0368 GHz with the 30 ps of setup
uncertainty that the constraints assume for jitter and skew from outside.
reg_clk is unrelated to core_clk. Each reset port may be asserted at any time
and must be held for at least one cycle of its own clock; release is
synchronized inside. After core_rst_n rises, the first block is taken 41
core_clk edges later, so the ADC interface may start at once and lose the
first 40 blocks, or wait.

In scan test, test_mode is held at 1, which bypasses both reset
synchronizers, and scan_en selects shift. Shift runs at 100 MHz on both clock
ports with the same waveform. The 32 tile chains and seven of the top's chains
shift on core_clk; chain 39 holds the reg_clk flip-flops of the register
bridge and shifts on reg_clk. Each scan flip-flop stores its input inverted,
so a chain inverts a shifted pattern once for each flop and each inverter on
it; ``scripts/scan_lengths.py`` gives the length and polarity of every chain
from the final DEF.

3 Power
=======

The top's supply pins are its M9 straps. VDD and VSS bumps must sit on the
48 um array of the specification (section 7), alternating along each row and
column, with a pad of 16 um over the straps. ``signoff/eq_top.bumps.toml``
gives the feed points that the drop analysis used; it is generated from the
grid stage's DEF by ``scripts/bumps.py``.

4 Port timing
=============

Port budgets count from the mean clock arrival at the registers (specification,
section 8). The ADC register lies within 80 um of the west pins and the output
register within 80 um of the east pins. The register port, at 2.5 ns each way,
is meant for a bus clocked by reg_clk next to the south edge.
