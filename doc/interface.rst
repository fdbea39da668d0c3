.. ============================================================================
.. interface.rst
.. Reddingite-EQ ports, registers and handshake
.. ============================================================================

=============================
Reddingite-EQ Interface
=============================

1 Ports
=======

1.1 Top
-------

The top ports of ``eq_top`` are listed in this table, grouped by interface.
Widths are for ``TAPS`` = 9 where they depend on it.

================ ===== ====== ======== ==========================================
Port             Dir   Width  Clock    Function
================ ===== ====== ======== ==========================================
core_clk         in    1               core clock, 1.0368 GHz
core_rst_n       in    1               core reset, active low, asynchronous
adc_valid        in    1      core_clk block of samples present
adc_data         in    288    core_clk sample i in bits 6i+5 to 6i, 0 earliest
dec_valid        out   1      core_clk block of decisions present
dec_hard         out   48     core_clk hard bit of output n in bit n
dec_soft         out   144    core_clk soft value of output n in bits 3n+2 to 3n
reg_clk          in    1               register clock, 200 MHz
reg_rst_n        in    1               register reset, active low, asynchronous
reg_req          in    1      reg_clk  request, four-phase
reg_write        in    1      reg_clk  1 for a write, 0 for a read
reg_addr         in    8      reg_clk  register address
reg_wdata        in    32     reg_clk  write data
reg_ack          out   1      reg_clk  acknowledge, four-phase
reg_rdata        out   32     reg_clk  read data, valid while reg_ack is high
test_mode        in    1               1 in scan test, 0 in service
scan_en          in    1      core_clk scan shift enable
scan_in          in    40     core_clk scan chain inputs
scan_out         out   40     core_clk scan chain outputs
================ ===== ====== ======== ==========================================

Edges: clock, reset, ADC ports on the west edge centred on the spine; decoder
ports on the east edge centred on the spine; register and test ports on the
south edge at the centre channel.

1.2 Tile
--------

The ports of ``eq_tile`` are listed in this table. Every input is captured in
a register at the pin edge, and every output comes from a register there. All
pins lie on the long edge that faces the spine.

================ ===== ============= ==========================================
Port             Dir   Width         Function
================ ===== ============= ==========================================
core_clk         in    1             core clock
core_rst_n       in    1             core reset, synchronous, active low
win_valid        in    1             window valid
win_data         in    6(TAPS+5)     window sample w in bits 6w+5 to 6w
tap_value        in    8 TAPS        tap k in bits 8k+7 to 8k
cfg_threshold    in    16            slicer threshold T
cfg_level        in    16            outer target level L
cfg_soft_shift   in    4             soft-value shift S
sym_valid        out   1             decisions valid
sym_hard         out   6             hard bit of output i in bit i
sym_soft         out   18            soft value of output i in bits 3i+2 to 3i
grad_valid       out   1             gradient valid
grad_data        out   9 TAPS        gradient of tap k in bits 9k+8 to 9k
test_mode        in    1             test mode (not read inside the tile)
scan_en          in    1             scan shift enable
scan_in          in    4             scan chain inputs
scan_out         out   4             scan chain outputs
================ ===== ============= ==========================================

The top connects tile ``t`` to samples ``6t`` to ``6t+5`` and to scan chains
``4t`` to ``4t+3``. Tile ``2c`` is the north tile of column ``c`` and tile
``2c+1`` the south tile.

1.3 Tile outputs in reset
-------------------------

The tile's ``core_rst_n`` is a synchronous reset. It is driven by the
next-to-last stage of the top's reset pipeline (Reddingite-EQ Equalizer
Specification, section 5.2), so it changes between rising core_clk edges. The
tile registers it once, and that register clears the valid bit of every stage
at the following edge. Outside reset, a block taken at edge ``n`` (win_valid
high) is marked by ``sym_valid`` after edge ``n+3`` and by ``grad_valid``
after edge ``n+4``.

The data outputs ``sym_hard``, ``sym_soft`` and ``grad_data`` are zero in
every cycle in which their valid is low, in reset and out of it. ``scan_out``
carries the scan chains and is not bound by this rule.

The outputs around a core reset are given in this table. Edge ``k`` is
the ``k``-th rising core_clk edge after core_rst_n falls or rises.

============ ================================ ==================================
Output       After core_rst_n falls           After core_rst_n rises
============ ================================ ==================================
sym_valid    as outside reset after edge 1,   low through edge 4, high after
             low after edge 2                 edge 5 if win_valid was high at
                                              edge 2
grad_valid   as outside reset after edge 1,   low through edge 5, high after
             low after edge 2                 edge 6 if win_valid was high at
                                              edge 2
sym_hard,    zero after edge 2                zero through edge 4
sym_soft
grad_data    zero after edge 2                zero through edge 5
============ ================================ ==================================

Every block still inside the tile at edge 2 after the fall is dropped, and
win_valid is ignored until edge 2 after the rise, which takes the first block.
The same holds for a reset of one cycle (core_rst_n low at a single edge),
where edge 2 after the fall is edge 1 after the rise.

2 Register map
==============

Addresses are word addresses. Every access is acknowledged. A read of an
unmapped address returns zero and a write to it is ignored. Unused bits read
as zero. The registers are listed in this table.

======== ========== ===== ============ ==========================================
Address  Name       Type  Reset        Fields
======== ========== ===== ============ ==========================================
0x00     ID         RO    0x4551_0209  [7:0] TAPS, [15:8] revision 2, [31:16] 0x4551
0x01     CONTROL    RW    0x0000_0060  [0] freeze, [7:4] step, [11:8] leak_shift
0x02     THRESHOLD  RW    0x0000_0200  [15:0] slicer threshold T
0x03     LEVEL      RW    0x0000_0400  [15:0] outer target level L
0x04     SOFT       RW    0x0000_0006  [3:0] soft-value shift S
0x05     MONITOR    RW    0x0000_0800  [2:0] limit Q, [11:8] window code W
0x06     LOWCONF    RO    0x0000_0000  [28:0] symbols with a soft value of at
                                       most Q in the last completed window
0x07     WINDOWS    RO    0x0000_0000  [15:0] windows completed since the core
                                       reset or the last write of MONITOR
0x10+k   TAP k      RW    see below    [19:0] accumulator of tap k
======== ========== ===== ============ ==========================================

The map is that of release 1.2. Release 1.1 has no link-quality monitor:
addresses 0x05 to 0x07 are unmapped there and read zero, and its ID reads
0x4551_0109 (revision 1). The revision field tells the two releases apart.

A read of TAP k returns the accumulator ``a(k)``, sign-extended to 32 bits.
Its tap value is bits [19:12]. A write presets the accumulator with bits
[19:0] of the write data. The reset value is ``0x0004_0000`` (tap +64) for tap
``(TAPS-1)/2`` and zero for the others. Addresses 0x10 + ``TAPS`` and above are
unmapped.

freeze stops every accumulator update, leak included. ``step`` scales the block
gradient as ``(G * 64) >>> step``. ``leak_shift`` of zero turns the leak off.
The meaning of each setting is given in the specification (Reddingite-EQ
Equalizer Specification, section 2).

MONITOR sets the link-quality monitor. A window holds 2^(W + 8) blocks with
the valid high, from 256 blocks at W = 0 to 8,388,608 at W = 15. The reset
value (Q = 0, W = 8) gives windows of 65,536 blocks, 63.2 us at full rate. A
symbol is counted when its soft value, as ``dec_soft`` carries it, is at most
Q, so Q = 7 counts all 48 symbols of every block. Every write of MONITOR
restarts the monitor, also when it writes the value already held.

LOWCONF holds the count of the last completed window. The largest count,
48 x 2^23, fits its 29 bits. WINDOWS counts completed windows and wraps from
0xFFFF to zero. Both read zero until the first window after the core reset or
a write of MONITOR completes, and writes to them are ignored. The monitor's
function and timing are given in the specification (Reddingite-EQ Equalizer
Specification, section 2.7).

3 Register handshake
====================

The register port uses a four-phase handshake on reg_clk.

1. The host raises ``reg_req`` with ``reg_addr``, ``reg_write`` and
   ``reg_wdata`` stable, and holds them until ``reg_ack`` rises.
2. The block makes the access and raises ``reg_ack``. ``reg_rdata`` is valid
   while ``reg_ack`` is high, and is zero otherwise. For a write it is zero.
3. The host lowers ``reg_req``.
4. The block lowers ``reg_ack`` at the first reg_clk edge that sees ``reg_req``
   low. The host must wait for ``reg_ack`` low before the next request.

The host is reset with reg_rst_n, so ``reg_req`` is low from the first
reg_clk edge after reg_rst_n falls until reg_rst_n rises.

The bridge takes a request only when it is idle: no acknowledge pending in the
core domain and ``reg_ack`` low. A request raised earlier waits, and the host
sees only a later ``reg_ack``. The bridge is idle again at the latest at the
second rising reg_clk edge after ``reg_ack`` falls (the third in silicon). In zero-delay simulation, the access is made at
the third rising core_clk edge after the reg_clk edge that takes the request,
and ``reg_ack`` rises at the third rising reg_clk edge after the access. In
silicon either count can be one more, because each crosses a synchronizer.

4 Outcomes of meeting requests
==============================

The cases in which two requests or events meet on one register or resource,
and their outcomes, are given in this table.

================================== =============================================
Case                               Outcome
================================== =============================================
Preset of tap k and an update      The preset wins. The update of tap k in that
of a(k) at the same edge           cycle is lost, and other taps update.
Write and read of one register     Cannot meet: one request is in flight at a
                                   time.
Request while the core is in reset Not acknowledged until the core reset ends.
                                   The access is then made.
Core reset in mid-transfer         reg_ack rises exactly once. The access is
                                   made before the reset (its effect is then
                                   cleared by the reset), after the reset ends,
                                   or both. A request already acknowledged is
                                   not repeated, and no later request is
                                   acknowledged by it.
reg_clk reset in mid-transfer      From the 2nd rising reg_clk edge after
                                   reg_rst_n falls no request is completed, and
                                   reg_ack and reg_rdata go low. The access may
                                   still be made in the core domain. No request
                                   is taken until the core has finished it.
Request at the first edge after    Held off by the reset hold (32 core cycles,
a reset ends                       8 reg_clk cycles), then made once, as
                                   normal. The bridge takes it from the 13th
                                   rising reg_clk edge after reg_rst_n rises.
Write to CONTROL, THRESHOLD,       The new value is used from the cycle after
LEVEL or SOFT during traffic       the access edge; see the specification,
                                   section 3, for the block it first applies to.
Block at the first edge after      Ignored until the 41st rising core_clk edge
core_rst_n rises                   after core_rst_n rises.
Write of MONITOR in mid-window,    MONITOR holds the new value from E. The
access edge E                      running window is discarded, and LOWCONF and
                                   WINDOWS read zero from E+1 until the first
                                   window after the write completes. The block
                                   that the output register takes at E is
                                   dropped, because it was compared against the
                                   old Q. The new window opens with the first
                                   valid block that the output register takes
                                   at E+1 or later (on adc_data at E-4 or
                                   later).
Write of MONITOR at the edge at    The write wins and the ending window is
which a window ends                discarded. A window that ends at E is
                                   cleared at E+1, and one whose end falls at
                                   E+1 is never counted, so no read returns it.
                                   LOWCONF and WINDOWS read zero until the first
                                   window after the write completes, and that
                                   window opens as for a write in mid-window.
Read of LOWCONF at the edge at     Returns the count of the window before (zero
which a window ends                if none has completed since the core reset
                                   or the last write of MONITOR). A read at the
                                   next edge or later returns the ending
                                   window's count.
Read of WINDOWS at the edge at     Returns the number held before the
which a window ends                increment. A read at the next edge or later
                                   returns it incremented.
Write of SOFT, THRESHOLD or LEVEL  The window is not restarted. Each block is
in mid-window                      counted with the soft value that it carries
                                   on dec_soft, so one window can hold blocks
                                   sliced with both settings.
Write to LOWCONF or WINDOWS        Ignored. The window runs on.
Core reset alone in mid-window     At the 8th rising core_clk edge after
                                   core_rst_n falls, MONITOR returns to
                                   0x0000_0800, the running window and the
                                   blocks in the monitor's two stages are
                                   discarded, and LOWCONF and WINDOWS clear to
                                   zero. The first window after the reset opens
                                   with the first block taken (on adc_data at
                                   the 41st rising edge after core_rst_n rises)
                                   and holds 65,536 valid blocks unless MONITOR
                                   is written.
reg_clk reset alone in mid-window  The monitor runs on. MONITOR, LOWCONF,
                                   WINDOWS and the running window keep their
                                   values, and a window that ends during the
                                   reset is counted. A write of MONITOR taken
                                   before the reset may still be made in the
                                   core domain, with the effect of a write in
                                   mid-window but no acknowledge.
First access after a core reset    ID reads 0x4551_0209 and MONITOR
ends                               0x0000_0800. LOWCONF and WINDOWS read zero,
                                   whatever they held before the reset, until
                                   the first window after the reset completes.
                                   A write of MONITOR restarts that window as a
                                   write in mid-window does.
First access after a reg_clk reset The monitor's registers read as they would
ends                               without the reset. LOWCONF returns the count
                                   of the last completed window, and WINDOWS
                                   the windows completed since the last core
                                   reset or write of MONITOR, those that ended
                                   during the reset included. A write of
                                   MONITOR made late by the reset counts as
                                   that write.
================================== =============================================

In the rows on the monitor, E is the access edge of the request (section 3),
and edges are counted as rising core_clk edges. A window ends at the edge at
which its last block is counted, two edges after the output register takes
that block. These figures hold in zero-delay simulation. In silicon the
access edge can move by one core cycle, so a host cannot choose on which side
of a window's end its access falls.
