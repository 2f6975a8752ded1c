..
   ==========================================================================
   plan.rst
   Architecture, floorplan and clocking of the engine
   ==========================================================================

===========================
Geoduck-RES design plan
===========================

.. sectnum::

Design
======

Geoduck-RES is the LCEVC enhancement residual engine of one 8K channel, one
flat ASAP7 block (top level ``geoduck_res``) of about 50,000 standard cells
and 20 SRAM macros at 1.125 GHz. The chip carries two engines, one for each
channel. The ports, tile format, arithmetic and registers are specified in
``doc/interface.rst``. This document gives the architecture that implements
them and derives its sizes and margins.

The sizing parameter ``LANES`` was planned at 8 and is set to 4 after the
first synthesis (``runs/01_first_synthesis.rst``), because 8 lanes gave 124,218
cells against a planned 50,000 and 4 is the accepted value nearest to it.
A tile with its halo takes 162 source beats. At 8 lanes one engine would
accept 8 x 1.125 = 9 Gsample/s and code 1,024 / 1,296 of that, 7.1 Gsample/s,
of picture. At 4 lanes both figures halve. Only ``LANES`` = 4 is supported,
because the back end still codes one beat every two cycles, so the figures
at 8 lanes in this document are those of the planned design and not of a
supported build. The frame rate follows from the tile counts in the
following table, with 162 cycles a tile at 8 lanes.

===================== =============== ============ ===============
Plane                 Size            Tiles        Cycles a frame
===================== =============== ============ ===============
Y                     7,680 x 4,320   240 x 135    5,248,800
Cb                    3,840 x 2,160   120 x 68     1,321,920
Cr                    3,840 x 2,160   120 x 68     1,321,920
Total                                 48,720       7,892,640
===================== =============== ============ ===============

At 1.125 GHz that would be 142 frames a second. With ``LANES`` = 4 a beat
takes two cycles and the same picture runs at 71 frames a second, which
serves 8Kp60 and not 8Kp120.

The L-1 stage and the upsampler still handle one block every two cycles,
because they lie on the decision latency path. The back end quantizes and
dequantizes each beat over two cycles with four multipliers of each kind,
which is where four lanes save area.

Units and data flow
===================

The data flows west to east through the units in the following table. The
front end (``residual_front``) takes the source and base streams and ends
with one L-2 input beat a cycle, which pairs eight source samples with their
eight predicted samples. The back end (``residual_back``) codes those beats
against the temporal stream and sends the L-2 and temporal outputs.

===================== ====================== ============================================================
Unit                  Module                 Function
===================== ====================== ============================================================
stream ports          ``stream_skid``        two-entry skid buffers on all six streams
plane sequencer       ``plane_sequencer``    tile and block counters, plane latch, source gate
base FIFO             ``base_fifo``          256 base beats in BASE0 and BASE1, read prefetch
source delay          ``source_delay``       core beats until the L-2 stage needs them (SRC0, SRC1)
L-1 stage             ``l1_stage``           downsample, residual, transform, quantize, reconstruct
L-1 output            ``l1_output``          L-1 coefficient buffer and link
line buffer           ``line_buffer``        two half-resolution rows across the plane (LB0 to LB7)
upsampler             ``upsampler_*``        window of the reconstruction, 4-tap filter, predicted average
temporal staging      ``temporal_staging``   256 temporal beats in TIN0 and TIN1
L-2 stage             ``l2_stage``           residual, transform, temporal subtraction, costs
candidate buffer      ``candidate_buffer``   both candidates of two tiles in CAND0 to CAND3
decision and output   ``l2_output``          refresh flag, quantize of the chosen candidate, L-2 link
temporal update       ``temporal_update``    dequantize, add, TOUT0 and TOUT1, temporal out link
registers             ``register_block``     register port, crossing, control and status
test and clocking     ``reset_sync``         reset synchronizers, ``clock_gate`` and ``sync_cell``
===================== ====================== ============================================================

Pacing
------

Nothing stalls once the source gate has taken a beat. Every later step runs
a fixed number of cycles behind the beat, so the engine is paced at one place,
the source gate in the plane sequencer, which holds a beat until every
resource that it will use is free:

* the base block under the beat is waiting in the base prefetch,
* the source delay ring has room for a core beat,
* the L-1 output buffer has room for every L-1 beat in flight,
* for the first beat of a tile, one of the two tile slots (a CAND pair and a
  TOUT bank) has been released by the tile before last,
* for a beat that completes source block (I, J) with I and J at least 1,
  two temporal beats for core block (I-1, J-1) are staged in TIN, and
* for the last beat of a tile, every L-2 beat of the earlier tiles has been
  accepted.

Temporal beats are counted as credits across tiles, because the temporal
stream may run ahead of a plane start and its tile lengths are known only
from the plane's height (design review DR-11). The output links are the
only places where back-pressure acts after the gate: the L-1 buffer and the
L-2 output buffer are sized for everything in flight, and TOUT holds a whole
tile.

The gate and the enables that it drives lie in the input zone, and each
output ready acts only on its own output stage, so no stall crosses the
block. Only the credits do, from the TIN write, the L-2 link and the temporal
out link back to the gate. Each is a one-cycle pulse from a register into a
counter at the gate, so a register added on the way delays the gate by a
cycle and changes nothing else. They cross 241 to 411 um in one cycle and
meet timing after placement, so they were left without a pipeline register.
At full rate the tile credits keep 36 cycles of margin, enough for the
latency to grow to its limit and for registers on the credit returns without
slowing the source (design review DR-16).

Schedule within a tile
----------------------

Core block (i, j) is predicted from the half-resolution reconstruction of
blocks (i-1 .. i+1, j-1 .. j+1), so it can be coded once block (i+1, j+1)
has been reconstructed. Each source block triggers at most one core block,
so the back end receives at most one block every two cycles, and since the
trigger runs 10 blocks behind the input in raster order, the L-2 stage ends
a tile only one block after the input does (design review DR-1).

Memories
========

All macros are the platform's single-port fakerams on ``clk``, each behind a
wrapper that gates the macro's clock with the access enable, which also
drives ``ce_in``. Their use is given in the following table, with the
accesses of one full tile (162 cycles at 8 lanes).

========== ================= ===== ================================================ ====================
Name       Macro             Count Contents                                         Accesses a tile
========== ================= ===== ================================================ ====================
LB0..LB7   fakeram_256x128   8     two half-resolution rows of up to 3,840 samples, 6 reads, 4 writes
                                   8 samples a word, 960 of 2,048 words
CAND0..3   fakeram7_64x256   4     both candidates of two tiles, one word a beat     128 writes, 128 reads
TIN0, TIN1 fakeram7_64x256   2     256 temporal beats in coded order, two a word     64 writes, 64 reads
TOUT0, 1   fakeram7_64x256   2     two updated temporal tiles, two beats a word      64 writes, 64 reads
SRC0, SRC1 fakeram_256x64    2     source delay ring, 64 bits of each core beat      128 writes, 128 reads
BASE0, 1   fakeram7_128x64   2     256 base beats, beat k in bank k mod 2            81 writes, 81 reads
========== ================= ===== ================================================ ====================

A single-port bank that is written and read at one word a cycle needs twice
the width. SRC0 and SRC1 alternate by beat parity, so each takes 0.79
accesses a cycle. The 16 remaining bits of each 80-bit packed beat wait in a
48-entry register ring. CAND writes and reads always fall on different tiles
and so on different macros. TIN and TOUT pair two beats in a word and take
half an access a cycle. Where a read and a write of one bank meet, the
write waits in a register and the read side prefetches ahead of its need.

The line buffer holds the last two half-resolution rows of the tile row
above. A tile reads the words of its columns and two columns to the right
block by block, four cycles ahead of the reconstruction of block row 1, and
writes its own rows 14 and 15 in place late in the tile. Each bank lands its
read data in a register next to the macro, and the banks are combined one
cycle later, so that no path crosses the row of macros in one cycle. The
left context of the rows above comes from registers (design review DR-13).

Latency
=======

The decision latency bound is 34 cycles from the acceptance of a tile's last
source beat to its first L-2 beat, with ``l2_ready`` high. The budget is
given in the following table.

======================================================= ============= =============
Step                                                    Cycles, 8     Cycles, 4
======================================================= ============= =============
input skid buffer and gate                              1             1
second source beat of block (8,8)                       0             2
2x2 mean and L-1 residual                               1             1
L-1 transform                                           1             1
L-1 quantize (two stages)                               2             2
dequantize (two stages)                                 2             2
inverse transform, add base, clamp                      1             1
upsampler: horizontal, vertical, predicted average      3             3
second beat of block (7,7)                              1             2
front end budget, with registers toward the back        19            21
L-2 residual and transform                              2             2
temporal subtraction and absolute value                 1             1
cost sum and accumulate                                 2             2
compare, refresh flag                                   1             1
candidate word (prefetched) and select                  1             1
L-2 quantize (two stages)                               2             2
output register                                         1             1
back end budget                                         13            13
total budget                                            32            34
======================================================= ============= =============

The measured figure is the testbench's ``decision_latency_cycles``, given
with its run in ``README.rst``.

Clocks, resets and modes
========================

The block has two clocks and two modes, as given in the following tables.

=========== ============ =============================================
Clock       Period       Domain
=========== ============ =============================================
``clk``     0.8888 ns    everything but the register port
``reg_clk`` 5.0 ns       register port capture and handshake
=========== ============ =============================================

======= =========================== ====================================
Mode    SDC                         Settings
======= =========================== ====================================
func    ``constraints/func.sdc``    ``test_mode`` and ``scan_en`` at 0
shift   ``constraints/shift.sdc``   both clocks at 10 ns, both pins at 1
======= =========================== ====================================

The control and status registers live in the clk domain. A register access
crosses by a four-phase handshake: the request level is synchronized into
clk, the address and data are held stable while it is high, and the
acknowledge level is synchronized back. The read data is held in a clk
register without reset and sampled in the reg_clk domain while the
synchronized acknowledge is high. Nothing else crosses.

Each domain has a reset synchronizer. Since the ASAP7 scan flops have no
asynchronous reset, every flop is reset synchronously, and each unit
registers its reset once more to start a local reset tree. In test mode the
synchronizers are bypassed.

The hold registers of the register crossing are the exception. The address,
data and write enable are loaded only for a new request, once the clk side
has dropped the acknowledge of the last one, and no reset touches them, so
that a ``reg_rst_n`` cannot change an access that the clk side is taking
(design review DR-18). The engine keeps no stream position over ``rst_n``,
so the fabric restarts all three input streams at the first tile of a plane
after a core reset alone (design review DR-17).

Test
====

Every flop except the synchronizer first stages is a scan flop. About 7,000
flops were planned, and the first synthesis gave 14,287 at 8 lanes. At most
1,000 a chain then needs 15 chains in the clk domain, so sixteen are
provided: fifteen for clk and one for reg_clk. Clock gates are ICG cells
behind ``clock_gate``, one for each register group and one in each SRAM
wrapper, with the test enable on ``scan_en``, so that every register and
macro is clocked in shift.

The flops are swapped to SDFH cells after the floorplan and stitched after
global placement by location. The clk flops are cut into fifteen bands of
equal count along the block. Each chain runs east through the lower half of
its band and back west through the upper half, so that both of its ends lie
beside the scan pins on the west edge. SDFH cells have only an inverting
output, so every stage of a chain inverts. The reg_clk flops form chain 15.

The functional constraints hold ``scan_en`` at 0, so design repair leaves
the net alone. It is given its own buffer tree after the clock tree: the
13,100 SE pins are split by location into groups of at most 40 under a
BUFx4f each, these buffers into groups of 16 under a BUFx12f, and those
into groups of 4 under a BUFx12f, up to one BUFx12f beside the port. Above
the leaf buffers, a branch longer than 120 um is fed through BUFx12f
repeaters at equal steps on the straight line to its load, moved out of
any macro. The tree thus meets the 320 ps slew limit of the kit's cells
by construction, and the router sees no net of 13,000 pins.

The repeater spacing follows from the slew at SS. A BUFx12f gives about
1.28 ps of output slew per fF there (its Liberty table from 92 to 184 fF).
A driver of four branches of length L on M4 (20.3 ohm and 0.189 fF a
micron, the platform's layer values), each ending on a 2.2 fF input, sees
4 (0.189 L + 2.2) fF, and each branch adds a wire slew of about
2.2 r L (c L / 2 + 2.2). The following table combines the two as a root sum
of squares.

========== ============ ============= ============ ==========
Branch um  Load fF      Driver ps     Wire ps      Slew ps
========== ============ ============= ============ ==========
80         69           89            35           95
120        100          127           73           147
160        130          166           124          207
200        160          205           189          278
========== ============ ============= ============ ==========

At 120 um the estimate is under half the limit, which leaves room for
detours of the routed wires and for the legalizer's moves. Up to run 25
the tree had groups of 16 up to the port and no repeaters, and its two
upper nets, with 16 loads over half the core each, read up to 0.565 ns
at SS once routed (design review DR-33). On run 25's tree-step database
the placement estimate read up to 1.22 ns at ``scan_en_tree_2_1/A``, with
14 tree inputs over the limit after the step's design repair with the case
lifted. Why that repair left them is not known, and the timing ECO added
four buffers on the routed database.

Clock tree
==========

Structure
---------

The clock ``clk`` enters at the west pin and is distributed in two parts.
The top part is placed by ``flow/clock_top.tcl`` before the tree builder
runs. A buffer beside the pin drives a spine to the middle of the core,
and a binary tree runs from there along the length to 16 tap buffers, 8
west and 8 east of the middle, each serving one sixteenth of the core
width. Below each tap the tree builder builds a local tree. It is given
the tap nets, the 20 gated nets and ``reg_clk`` as its roots, because
without that list it would buffer the spine and the tree again. Registers
and clock gates are assigned to the taps by location.

Every buffer of the top part is a BUFx12f in LVT, placed FIXED. A node of
level k lies in the middle of its own part of the core, at 1/2\ :sup:`k+1`
of the core width from its parent. Every branch of one level therefore has
the same buffer, load and wire length, and the east and west taps arrive
together by construction. On the fixed outline (core 559.44 um wide) the
levels are as given in the following table, with arrivals of run 13 at the
slow corner (placement parasitics, clock wires estimated on M5).

===== ======== ============= ================= ==================
Level Buffers  Branch (um)   Root to node (um) Arrival at SS (ps)
===== ======== ============= ================= ==================
spine 3        2 x 139.3     --                186.4
1     2        139.9         139.9             266.1 to 266.8
2     4        69.9          209.8             311.9 to 312.7
3     8        35.0          244.7             341.3 to 347.6
tap   16       17.5          262.2             366.3 to 481.6
===== ======== ============= ================= ==================

The spine row gives the arrival at the root, and the tap row the arrival
at the tap outputs, pads of section 3 included. The wire from the root to
every tap is 262.2 um long and crosses 5 buffers. The buffers stand in the
only band of rows that runs the whole length, between the line-buffer
macros and the north macros (88.3 to 89.9 um), one row to a level so that
buffers at one x never overlap. The M6 gap between strap pairs beside the
band (84.2 to 88.9 um) is found by query of the grid and is meant for the
east-west runs. The nets above the taps carry a non-default rule of double
spacing on M2 to M7, at the default width. The router runs them on M4 and
M5 (run 25: 4,003 of their 4,135 um, and 16 um on M6 and M7), where a
wider wire would only lower the resistance of a segment that the buffers
dominate, and on M6 and M7 the deck allows no even multiple of the 32 nm
width while the technology's width table gives 160 nm as the next one
(design review DR-38). They are not pre-routed, because the
detailed router moves clock trunks whatever their wire type. Apart from
the clock gates hung on some of them, each has two or three pins in one
band of rows, so its route is symmetric without help.

Buffer and segment length
-------------------------

At the slow corner the delay of the top part is set by the count of
buffers more than by the wire. The longest segment is therefore 140 um,
which gives 7 buffers from the pin to a tap output. Larger buffers and
shorter segments were both slower, as the following table gives for the
arrival at the tap inputs (trials of run 13 on the placed database of run
08, slow corner, placement parasitics, clock wires estimated on M5).

============ =========== ==============
Buffer       Segment um  Tap input (ps)
============ =========== ==============
BUFx12f RVT  70          448
BUFx12f LVT  70          354
BUFx16f LVT  70          370
BUFx24 LVT   70          406
BUFx12f LVT  140         342
BUFx12 LVT   140         395
BUFx16f LVT  140         353
BUFx24 LVT   140         380
============ =========== ==============

The tree builder uses BUFx12 in LVT (``CTS_BUF_LIST``) as well, so that
the whole tree scales alike between the corners.

Tap balancing
-------------

The tree builder has no latency target across roots. A tap of 800
registers gets 5 levels and one of 60 registers gets 2. The mean register
arrival of each tap is therefore measured at the slow corner (late) and at
the fast corner (early), and the early taps get a chain of BUFx2 in LVT at
their inputs, up to the latest tap. One pad adds 20 ps late and 9.6 ps
early, and the taps take 0 to 6 pads, 43 pads in all. The tap means then
lie within 530.5 to 552.3 ps at the slow corner and 347.6 to 359.6 ps at
the fast corner. Pads in RVT (26 and 11 ps) do not scale like the LVT
tree, so a tap could not be matched at both corners with them.

Each clock gate is then hung on a net of its own tap, or on a net above
the tap, whose arrival plus the gate's own branch comes nearest the mean
register arrival. The gates of large groups go on level 2 or 3 of the top
part (``engine_clk``, 1,531 registers with a branch of 216 ps), the small
ones on the local trees. Each SRAM clock pin is driven by its wrapper's
gate, which the tree step makes an ICGx8DC and places beside the pin. By
its Liberty tables it drives the 25 fF pin in 48 ps with 49 ps of slew at
SS, where the ICGx1 and a BUFx4f take about 82 ps and 75 ps. The tree
builder is not given these gates. Each is hung on the tree net within
80 um whose arrival, plus the wire and the gate, comes nearest the
register target, and then twice more with the offset from that net's
driver to the pin as measured. The taps' pad chains are left out, since a
long stub on a BUFx2 slows the whole tap behind it. The taps are padded
once more after that, because the gates load the nets that they join.

The register port clock ``reg_clk`` has 118 sinks at the west end, and its
port registers lie within 1.2 ps of their mean against a limit of 250 ps,
so it keeps the tree builder's own tree.

Insertion delay and port paths
------------------------------

The mean port-register arrival is 543.6 ps at the slow corner and
355.8 ps at the fast corner, against 770.5 and 443.3 ps for the tree of
run 11. Sign-off counts each register's arrival at the midpoint of its
early and late arrival, so the 5% derate on the capture clock path of a
port register costs 5% of the insertion delay in port-path slack. That is
27.2 ps at 543.6 ps, against 38.5 ps at 770 ps, so every port path
gains about 11 ps at the slow corner.

Floorplan
=========

The outline is a 4:1 rectangle at 52% utilization. With the plan's estimate
of 10,000 um\ :sup:`2` of cells and 25,811 um\ :sup:`2` of macros, the core
is 35,811 / 0.52 = 68,867 um\ :sup:`2`, about 525 by 131 um.

The outline was sized at RTL freeze from the measured areas, and it has been
fixed since then as constants in the floorplan script. The first outline
gave a 4:1 core but a die of 3.91:1, because the pin margin adds the same
2.16 um on every side. The die that integration sees is now exactly 4:1 at
the same area, with the macro columns (84 and 42 um high) still inside the
height. The floorplan step stops when a synthesized netlist lies more than
2 points from 52% of the fixed core, since such a netlist needs a new
outline. The 52% is the synthesized netlist's share of the core. The tree,
the repair and any ECO add cells inside the fixed outline, and the figure
after routing is reported but not held to 52%. The locked limits hold the
die area between 79,000 and 79,500 um\ :sup:`2`. The figures are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 46 40 14

   * - Figure
     - Value
     - Run
   * - Synthesized cells, flops counted as scan flops
     - 13,775.0 um\ :sup:`2`
     - 08
   * - Macros
     - 25,811.4 um\ :sup:`2`
     - 08
   * - Core at 52%, 39,586.4 / 0.52
     - 76,128 um\ :sup:`2`
     - 08
   * - First outline: core on row pairs and the 0.432 um grid
     - 552.960 by 138.240 um, 76,441 um\ :sup:`2` (51.8%)
     - 08 to 11
   * - First outline: die, 2.16 um margins
     - 557.280 by 142.560 um, 79,446 um\ :sup:`2` (3.91:1)
     - 08 to 11
   * - Fixed outline: core, 253 row pairs by 1,295 grid steps
     - 559.440 by 136.620 um, 76,431 um\ :sup:`2` (51.8%)
     - from 12
   * - Fixed outline: die, 2.16 um margins
     - 563.760 by 140.940 um, 79,456 um\ :sup:`2` (4.00:1)
     - from 12
   * - Cells and taps placed, first outline
     - 14,225 um\ :sup:`2` (52.4%)
     - 08
   * - Cells and taps routed, first outline
     - 15,364 um\ :sup:`2` (53.9%)
     - 11

The RTL was frozen at commit ``ef362a4``, whose logic is that of commit
``e1ad06d`` from which runs 08 to 11 were built. Later RTL changes need a
reason from a report, a review or a failing test. The freeze moved once, to
commit ``37ac40b``, which takes the temporal input port's beats in one
register stage. Its skid buffer had its output ready tied high, so the skid
entry was dead logic, and its constant enable net broke the slew limit on
257 loads in run 11's electrical report. The port's cycle behaviour is
unchanged. The freeze moved a second time, to commit ``5f13cbe``, which removes the
``enable`` input of the dead-zone quantizer and the dequantizer. Every one
of their twelve instances tied it high, since their clocks are gated
instead, and hierarchical synthesis keeps the two modules, so that each
kept a hold multiplexer in front of all of its 81 or 82 flops, driven by one
tie cell: run 12's electrical report has 596 pins over the slew limit at SS,
up to 0.56 ns, on these nets in the L-2 quantizers (142 loads each). The
registers load on every clock edge of their gated clocks, as before.
The freeze moved a third time, to commit ``d9bdf89``, which gates the
clocks of the SRAM macros and of idle register groups (section Power).
Its reason is run 28's power report: the kit's SRAM views charge every
clock edge, so the 20 ungated macros drew 63.6 mW of the block's 100.8 mW
on the workload, while the workload enables them on 0.3% to 31.5% of the
cycles (run 29). The synthesized netlist of that commit fills 50.5% of the
fixed core (run 30), within the floorplan step's 2 points of 52%, because
the gated groups lose their load multiplexers.
The freeze moved a fourth time, to commit ``9bcf22b``, whose temporal in
port takes no beat while ``CTRL.ENABLE`` is 0. Its reason is the interface
specification's rule that no input is accepted while ``ENABLE`` is 0
(section Flow control), which the source and base ports kept and the
temporal in port did not.

The zones
run west to east in data-flow order, as given in the following table, with
x as a fraction of the core width.

=============== ================================================== ================================================
Zone            Contents                                           Macros
=============== ================================================== ================================================
0 to 0.08       register port, control registers, clock and reset  none
                entry
0.08 to 0.29    stream inputs, base FIFO, source delay,            SRC0, SRC1, BASE0, BASE1 on the north edge
                downsampler, L-1, L-1 output
0.29 to 0.63    line buffer and upsampler                          LB0 to LB7 on the south edge in mirrored pairs
0.63 to 1.0     L-2 stage, decision, quantizers, temporal update   TIN0, TIN1, TOUT0, TOUT1 on the north edge,
                and outputs                                        CAND0 to CAND3 on the south edge
=============== ================================================== ================================================

Macros are placed in R0 or MY, so that their M4 pins face the logic. The
pins follow the slot: source and base on the north edge over the input
zone, temporal in on the north edge over TIN0 and TIN1, temporal out on the north edge at the east end beside TOUT,
L-1 coefficients on the south edge under the L-1 zone and L-2 coefficients
at the east end of the south edge, and the register port, clocks, resets and
test pins on the west edge. The east edge is kept free of pins for the ECO.
Signal routing uses M1 to M7, and M8 and M9 carry power only.

Power
=====

The block's power is the sum of sign-off's internal, switching and leakage
power at TT over the whole workload run (``workload_power_mw``), held at
60 mW at most. The kit's SRAM views charge 1.345 pJ on each clock edge
whether or not the macro is enabled, about 3.0 mW a macro at 1.125 GHz,
so each SRAM wrapper gates its macro's clock with the access enable. The
register groups whose load enable is low in most workload cycles have
gates of their own, and groups that load nearly every cycle stay ungated,
since a gate that is always open costs its own power and clock delay. The
gated groups are given in the following table, with their load duty on
the workload (run 29, ``scripts/workload_duty.sh``).

=========================================== ====== ===== =========================
Group                                       Flops  Gates Load duty of one gate
=========================================== ====== ===== =========================
SRAM macros, one gate a macro               none   20    0.003 to 0.315
``source_delay`` upper ring, by entry       768    48    0.007
``temporal_staging`` word entries           512    2     0.079
``temporal_staging`` low half               120    1     0.158
``temporal_out_port`` entry                 257    1     0.158
``l1_output`` entries                       260    4     0.039
``candidate_buffer`` write registers        265    1     0.315
``line_buffer`` gather and above            200    2     0.020 and 0.007
``register_file`` registers                 232    10    at most 0.003
=========================================== ====== ===== =========================

The registers of ``register_file`` reset synchronously, so each of their
gates opens on its write or on reset (design review P-4). The source ring
entries are written from the staged beat one cycle after it is taken,
since an entry is read two cycles after its stage at the earliest.

With the macro clocks gated the views no longer charge the specification's
assumed macro power (3 mW per 256x128, 2 mW per 64x256 and 1.5 mW per
other macro, 46 mW in all), so the static drop is analysed with that power
added to each macro on top of its view's own (``power.macro_mw`` of the
locked limits), an upper bound of the specification's basis. Sign-off's
``power_mw`` is that basis, the block's power plus 46 mW, and not the
block's power. The static drop is held to 2% of the supply on each rail,
which at 0.7 V is 14 mV.

The grid has followpins on M1 and M2, M5 straps at 2.7 um pitch, M6 at
5.4 um, M7 at 10.8 um, and a mesh of M8 and M9 straps at 5.4 um that
carries power only and takes the supply at the M9 landings. Each SRAM is
joined by M5 straps at 5.4 um pitch across its M4 supply rails, tied to
the M6 straps above. The static drop is analysed on the basis above,
87.2 mW on run 30, fed at one landing of each rail about every 50 um, so
that each landing carries about 3.8 mA. The grid was sized on release
1.0's basis of about 101 mW, 4.4 mA a landing.

The followpins are the weakest part of the path. At 0.018 um, M1 and M2
together have 28 ohm/um, and a clock buffer of 73 uA that sat 4.7 um from
the only stack of its row lost 11 mV in the rail and the stack. The M5 pitch of
2.7 um puts a stack within 2.7 um of every cell, also in the 6 um rows of
the macro channels, which bounds that loss at about 5.5 mV. The row halo
of a macro is 2 um, but the SRAM grid keeps the core straps only 1 um
from the macro's north and south edges, because at 2 um the straps ended
on the first followpin and pdngen dropped its stacks.

The SRAM current enters through the M5-M6 vias over the macro, two cuts
of 5.9 ohm each. A BASE macro (16.72 by 21.6 um) draws about 4.5 mA
through twelve of them, 2.2 mV if they share it evenly and about 3 mV as
measured, and it is the worst pin on both rails (9.3 mV on VDD and
9.5 mV on VSS). The SRAM straps start 0.9 um into the macro, so that
every strap lands on the M4 rails in both orientations. The mesh pitch of
5.4 um on M8 and M9 halves the M7 runs between M8 straps and the
spreading from the landings, at no cost in signal tracks.

The grid was measured by sign-off on the run 11 placement with each
change in turn (run 14), and the results are given in the following
table. Track loss is the share of the core's M5 tracks that the supply
straps cover, with the wire's spacing to a wide strap.

================================ ============== ============== ==========
Grid                             VDD drop       VSS drop       M5 tracks
================================ ============== ============== ==========
run 11 grid                      3.61%          2.43%          8.5%
1 um halo above and below SRAMs  2.46%          2.43%          8.5%
and M8, M9 and SRAM M5 doubled   1.54%          2.00%          11.4%
and core M5 at 2.7 um            1.11%          1.19%          16.5%
adopted (SRAM M5 at 5.4 um)      1.33%          1.36%          13.2%
================================ ============== ============== ==========

The M6 and M7 straps are unchanged, and cover about 16% and 13% of their
tracks.

The top level is expected to land one bump of each rail about every 50 um
in both directions, and the block's M9 straps are its supply pins. The
drop is therefore analysed with the supply fed at those landings only, one
on the nearest M9 strap of each rail at each point of a 50 um grid over the
die (``power.sources`` in ``signoff/power_sources.toml``, which both
sign-off configurations include, written by ``scripts/power_sources.tcl``),
not over every strap, which would show almost no drop.

Timing budgets
==============

The port budgets are the specification's: 355 ps in and out on the source,
base and coefficient interfaces, 400 ps on both temporal streams and 2.0 ns
on the register port against ``reg_clk``. Every port is registered next to
its pin, and the coefficient outputs are built to meet 470 ps, which the ECO
requires. The flow therefore repairs them against an output delay of 470 ps,
while the sign-off and hand-off constraints of the base keep 355 ps. The paths expected to bind are the quantizer multiplies, the
upsampler taps, the 16-input cost sum, SRAM reads (218 ps typical access,
derated by 10%) and the east-west transfers of about 250 um, which get
pipeline registers.

ECO provisions
==============

The ECO raises the coefficient output delay to 470 ps and moves the
temporal out pins to the east end. It may add or move at most 3% of the
instances, keeps the clock tree and keeps the macros fixed. The base design
therefore keeps the temporal out registers in the north-east corner, leaves
the east edge free of pins and meets 470 ps on the coefficient outputs.
