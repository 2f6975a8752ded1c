..
   ==========================================================================
   interface.rst
   Ports, streams, arithmetic and registers of the engine
   ==========================================================================

=====================================
Geoduck-RES interface specification
=====================================

.. sectnum::

Design
======

Geoduck-RES is the LCEVC enhancement residual engine of one 8K channel. It
takes source, base and temporal tiles from the DMA fabric, codes the L-1
(half resolution) and L-2 (full resolution) residuals of each tile, and
returns L-1 coefficients, L-2 coefficients with a per-tile refresh flag, and
the updated temporal tile. Everything that can be observed at the ports and
registers is specified here, and the reference model in ``model/`` computes
exactly the values given in section 4.

The engine has two clocks. ``clk`` runs the whole datapath at 1.125 GHz and
``reg_clk`` runs the register port at 200 MHz. The two are asynchronous.

The sizing parameter ``LANES`` is the number of full-resolution source
samples taken per cycle. Only ``LANES`` = 4 is supported. At 8 the back end
still codes one beat every two cycles. The engine accepts one 128-bit source
beat every two ``clk`` cycles when every stream keeps up.

Ports
=====

The ports are listed in the following table. Every input and output of the
streams and of the register port is registered next to its pin. Port sides
are given in the plan.

================================ ===== ===== ========= ===================================
Port                             Dir   Bits  Clock     Function
================================ ===== ===== ========= ===================================
``clk``                          in    1               core clock
``rst_n``                        in    1     async     core reset, active low
``reg_clk``                      in    1               register port clock
``reg_rst_n``                    in    1     async     register port reset, active low
``source_tdata``                 in    128   clk       source samples, section 3.2
``source_tvalid``                in    1     clk       AXI4-Stream valid
``source_tready``                out   1     clk       AXI4-Stream ready
``source_tlast``                 in    1     clk       last beat of a tile
``source_tuser``                 in    3     clk       plane start and plane, section 3.4
``base_tdata``                   in    64    clk       base samples, section 3.2
``base_tvalid``                  in    1     clk
``base_tready``                  out   1     clk
``base_tlast``                   in    1     clk       last beat of a tile
``temporal_in_tdata``            in    128   clk       temporal coefficients
``temporal_in_tvalid``           in    1     clk
``temporal_in_tready``           out   1     clk
``temporal_in_tlast``            in    1     clk       last beat of a tile
``temporal_out_tdata``           out   128   clk       updated temporal coefficients
``temporal_out_tvalid``          out   1     clk
``temporal_out_tready``          in    1     clk
``temporal_out_tlast``           out   1     clk       last beat of a tile
``l2_data``                      out   128   clk       L-2 coefficients
``l2_valid``                     out   1     clk
``l2_ready``                     in    1     clk
``l2_last``                      out   1     clk       last beat of a tile
``l2_refresh``                   out   1     clk       refresh flag of the tile
``l1_data``                      out   64    clk       L-1 coefficients
``l1_valid``                     out   1     clk
``l1_ready``                     in    1     clk
``l1_last``                      out   1     clk       last beat of a tile
``reg_req``                      in    1     reg_clk   access request
``reg_we``                       in    1     reg_clk   1 for a write
``reg_addr``                     in    8     reg_clk   byte address
``reg_wdata``                    in    32    reg_clk   write data
``reg_ack``                      out   1     reg_clk   access acknowledge
``reg_rdata``                    out   32    reg_clk   read data
``test_mode``                    in    1     static    test mode, section 7
``scan_en``                      in    1     static    scan shift enable
``scan_in``                      in    16    clk       scan chain inputs
``scan_out``                     out   16    clk       scan chain outputs
================================ ===== ===== ========= ===================================

Streams and tiles
=================

Tile format
-----------

A picture is coded plane by plane (Y, then Cb, then Cr), and each plane as a
raster of tiles. A tile codes 32 by 32 samples, its core. Source and base
tiles also carry a halo of one 4x4 block on the right and at the bottom, so
that a tile holds 9 by 9 blocks of 4x4 source samples. Block (I, J) of tile
(r, c) covers picture rows 32r + 4I to 32r + 4I + 3 and columns 32c + 4J to
32c + 4J + 3. Core blocks are those with I and J below 8, and are also named
(i, j).

A plane is W samples wide and H samples high, with W a multiple of 32 from 32
to 7,680 and H a multiple of 4 from 4 to 8,188. It has W/32 tile columns and
ceil(H/32) tile rows. The last tile row holds b = (H - 32 r)/4 coded block
rows when that is less than 8, and b = 8 otherwise. Only the core blocks with
i < b are coded. Samples beyond the picture (halo blocks on the right and
bottom edges, and block rows at or beyond b) are still sent on the source and
base streams, and their values are never used.

Beat formats
------------

Every stream carries 16-bit lanes, lane n in bits 16n + 15 to 16n. Sample
lanes hold an unsigned 10-bit value in bits 9 to 0, and bits 15 to 10 are
ignored. Coefficient lanes hold a 16-bit two's complement value. The beat
layouts are given in the following table.

================= ========================================================= ===============
Stream            Beat                                                      Beats per tile
================= ========================================================= ===============
source            half of one 4x4 block, top half (rows 0 and 1) first;     162
                  lane n is row n/4 (within the half) and column n mod 4
base              the 2x2 half-resolution block under one source block;      81
                  lane n is row n/2 and column n mod 2
temporal in, out  one half of a coded core block (two 2x2 transform           16 b
                  blocks); lanes 0 to 3 are A, H, V, D of the left 2x2
                  block, lanes 4 to 7 those of the right one
L-2 coefficients  as temporal                                               16 b
L-1 coefficients  A, H, V, D of the 2x2 half-resolution block of one coded    8 b
                  core block, in lanes 0 to 3
================= ========================================================= ===============

Source and base blocks are sent in raster order of (I, J), 81 blocks per
tile. Coded core blocks leave in raster order of (i, j). On the temporal and
L-2 streams, each block is sent as its top half (full-resolution rows 0 and
1 of the block) and then its bottom half.

Flow control
------------

The four AXI4-Stream ports and the two coefficient links transfer a beat in a
cycle where both valid and ready are high. An output holds its valid and data
until the beat is taken. ``tlast``, ``l1_last`` and ``l2_last`` mark the last
beat of a tile. The engine counts source and base beats itself, and a
``source_tlast`` or ``base_tlast`` in the wrong place sets a status bit
(section 5.3) and changes nothing else. The temporal in stream is taken as one
sequence of beats in coded order across tiles, and ``temporal_in_tlast`` is
not read.

The three input streams are independent, and each must be able to deliver a
tile's beats without waiting for another stream to complete that tile.
Each output receiver must take its link's beats without waiting for another
output link, because the engine can hold any output until the others move on.
Source beats enter a port buffer of two beats, and the engine takes a beat
from it only when all of the following hold. A beat of another stream has
arrived or left when it was accepted on its link in an earlier cycle.

* The base block under the beat has arrived.
* For a beat that completes block (I, J) with I and J at least 1, the two
  temporal beats of core block (I - 1, J - 1) have arrived, where that block
  is coded.
* The engine has room downstream for everything that the beat produces.
* For the first beat of tile n, tile n - 2 has left on the L-2 and temporal
  out links.
* For the last beat of tile n, every L-2 beat of the earlier tiles has left.

Source beat k is accepted only when beat k - 2 has been taken, so the
conditions of beat k - 2 hold when beat k is accepted. The last beat of a
tile is accepted only when its own conditions hold, so that the decision
latency never includes a wait for them. The following rules also apply.

* The base stream may run up to 256 beats (three tiles and 13 beats) ahead
  of the source stream, and the temporal in stream up to 256 beats ahead of
  the L-2 stage, which consumes a block's two temporal beats when it codes
  the block.
* No input is accepted while ``CTRL.ENABLE`` is 0 or while the clk domain is
  in reset. Clearing ``ENABLE`` stops acceptance at the next beat. Tiles in
  flight continue to leave on the outputs.

With every stream valid and every output ready, the engine accepts one
source beat every two cycles over any number of tiles.

Plane start
-----------

``source_tuser`` is read on the first beat of each tile and ignored on other
beats. Bit 0 marks the first tile of a plane, and bits 2 to 1 name the plane
(0 for Y, 1 for Cb, 2 for Cr, and 3 is treated as chroma). At the first tile
of a plane, the engine latches the plane size (``LUMA_SIZE`` for plane 0,
``CHROMA_SIZE`` otherwise), the quantizer registers and ``CTRL.FORCE_REFRESH``,
in the cycle in which the tile's first source beat is accepted. Register
writes therefore take effect from the next plane. A write that lands in the
same cycle as that first beat is latched for the next plane, so the order of
such a pair is free at the ports.

The first tile after reset starts a plane whether or not it is marked. An
unmarked first tile starts a Y plane (``LUMA_SIZE``) and sets no status bit. A
marked tile that arrives before the current plane's last tile starts a new
plane and sets ``STATUS.ORDER_ERROR``. An unmarked tile after a plane's last
tile starts a new plane of the same kind, latches the registers again and
sets ``STATUS.ORDER_ERROR``.

Latency
-------

The decision latency of a tile is the number of ``clk`` cycles from the cycle
in which its last source beat is accepted to the first cycle in which
``l2_valid`` is high with the tile's first L-2 beat. With ``l2_ready`` high
over that interval it is at most 34 cycles. Base or temporal beats that
arrive late hold the last source beat at the port (section 3.3), so they
delay the start of the interval and never lengthen it. A tile of a plane's
last tile row can start on the L-2 link before its last source beat is
accepted, since the samples beyond the picture are not used. ``l2_refresh``
is valid with every L-2 beat and constant over the tile.

Arithmetic
==========

All values are integers. ``>>`` is an arithmetic shift right (rounding
towards minus infinity), and clamp(x, lo, hi) limits x to the range lo to hi.

Downsampler and L-1 stage
-------------------------

For each 4x4 source block with samples s(y, x), and the base block b(y, x)
under it, the half-resolution block and its residual are

    d(y, x) = (s(2y, 2x) + s(2y, 2x+1) + s(2y+1, 2x) + s(2y+1, 2x+1) + 2) >> 2

    e(y, x) = d(y, x) - b(y, x)

for y, x in 0 and 1. With a = e(0,0), b = e(0,1), c = e(1,0) and d = e(1,1),
the directional Hadamard transform is

    A = a + b + c + d,   H = a - b + c - d,   V = a + b - c - d,   D = a - b - c + d.

Each coefficient is quantized with the L-1 settings (section 4.4) to a level
L, which is sent on the L-1 link for coded core blocks, and dequantized to
a reconstructed coefficient A', H', V' or D'. The inverse transform and the
reconstruction are

    a' = (A' + H' + V' + D') >> 2,   b' = (A' - H' + V' - D') >> 2,

    c' = (A' + H' - V' - D') >> 2,   d' = (A' - H' - V' + D') >> 2,

    u(y, x) = clamp(b(y, x) + e'(y, x), 0, 1023).

Every block of every tile, halo blocks included, is reconstructed this way.
A block's reconstruction depends only on its own source and base samples and
the plane's settings, so the halo of a tile reconstructs exactly as the
neighbouring tile's blocks do.

Upsampler
---------

The L-1 reconstruction of a plane forms a half-resolution picture P of W/2 by
H/2 samples. P is extended at all four picture edges by repeating the edge
sample, so P(y, x) is u at row clamp(y, 0, H/2 - 1) and column
clamp(x, 0, W/2 - 1). Tile edges are not picture edges: a tile is predicted
from its neighbours' reconstruction, exactly as if the whole plane were
upsampled at once.

The horizontal pass gives, for full-resolution column X = 2x + p,

    h(y, 2x) = -P(y, x-2) + 5 P(y, x-1) + 13 P(y, x) - P(y, x+1)

    h(y, 2x+1) = -P(y, x-1) + 13 P(y, x) + 5 P(y, x+1) - P(y, x+2)

and the vertical pass, for full-resolution row Y = 2y + q,

    v(2y, X) = -h(y-2, X) + 5 h(y-1, X) + 13 h(y, X) - h(y+1, X)

    v(2y+1, X) = -h(y-1, X) + 13 h(y, X) + 5 h(y+1, X) - h(y+2, X)

    up(Y, X) = (v(Y, X) + 128) >> 8.

The predicted-average correction adds to the four samples over each
half-resolution sample the difference between that sample and their mean:

    m(y, x) = up(2y, 2x) + up(2y, 2x+1) + up(2y+1, 2x) + up(2y+1, 2x+1)

    pred(2y+q, 2x+p) = clamp(up(2y+q, 2x+p) + P(y, x) - ((m(y, x) + 2) >> 2), 0, 1023).

L-2 stage and decision
----------------------

The L-2 residual e2 = s - pred is transformed by the same 2x2 directional
Hadamard transform on each 2x2 group of full-resolution samples whose top
left sample has even row and column, giving the intra candidate C. With T the
temporal coefficient in the same place, the temporal candidate is K = C - T.
A temporal input value outside -16,384 to 16,383 is clamped to that range on
input.

Over the coded core blocks of a tile, the intra cost is the sum of \|C\| and
the temporal cost the sum of \|K\|, each over all four coefficients of every
2x2 group. The tile is refreshed when ``FORCE_REFRESH`` was latched for its
plane or when the intra cost is less than the temporal cost. On a tie the
temporal candidate is kept.

The chosen candidate X is C for a refreshed tile and K otherwise. Its level
L = Q(X) with the L-2 settings is sent on the L-2 link. The updated temporal
coefficient, sent on the temporal out stream, is

    T' = R(L)                               for a refreshed tile,

    T' = clamp(T + R(L), -16384, 16383)     otherwise,

where R is the dequantizer with the L-2 step.

Quantizer and dequantizer
-------------------------

Both levels use a dead-zone quantizer with a reciprocal ``recip`` and a
rounding offset ``round``, each an unsigned 16-bit register field, and a
dequantizer with an unsigned 16-bit ``step``:

    Q(x) = sign(x) ((\|x\| recip + round) >> 16)

    R(L) = sign(L) min(\|L\| step, 32767)

for \|x\| up to 32,767, so that \|Q(x)\| stays below 32,768. An offset below
32,768 widens the interval that quantizes to zero, which is the dead zone.
The engine applies the three fields as written. Software normally programs
``recip`` as floor(65536 / step).

Registers
=========

Access
------

The register port uses a four-phase handshake on ``reg_clk``. The requester
raises ``reg_req`` with ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable,
and holds them until ``reg_ack`` rises. ``reg_rdata`` is valid while
``reg_ack`` is high. The requester then lowers ``reg_req``, and the engine
lowers ``reg_ack`` one or more cycles later. A new request may be raised once
``reg_ack`` is low. Each access crosses into the clk domain, where it is
carried out at one ``clk`` edge, so that accesses take effect in the order in
which they are acknowledged. Outside the cases of section Resets, ``reg_ack``
rises at most six ``reg_clk`` cycles after ``reg_req``, with both clocks at
their rated periods.

Addresses are byte addresses of 32-bit registers, and bits 1 to 0 of
``reg_addr`` are ignored. Reads of unlisted addresses return 0, and writes to
them or to read-only fields are ignored.

Register map
------------

The registers are listed in the following table. The field positions are
given in section 5.3.

========= ================= ====== ============= ===================================================
Address   Name              Access Reset         Contents
========= ================= ====== ============= ===================================================
0x00      ``ID``            RO     0x47445201    identification
0x04      ``CTRL``          RW     0x00000000    ``ENABLE``, ``FORCE_REFRESH``
0x08      ``STATUS``        RO/W1C 0x00000000    sticky error bits
0x0C      ``LUMA_SIZE``     RW     0x10E01E00    luma plane width and height (7,680 by 4,320)
0x10      ``CHROMA_SIZE``   RW     0x08700F00    chroma plane width and height (3,840 by 2,160)
0x14      ``L1_QUANT``      RW     0x40001000    L-1 ``round`` and ``recip``
0x18      ``L1_STEP``       RW     0x00000010    L-1 ``step``
0x1C      ``L2_QUANT``      RW     0x40001000    L-2 ``round`` and ``recip``
0x20      ``L2_STEP``       RW     0x00000010    L-2 ``step``
0x24      ``TILE_COUNT``    RO     0x00000000    tiles whose last L-2 beat has been accepted
0x28      ``REFRESH_COUNT`` RO     0x00000000    refreshed tiles among them
========= ================= ====== ============= ===================================================

Fields
------

The register fields are given in the following table. Bits not listed read
as 0.

================= ======= ==================================================================
Register          Bits    Field
================= ======= ==================================================================
``CTRL``          0       ``ENABLE``: inputs are accepted while 1
``CTRL``          1       ``FORCE_REFRESH``: every tile of the next planes is refreshed
``STATUS``        0       ``ORDER_ERROR``: a plane start mark out of place
``STATUS``        1       ``SOURCE_FRAMING``: ``source_tlast`` not exactly on beat 161
``STATUS``        2       ``BASE_FRAMING``: ``base_tlast`` not exactly on beat 80
``*_SIZE``        12:5    width in tiles of 32 samples (bits 4 to 0 read as 0)
``*_SIZE``        28:18   height in blocks of 4 lines (bits 17 to 16 read as 0)
``L1_QUANT``      15:0    ``recip``
``L1_QUANT``      31:16   ``round``
``L1_STEP``       15:0    ``step``
``L2_QUANT``      15:0    ``recip``
``L2_QUANT``      31:16   ``round``
``L2_STEP``       15:0    ``step``
``TILE_COUNT``    31:0    wraps to 0 after 0xFFFFFFFF
``REFRESH_COUNT`` 31:0    wraps to 0 after 0xFFFFFFFF
================= ======= ==================================================================

A width or height field of 0 is taken as 1. Widths above 240 tiles exceed the line buffer and are not supported. The ``STATUS`` bits are set by
events in the clk domain and cleared by writing 1. A ``STATUS`` bit is set at
most four ``clk`` cycles after the engine takes the beat that causes it from
the port buffer (for ``ORDER_ERROR``, the tile's first source beat). When an event and a
clearing write meet in one cycle, the bit stays set. A read of a counter in
the cycle of its increment returns the old value, so the order of a read and
an increment is free at the ports.

Resets
======

Both resets are asynchronous active-low inputs. Each is synchronized into
its own domain by a two-stage reset synchronizer and registered once more in
each unit, so it takes effect two to four cycles after the pin changes, and every flip-flop of the domain is
reset synchronously. The only exceptions are the registers that hold the
address, data and read data of a register access while it crosses between
the domains. Both clocks must run while either reset is low.
The minimum lengths are given in the following table.

============= ======================================== =============================================
Reset         Minimum low time                         What it clears
============= ======================================== =============================================
``rst_n``     32 ``clk`` cycles and 4 ``reg_clk``      all clk-domain state: every register of
              cycles                                   section 5, every tile in flight, all
                                                       stream ports and the clk side of the
                                                       register crossing
``reg_rst_n`` 4 ``reg_clk`` cycles                     the reg_clk side of the register port
============= ======================================== =============================================

Cycle n after a pin change begins at the n-th rising edge of the clock after
the change. From the fifth ``clk`` cycle after ``rst_n`` falls until up to eight cycles
after it rises, every input stream holds its ready low and every output holds
its valid low. A tile that was partly accepted is lost, and the first tile
after reset starts a plane. The register values return to their reset values.
An access that is in progress on the register port when ``rst_n`` falls is
acknowledged exactly once. If ``reg_ack`` rises after ``rst_n`` has risen,
the access was carried out after the reset. It then rises at most six
``reg_clk`` cycles after the later of ``reg_req`` and the rise of ``rst_n``.
If it rises earlier, the access was carried out before the reset, which may
have undone it, and a read returns the value from before the reset.

The engine keeps no position in the streams over ``rst_n``, and only the
source stream marks a plane start, so ``rst_n`` applied alone must go with a
restart of the DMA fabric and of the three output receivers:

* the fabric drops every beat that it offered or sent before the reset and
  restarts the source, base and temporal in streams together at the first
  beat of the first tile of one plane, normally the plane that the reset
  interrupted,
* the temporal in stream of that plane carries the same values as before
  the reset, and never temporal out tiles that the engine sent before it,
* the receivers discard every partial tile on the L-1, L-2 and temporal out
  links, and the tiles coded after the reset replace those of the same
  plane sent before it.

Since ``CTRL.ENABLE`` is 0 after the reset, no input is taken until the
registers of that plane have been written again and ``ENABLE`` set, and the
fabric must have restarted by then. The tiles that follow are coded exactly
as they would have been without the reset.

From the fourth ``reg_clk`` cycle after ``reg_rst_n`` falls until it rises,
``reg_ack`` is low and requests are not taken. An access in progress when
``reg_rst_n`` falls is abandoned, and it may or may not have been carried
out in the clk domain. Wherever in the access the reset falls, the access
is carried out whole or not at all, and never writes another register or a
mixture of old and new bits. An acknowledge that was already crossing can still
raise ``reg_ack`` in the first three cycles after the fall. The clk-domain
registers keep their values. A request raised in the first cycle after
``reg_rst_n`` rises is acknowledged within eight ``reg_clk`` cycles.

When both resets are low together and ``rst_n`` rises no earlier than the
fourth ``reg_clk`` cycle after ``reg_rst_n`` falls, the ``reg_rst_n`` rule
holds for an access in progress: it is abandoned, and the clk-domain reset
undoes it if it was carried out. If ``rst_n`` rises earlier, the abandoned
access may instead be carried out after ``rst_n`` rises.

Either reset can be applied alone at any time, or both together.

Test
====

The engine is fully scanned in sixteen chains of at most 1,000 flip-flops.
Chains 0 to 14 hold clk-domain flip-flops and chain 15 holds the reg_clk
domain, so no chain crosses a clock domain. The first stages of the
synchronizers are not scanned. In the ``shift`` mode both clocks run at
100 MHz with ``test_mode`` and ``scan_en`` at 1. With ``test_mode`` at 1 the
reset synchronizers are bypassed, so that ``rst_n`` and ``reg_rst_n`` reset
their domains directly, and ``scan_en`` at 1 forces every clock gate open.
In functional operation both are held at 0.
