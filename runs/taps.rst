.. ============================================================================
.. taps.rst
.. First synthesis and the choice of TAPS
.. ============================================================================

==========================
Run: first synthesis, TAPS
==========================

The first synthesis of both levels was run at the planned ``TAPS`` = 7, and
again at the ends of the accepted range, to set ``TAPS`` so that the design
comes nearest the planned 212,000 placed cells. Each run used the project's
synthesis script (``make synth``), the SS corner with LVT and SLVT cells, the
flow constraints of each level, and the top with the tile as a black box.

The synthesized cell counts are listed in this table.

===== ========== =========== ========= ========== ===============================
TAPS  Tile cells Tile flops  Top cells Top flops  Total (8 tiles and top)
===== ========== =========== ========= ========== ===============================
5     7,425      901         5,115     1,339      64,515
7     9,185      995         6,378     1,559      79,858
9     10,853     1,095       7,619     1,779      94,443
===== ========== =========== ========= ========== ===============================

The tile's area at ``TAPS`` = 7 was 1,143 um2 (FAx1 cells 444 um2, flops
289 um2). Every value of the accepted range stays below the planned size,
because the kit's full-adder cell takes a whole 3:2 compressor in one cell
where the estimate of 25,000 cells per tile counted gates. Placement adds tap
cells, buffers, the clock tree and repair, but not the factor of two that is
missing. ``TAPS`` was therefore set to 9, the largest accepted value and the
nearest to the planned size. The shortfall against 212,000 cells is listed in
``signoff/pending`` with the placed count, because no logic is added to reach
a size.

The synthesized timing estimate met the clock at every ``TAPS`` (0 to 5 ps of
spare by the estimate), with the accumulator update of the top and the tap
register to carry-save path of the tile as the latest paths.
