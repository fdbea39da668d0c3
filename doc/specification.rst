.. ============================================================================
.. specification.rst
.. Reddingite-EQ specification, floorplan and clocking
.. ============================================================================

========================================
Reddingite-EQ Equalizer Specification
========================================

1 Design
========

Reddingite-EQ is the downstream duobinary equalizer of a 50G-PON ONU receiver.
The ADC interface delivers a block of 48 six-bit samples in every cycle of
core_clk (1.0368 GHz, 49.7664 Gbaud). A feed-forward equalizer (FFE) with
``TAPS`` 8-bit taps shapes the band-limited channel to the 1+D duobinary
target. Every equalized sample is sliced against two thresholds into one of
three levels, and the bit is recovered by modulo-2 decoding, because the OLT
precodes the downstream. A 3-bit soft value gives the distance to the nearest
threshold. Hard bits and soft values go to the LDPC decoder, 48 of each per
cycle, with no stall.

The taps adapt by sign-error block LMS. Each block of 48 outputs contributes
one gradient, which updates leaky 20-bit accumulators once per block. All state
is held in flip-flops. The design has no macros of the kit.

The design is built as eight identical hardened tiles (``eq_tile``) and a top
(``eq_top``). Each tile equalizes six consecutive samples of the block. The top
registers the samples, sums the gradients, holds the accumulators and the
register block, and assembles the output. Beside the output, the top counts
the symbols of low confidence in a window of blocks (section 2.7).

This document describes release 1.2. Release 1.1 lacks the link-quality
monitor and its three registers, and its ID reads revision 1. Release 1.2 is a
functional ECO of the routed top of release 1.1, and the tile is unchanged.

``TAPS`` is a constant of ``eq_pkg``. The accepted range is 5 to 9, and it is
9 (section 1.1). This document uses ``TAPS`` for it and gives the figures for
``TAPS`` = 9 where a number is needed.

1.1 Planned size
----------------

The requirements estimate about 25,000 cells for each tile and 12,000 for the
top's own logic, about 212,000 placed cells in all, and let ``TAPS`` be set
within its range to come near that. The first synthesis gave 64,515, 79,858
and 94,443 cells in all at ``TAPS`` = 5, 7 and 9 (``runs/taps.rst``). The
kit's FAx1 cell holds a whole 3:2 compressor where the estimate counted gates,
and the carry-save trees are most of the tile. ``TAPS`` is therefore 9, the
value nearest the estimate, and the planned size is corrected to what that
design places with scan, clock trees and repair. No logic is added to reach
the first estimate, and no function is cut.

The planned size of each level is given in this table.

==================================== =============== ===============
Level                                First estimate  Corrected plan
==================================== =============== ===============
Tile, each of eight                  25,000          12,300
Top's own logic                      12,000          16,000
Eight tiles and the top              212,000         114,000
==================================== =============== ===============

The placed total of eight tiles and the top must lie within 10% of the
corrected plan either way. The cell ceiling of each level's sign-off limits
is about twice its corrected size (25,000 for the tile, 24,000 for the top).
The plan is that of release 1.1. The monitor of release 1.2 adds 119
flip-flops and their logic to the top's own logic.

2 Function
==========

2.1 Samples and window
----------------------

Samples are signed 6-bit values (-32 to +31). Sample ``i`` of a block is
``adc_data[6i+5:6i]``, and sample 0 is the earliest. The top keeps the last
``TAPS`` - 1 samples of the previous valid block as history. The history is
cleared to zero by the core reset and changes only when a valid block is taken.

Tile ``t`` (0 to 7) produces outputs ``6t`` to ``6t+5``. Its window holds
``WINDOW`` = ``TAPS`` + 5 samples. Window sample ``w`` is block sample
``6t + w - (TAPS - 1)``, where a negative index means the history sample of
that age (-1 is the last sample of the previous valid block).

2.2 Equalizer
-------------

Output ``n`` of a block is

.. code-block:: text

   y(n) = sum over k = 0 .. TAPS-1 of c(k) * x(n - k)

with ``x(n - k)`` taken from the window as above and ``c(k)`` the signed 8-bit
tap. Products are formed by plain two's-complement partial-product arrays
without Booth recoding. One partial-product row is formed for each sample bit,
and the row of the sample's sign bit has negative weight. All products of one
output are reduced in a single carry-save tree, and one carry-propagate adder
forms ``y``. ``y`` is a signed 17-bit value.

2.3 Slicer, decoder and soft value
----------------------------------

The slicer uses the threshold ``T`` and the outer target level ``L``, both
unsigned 16-bit settings, and the soft-value shift ``S`` (0 to 15). With
``dp = y - T`` and ``dm = y + T`` (signed 18-bit):

.. code-block:: text

   level = +1            if dp >= 0
   level = -1            if dm <  0
   level =  0            otherwise
   hard  = 1             if level = 0, else 0
   d     = |dp|          if y >= 0, else |dm|
   soft  = min(7, d >> S)
   e_neg = y < L         if level = +1
   e_neg = y < 0         if level =  0
   e_neg = y < -L        if level = -1

The middle level decodes to 1 and the outer levels to 0, as the precoded
duobinary code requires. ``e_neg`` is the sign of the slicer error
``y - level * L``. A zero error counts as positive.

2.4 Gradient
------------

Each tile forms, for every tap ``k``, the sign-error gradient over its six
outputs of a block:

.. code-block:: text

   g(t, k) = sum over i = 0 .. 5 of s(6t + i) * x(6t + i - k)
   s(n)    = -1 if e_neg(n), else +1

``g`` is a signed 9-bit value (-192 to +192). The top adds the two tiles of a
column (10 bits) and then the four columns, which gives the block gradient
``G(k)`` (12 bits, -1536 to +1536).

2.5 Tap accumulators
--------------------

Each tap has a signed 20-bit accumulator ``a(k)``. The tap is its upper eight
bits, ``c(k) = a(k)[19:12]``. For every valid block gradient, unless freeze is
set, the accumulator is updated in one cycle:

.. code-block:: text

   delta  = (G(k) * 64) >>> step
   leak   = 0 if leak_shift = 0, else a(k) >>> leak_shift
   a(k)  <= saturate20(a(k) - leak - delta)

``>>>`` is an arithmetic shift, which rounds towards minus infinity.
``saturate20`` limits the result to -524288 and +524287. ``step`` and
``leak_shift`` are 4-bit fields of the control register. With ``step`` = 6 one
unit of the block gradient moves the accumulator by one, which is 1/4096 of a
tap step.

A preset written to a tap register loads ``a(k)`` with the written 20-bit
value. A preset made in the same cycle as an update wins, and that update is
lost for that tap.

The core reset loads the main tap ``a(MAIN_TAP)`` with ``64 * 4096`` and every
other accumulator with zero, where ``MAIN_TAP = (TAPS - 1) / 2``. With the reset
threshold (512) and level (1024), an input of more than 8 in magnitude then
reaches an outer level, so adaptation can leave the reset taps. Zero taps would
hold every output at the middle level, and sign-error adaptation would then
keep them at zero. Noise alone, as during a loss of signal, also drives the
taps towards zero. The host must set freeze while the signal is lost, or
preset the taps before it returns.

2.6 Output
----------

``dec_hard[n]`` is the hard bit of output ``n`` and ``dec_soft[3n+2:3n]`` its
soft value. ``dec_valid`` marks a block. Data outputs are zero while their
valid is low, at the top's ports and at the tile's output ports.

2.7 Link-quality monitor
------------------------

The monitor counts the symbols whose soft value is at most the limit ``Q``
(0 to 7) over a window of 2^(W + 8) blocks, where ``W`` (0 to 15) is the
window code. Both are fields of the MONITOR register (Reddingite-EQ Interface,
section 2). The monitor takes ``dec_valid`` and ``dec_soft`` as the output
register drives them, so it counts the same blocks as the output, with the
same soft-value shift. Blocks with the valid low are not counted and do not
advance the window. ``Q`` = 7 counts all 48 symbols of a block.

At the edge at which the last block of a window is counted, LOWCONF takes the
window's count and WINDOWS increments. The next window starts with the next
valid block. WINDOWS counts from the core reset or the last write of MONITOR
and wraps at 16 bits. A read returns the values held before its access edge,
so a read at the edge at which a window ends returns the window before.

A write of MONITOR restarts the monitor. It clears the running count, the
block count, LOWCONF and WINDOWS, and it drops the block in the compare stage,
so every block counted after the write is compared against the new ``Q``. A
write at the edge at which a window ends wins, and that window is discarded.
With the access edge ``E`` (section 4), the first block of the new window is
the first valid block that the output register takes at edge ``E+1`` or
later.

Zero taps hold every output at the middle level with soft value 7, so the
monitor counts a collapsed equalizer as a link of high confidence.

The core reset clears the whole monitor, MONITOR, LOWCONF and WINDOWS
included. The reg_clk reset alone leaves it running. The outcome of each case
in which requests and window ends meet is given in the interface document
(Reddingite-EQ Interface, section 4).

3 Pipeline and latency
======================

Every stage carries a valid bit. A block with ``adc_valid`` low produces no
output, contributes no gradient and leaves the history unchanged. Registers are
named below by the cycle in which they hold a block, counted from the window
register (cycle 0). The figures are for zero-delay simulation, counted in
rising edges of core_clk.

The stages of one block are listed in this table.

===== ========== ================= ============================================
Cycle Register   Location          Work ahead of the register
===== ========== ================= ============================================
-1    I input    top, west         none (adc_data and adc_valid)
0     W window   tile, pin edge    window from I and the history
1     M sums     tile              partial products and carry-save tree
2     Y compare  tile              carry-propagate add and five compares
3     D decision tile, pin edge    level, bit, soft value, error sign
4     O output   top, east         none (dec_* ports)
5     P count    top, east         48 compares of the soft value against ``Q``,
                                   count of those at most ``Q``
6     K window   top, east         window sum and block count; LOWCONF and
                                   WINDOWS at a window's end
4     G gradient tile, pin edge    ``TAPS`` sums of six signed samples
5     C column   top, each column  north plus south tile
6     S total    top, centre       sum of four columns
7     A acc      top, centre       scale, leak, add and saturate
8     B bcast    top, each column  none
9     T tap      tile, pin edge    none
10    M          tile              first product that uses the new tap
===== ========== ================= ============================================

The fixed latencies follow from the table:

- A block on ``adc_data`` at rising edge ``e`` is in I after ``e`` and in W
  after ``e+1``.
- Its outputs appear on ``dec_*`` after edge ``e+5``, so the port latency is
  five cycles.
- The coefficient loop is 10 cycles (limit 15). A block in W after edge ``n``
  changes the accumulators at edge ``n+7``, and the product registers loaded at
  edge ``n+10`` are the first that use the new taps.
- A block in W after edge ``n`` is multiplied with the taps that the
  accumulators held after edge ``n-2``.
- It is sliced with the threshold, level and soft shift that the register
  block held after edge ``n-1``. The settings pass one broadcast register and
  the tile's input register, and the soft shift is delayed once more inside
  the tile so that all three apply to the same block.
- A write of CONTROL acts on the accumulator update at the edge after its
  access edge.
- A block on ``adc_data`` at edge ``e`` is taken into P at edge ``e+6`` and
  counted into its window at edge ``e+7``. When it is the
  last block of a window, LOWCONF and WINDOWS change at edge ``e+7``.
- MONITOR is delayed once into the east, and the write pulse travels with it
  as the clear. After a write at access edge ``E``, ``Q`` acts in P from edge
  ``E+1``, and the clear acts in P and K at edge ``E+1``. P then drops the
  block that it takes at ``E+1``, the last one compared against the old
  ``Q``, and K discards the block that it would count there. The first block
  counted under the new ``Q`` is the one that the output register takes at
  ``E+1`` or later, which was on ``adc_data`` at edge ``E-4`` or later.

Release 1.1 has the stages up to O and G and no stage P or K.

A stage added for timing closure is added for every tile, so that all 48
outputs of a block use the same taps. Such a change moves the figures above,
and this section is then updated with the model and the testbench.

4 Register access and crossings
===============================

The register port is in the reg_clk domain (200 MHz) and the register block in
the core domain. The ports, the register map and the handshake are given in
the interface document (Reddingite-EQ Interface, sections 2 and 3). This
section states how a request crosses the clocks.

A request is taken at the rising reg_clk edge ``R`` at which ``reg_req`` is
high and the bridge is idle. The address, write flag and write data are held
in the reg_clk domain until the request is acknowledged. The request level
passes a two-stage synchronizer into the core domain. The access is made at the
third rising core_clk edge after ``R``: a write changes the register at that
edge, and a read captures the register's value from before that edge. The
acknowledge level passes a two-stage synchronizer back, and ``reg_ack`` rises
at the third rising reg_clk edge after the access, with ``reg_rdata``. These
figures hold in zero-delay simulation. In silicon each synchronizer can take
one cycle more, so the access can move by one core cycle and ``reg_ack`` by one
reg_clk cycle.

Only one request is in flight at a time, so a write and a read never meet. A
preset and an accumulator update can meet, and the preset wins (section 2.5).
A request can meet the end of a monitor window: a write of MONITOR wins and
discards the window, and a read returns the window before (section 2.7).

The MONITOR register lies in the register block, which loads it at the
access edge. It also passes a write pulse (write strobe at address 0x05) to
the monitor. The read data of the register block and of the monitor are
combined by an OR, because the monitor drives zero except at LOWCONF and
WINDOWS. The monitor's read data is combinational and is captured with the
rest at the access edge.

5 Clocks, resets and modes
==========================

5.1 Clocks
----------

The design has two clocks and two modes, listed in this table.

========= ========================== =========== ================================
Clock     Period, func               Period,     Domain
                                     shift
========= ========================== =========== ================================
core_clk  0.9645 ns (1.0368 GHz)     10 ns       datapath, tiles, register block
reg_clk   5.0 ns, asynchronous       10 ns       register port side of the bridge
========= ========================== =========== ================================

Setup uncertainty is 30 ps and hold uncertainty 8 ps for both clocks in both
modes. In mode func, scan_en and test_mode are held at 0, and core_clk and
reg_clk are unrelated. In mode shift, test_mode is held at 1 and scan_en is a
timed input with the shift port budget. Capture is timed in func.

5.2 Resets
----------

Each domain has an active-low reset port. Its assertion is asynchronous at the
port. A reset synchronizer of two asynchronously cleared flip-flops followed by
two plain flip-flops makes both edges synchronous before the reset branches.
These first two stages are the only flip-flops with an asynchronous clear. In
test_mode the synchronizer is bypassed and the port drives the reset directly.

Registers behind a clock gate see the synchronous core reset only when the
gate opens, so the core reset is part of the enable of every such gate. This
holds for CONTROL, THRESHOLD and LEVEL, for MONITOR (enable: write of MONITOR
or core reset) and for LOWCONF and WINDOWS (enable: window end, the clear of
a MONITOR write, or core reset).

The core reset is held for ``CORE_RESET_HOLD`` = 32 core cycles after the
synchronizer releases it, and is then distributed through a registered pipeline
of ``RESET_DEPTH`` = 4 stages to the tiles and to the top's own logic, so that
the whole core domain leaves reset at the same edge. The last of these stages
in a tile is its own input register. The reg_clk reset is held for
``REG_RESET_HOLD`` = 8 reg_clk cycles after its synchronizer releases it. The
holds make every reset at least 24 core cycles long, so that a request that
the bridge has withdrawn is seen as withdrawn before the core leaves reset.

The bridge's reg_clk side is cleared by the held reset, which reaches it only
at the 4th edge after reg_rst_n falls. A reset of two or three cycles has
ended at the port by then, and the host may already be issuing its next
request. The bridge's request and acknowledge are therefore also masked by
the first plain stage of the reg_clk synchronizer, so that the handshake
stops at the 2nd edge after the fall. That stage is the
first to sample the asynchronous assertion, so the mask is given a whole
reg_clk cycle to settle before the handshake's registers take it.

The figures below hold in zero-delay simulation, with each reset port
changing between two edges of its clock. In silicon each synchronizer can
take one edge more.

- The core domain is cleared at the 8th rising core_clk edge after core_rst_n
  falls. Blocks taken before that edge are cleared with it.
- The first block taken is the one on ``adc_data`` at the 41st rising edge
  after core_rst_n rises. Blocks before it are ignored.
- If core_rst_n falls again before the core has left reset, and the 8th edge
  after that fall comes at or before the 41st edge after the previous rise,
  the core stays in reset until the next release.
- From the 2nd rising reg_clk edge after reg_rst_n falls, the bridge takes no
  request and completes none, and a high ``reg_ack`` falls. Its reg_clk side is
  cleared at the 4th edge.
- The bridge takes a request again from the 13th rising reg_clk edge after
  reg_rst_n rises.

At the 1st edge after reg_rst_n falls, the host, which is reset with
reg_rst_n, holds ``reg_req`` low, so no request is taken there. An
acknowledge of the request that the reset cut can still rise at that edge,
and in silicon at the 2nd, while the host is in reset.

The integration notes (section 4) therefore ask for reg_rst_n to be held
low for at least two reg_clk cycles. After a reg_clk reset of two cycles, the
host's first edge out of reset comes after the last edge at which the
acknowledge of the cut request can rise, so by that edge the acknowledge has
either fallen, and the host raises its next request, or is seen high, and the
host waits for it to fall (interface document, section 3). After a reset
of one cycle, that acknowledge can rise at the host's first edge out of
reset, where the host sees ``reg_ack`` low and raises its next request, which
the acknowledge then completes.

5.3 Reset of one domain alone
-----------------------------

A reset of one domain leaves the other running.

- Core reset: the history, all valids, the accumulators (to the reset taps),
  the register block, the monitor and the core side of the bridge return to
  their reset state. Samples are ignored, and no request is made from the 8th
  edge after core_rst_n falls until the reset ends. A request in flight is completed with exactly one rise of
  ``reg_ack``. Its access is made before the reset (its effect is then
  cleared), after the reset ends, or both, when the reset clears the core
  acknowledge before the reg_clk side has seen it. A write made twice writes the same data. A request
  that was acknowledged before the reset is not repeated. The request
  synchronizer is not reset, so a pending request is made at the first edge
  after the reset ends.
- reg_clk reset: the bridge's reg_clk side returns to idle with ``reg_ack`` and
  ``reg_rdata`` low. A request taken before the reset may still be made in the
  core domain. The bridge takes no new request until the core side has finished
  it, so a late acknowledge never completes a later request. From the 2nd
  edge after the fall until the hold ends, it takes no request and completes
  none, so a request raised at the first edge after the reset ends is made
  once, after the hold. The monitor runs on.

6 Floorplan
===========

6.1 Tile
--------

The tile is a rectangle of aspect ratio 1:2, placed with its long edge
horizontal and facing the spine. Utilization is the placed standard-cell area
(taps included, fill and decap excluded) over the core area less the keep-out,
and the target is 52%. The outline is set from the first synthesized and placed
area (``runs/``).

A 16 x 16 um keep-out lies at the outer corner away from the spine and away
from the west end. It holds no cell and no signal wire on M1 to M4. M5 to M7
supply straps cross it. All pins lie on the long edge facing the spine, in
sample order. The six output slices stand side by side along that edge in
sample order, and the slice beside the keep-out is widened so that every slice
has the same free area. Tile signals use M1 to M6.

The outline follows from the synthesized tile. Its cell area is given in
this table, with each step that leads to the die.

================================= ============= ===============================
Step                              Value         Derivation
================================= ============= ===============================
Synthesized cell area             1,366.0 um2   ``TAPS`` = 9
Scan flip-flops                   +79.8 um2     1,095 flops swapped to SDFH
Placement growth                  x 1.06        from the previous placed run
Taps and end caps                 496 cells     one tap per 25 um of row
Core area less keep-out           3,006 um2     cells over 0.52, whole rows
Die                               82.62 x 41.31 1:2, keep-out added
================================= ============= ===============================

6.2 Top
-------

The top places two rows of four tiles around a horizontal spine. The north row
is placed R0 and the south row MX, so that both rows face the spine and both
rows' keep-outs lie at the outer edge. Tile ``2c`` (north) and tile ``2c+1``
(south) form column ``c`` and hold samples ``12c`` to ``12c+11``. Channels
between tile columns are at most 12 um wide. The column pitch is the tile
width plus 12 um, snapped down to the placement grid of 0.432 um (94.608 um),
which leaves channels of 11.988 um. The die is 378.864 x 125.280 um: four
columns, a 6 um edge margin on each side and, in height, two tiles and a
30.24 um spine. The sample input lies at the west end of the spine, the
output assembly and the monitor at the east end, and the gradient sum,
accumulators and register block at the centre. The register and test ports
enter at the south edge in the centre channel. Top signals use M1 to M7.

7 Power grid and IR drop
========================

The top grid is M8 and M9, fed by VDD and VSS bumps on a 48 um array over the
whole die, alternating between VDD and VSS along each row and column. Each bump
is modelled as a 16 um feed area on the M9 straps under it. M8 and M9 carry no
signals and form a dense mesh. Each tile has M1 and M2 rails, M5 and M6 straps,
and M7 straps that are its supply pins. The top's M8 straps cross the tile M7
straps with vias.

The straps of both levels are given in this table. Each pitch holds one VDD
and one VSS strap.

======= ================ ========== ========== ==========================================
Level   Layer            Width (um) Pitch (um) Note
======= ================ ========== ========== ==========================================
tile    M5               0.12       2.7        carries the rails' via stacks
tile    M6               0.288      5.4        2.7 over the register band at the pin edge
tile    M7               0.544      10.8       the tile's supply pins
top     M5               0.12       2.7        spine and channels
top     M6               0.288      5.4        one more pair along the spine's north edge
top     M7               0.544      5.4        spine and channels
top     M8, M9           2.0        6.0        the layers' widest strap; a third of each
                                               layer for each rail
======= ================ ========== ========== ==========================================

The tile's clock leaves drive at most 20 flip-flops within 12 um through BUFx6f
cells, so that no leaf draws a current far above its neighbours in the
register band (``runs/ir_hot_spots.rst``).

The static drop limit of the requirements is 3% per rail at 1.25 times the
power-virus power, which is 2.4% at that power. It is split 0.6% for the tile
(pins to cells) and 1.8% for the top (bumps to the tile pins).

8 Timing budgets
================

Setup is signed off at SS (0.63 V, 100 C) with 5% OCV, and hold at SS and FF.
Port budgets count from the mean clock arrival at the registers. Every port is
driven by BUFx2_ASAP7_75t_R and every output drives 5 fF. The top's port
budgets are given in this table.

============ ====== ================ =================
Ports        Mode   Input (min, max) Output (min, max)
============ ====== ================ =================
adc_*        func   0, 0.385 ns
dec_*        func                    0, 0.435 ns
reg_*        func   0, 2.5 ns        0, 2.5 ns
every port   shift  0, 3.0 ns        0, 3.0 ns
============ ====== ================ =================

At the tile boundary the tile owns 25% of the period on each side (241 ps) and
the top 75% (723 ps). The tile's input delay is therefore 723 ps and its output
delay 723 ps, both against the mean clock arrival.

9 Test
======

The design is full scan with clock gating. Flip-flops are swapped to scan
flip-flops after the floorplan and stitched by location after global
placement. Each tile has four chains. The top has up to eight chains of its
own, none longer than the longest tile chain, and the 32 tile chains pass to
top ports. Chain ``j`` of tile ``t`` is ``scan_in[4t+j]`` to
``scan_out[4t+j]``, and the top's own chains use ``scan_in[32+j]``. The clock
gates take scan_en on their test-enable pin. No chain ends on a synchronizer's
first stage.

The 119 flip-flops of release 1.2 (112 in the monitor and 7 of MONITOR in the
register block) go by location onto the top's core_clk chains, each to the
chain where it adds the least wire, and none of these chains may then exceed
the longest tile chain (274).

10 Verification
===============

10.1 Power virus
----------------

The workload run of the testbench is the power virus. Samples are +31 or -32
with random sign, at full rate. Every tap is preset to +127, because a +127 tap
switches 42 of the 48 partial-product bits of a product where a -128 tap
switches 6. Adaptation is on with the smallest step, and the threshold and
level are set so that decisions, bits and soft values keep switching. A second
run with mixed +127 and -128 taps gives the comparison.

The datapath flip-flops are those that carry samples or values computed from
them in each cycle: the top's input, history and window-side registers, the
tile window, delay line, carry-save, compare, decision, symbol and gradient
registers, and the top's column, total and output registers. At least 40% of
them must toggle per cycle in the workload run.

10.2 RTL freeze
---------------

The RTL is frozen at commit ``3473e61``, the last commit that changed
``rtl/``. Both levels have since been taken through layout and the whole
sign-off on it. A later change of the RTL needs a reason from a report, a
review or a failing test, stated in its commit message and in ``runs/``.

Release 1.1's RTL, testbench, model and scripts stay in the tree unchanged,
and its RTL is locked. The build makes release 1.1's routed database from
them as before, and that database is the start of the functional ECO. Every
RTL and test change of release 1.2 is a unified patch in ``eco/``, which the
build applies to a copy. The ECO'd top has a sign-off configuration of its
own (level ``eq_top_eco``), with the limits of ``eq_top``.
