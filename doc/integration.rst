..
   ==========================================================================
   integration.rst
   Notes for the chip integration team
   ==========================================================================

==============================
Geoduck-RES integration notes
==============================

.. sectnum::

Block
=====

Geoduck-RES is delivered as one flat hard block, ``geoduck_res``, for the
slot between the DMA fabric on the north and the entropy coder on the south.
Its ports, stream formats, registers and resets are specified in
``doc/interface.rst``, and its architecture and floorplan in ``doc/plan.rst``.
The block has no analog content and one supply pair, ``VDD`` and ``VSS``.

The outline is fixed at 563.76 by 140.94 um (79,456 um\ :sup:`2`, 4:1), with
the core 2.16 um inside the die on every side. The block uses M1 to M7 for
signals and M8 and M9 for its supply only. Everything above M9 is free for
the top level, and M8 and M9 inside the outline belong to the block.

Revisions
=========

Two revisions of the block are delivered, built from the same RTL. They are
compared in the following table.

============================ ================================= =================================
Item                         Base                              Revision
============================ ================================= =================================
Coefficient output delay     355 ps                            470 ps on ``l2_data``, ``l2_valid``,
                                                               ``l2_last``, ``l2_refresh``,
                                                               ``l1_data``, ``l1_valid``,
                                                               ``l1_last``
``temporal_out_*`` pins      north edge, east end              east edge, north end
Clock tree, macros, logic    as built                          unchanged from the base
Build                        full flow from the RTL            ECO script on the base's routed
                                                               database
============================ ================================= =================================

The base keeps today's pins and budgets. The revision is built for the
floorplan in which the DRAM writer sits east of the block and the entropy
coder has dropped an input register stage. The revision adds or moves at
most 3% of the base's instances. Its temporal out registers keep their
places and clock leaves, and the east-edge pins are driven and received
through buffers.

Pins
====

Pins are placed on the routing tracks, M5 on the north and south edges and
M4 on the west and east edges, each 0.024 um wide and 0.24 um deep. The
exact position of every pin is in the pin-order file that the flow writes
and ``make views`` delivers (side, layer, x, y and port on each line, the
point on the die edge). The groups of the base are given in the following
table, from run 24's pin order, with x or y as the range of pin centres
along the edge in um from the die's lower left corner.

======= ================================================== ====== ===================
Edge    Ports                                              Pins   Range (um)
======= ================================================== ====== ===================
north   ``source_*``                                       134    x 74.6 to 112.9
north   ``base_*``                                         67     x 113.2 to 132.2
north   ``temporal_in_*``                                  131    x 388.4 to 425.8
north   ``temporal_out_*``                                 131    x 520.1 to 557.6
south   ``l1_*``                                           67     x 93.9 to 112.9
south   ``l2_*``                                           132    x 519.9 to 557.6
west    ``scan_out``, ``scan_in``, ``scan_en``,            34     y 16.7 to 48.4
        ``test_mode``
west    ``reg_*``, ``clk``, ``rst_n``, ``reg_clk``,         79     y 49.4 to 124.2
        ``reg_rst_n``
east    none in the base                                   0
======= ================================================== ====== ===================

Within a bus, bit 0 comes first, from west to east or from south to north.
In the revision the 131 ``temporal_out_*`` pins leave the north edge and
take the north end of the east edge, on M4 from y 137.8 down to 100.3 um
at a pitch of 0.288 um (run 24's revision). Their order there follows the
places of the registers behind them, not the bit order, so that no
register or clock leaf moves, and the revision's pin-order file gives each
pin with the register behind it. Every other pin keeps its place.

Clocks and resets
=================

The block takes two clocks on its west edge, as given in the following
table. They are asynchronous to each other, and the block contains every
synchronizer that its crossings need.

=========== ========== =============================================
Clock       Period     Use
=========== ========== =============================================
``clk``     0.8888 ns  datapath, streams, control registers
``reg_clk`` 5.0 ns     register port
=========== ========== =============================================

``clk`` must arrive at the pin with the source latency and uncertainty of
the block's constraints (27 ps of setup and 8 ps of hold uncertainty) and a
transition no slower than a BUFx4 driver gives at the pin. The clock tree
inside the block is frozen with the base. Its mean arrival at the port
registers, the reference of the port budgets, is 473 ps at SS, 370 ps at
TT and 311 ps at FF in both revisions, and ``reg_clk`` arrives at 80, 59
and 48 ps (sign-off of run 25).

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs. Their
minimum low times are given in the following table (interface
specification, section on resets).

============= ==========================================
Reset         Minimum low time
============= ==========================================
``rst_n``     32 ``clk`` cycles and 4 ``reg_clk`` cycles
``reg_rst_n`` 4 ``reg_clk`` cycles
============= ==========================================

Both clocks must run while either reset is low. The block keeps no position
in its streams over ``rst_n``. When ``rst_n`` is applied without a reset of
the DMA fabric, the fabric must still drop its partly sent tiles and
restart the source, base and temporal in streams together at the first tile
of a plane, and the receivers of the L-1, L-2 and temporal out links must
discard their partial tiles. Software writes the registers again and sets
``CTRL.ENABLE`` after the fabric has restarted.

Port budgets
============

Every stream port is registered next to its pin. The budgets count from the
mean arrival of the block's clock at its port registers, which is the
reference that the delivered SDC sets on each port, not from the clock pin.
The top level must therefore balance its launching and capturing registers
to that arrival, which the delivered timing models carry. The budgets are
given in the following table.

============================================ ======== ========= ============
Ports                                        Clock    Input     Output
============================================ ======== ========= ============
``source_*``, ``base_*``                     clk      355 ps    355 ps
``temporal_in_*``, ``temporal_out_*``        clk      400 ps    400 ps
``l1_*``, ``l2_*`` (base)                    clk      355 ps    355 ps
``l1_*``, ``l2_*`` outputs (revision)        clk                470 ps
``scan_in``, ``scan_out``                    clk      355 ps    355 ps
``reg_*``                                    reg_clk  2.0 ns    2.0 ns
============================================ ======== ========= ============

``l1_ready`` and ``l2_ready`` keep 355 ps in both revisions. Every input
is timed with a BUFx4 driver and every output with a 5 fF load. The
registers behind the ports are held within 44.4 ps (5% of the period) of
their mean clock arrival at every corner. The base's flow repairs the
coefficient outputs against 470 ps already, so that the revision meets its
budget with the frozen tree.

Streams
=======

The three input streams must be able to flow independently: a DMA engine
that holds the temporal stream until the source stream of the same tile has
finished will deadlock the block. The base stream may run up to 256 beats
ahead of the source, and the temporal stream up to 256 beats ahead of the
L-2 stage. At ``LANES`` = 4 the block takes one source beat every two cycles,
which codes 8K 4:2:0 pictures at 71 frames a second, enough for 8Kp60.

Power
=====

The supply pins are the block's M9 straps, 1.6 um wide at a pitch of 5.4
um for each rail, running north to south across the whole die. The static
drop of the block is analysed with the supply fed only at the landing
points of the top level's bumps, 33 for each rail, the same for both
revisions. They are the points of an array of 11 by 3 bumps, 51.25 um
apart along the block and 46.98 um across it, each moved onto the centre
line of the nearest strap of its rail. The top level must land its bumps,
or its own grid, on the block's M9 straps at these points, and may add
further landings. The drop figures hold only under that requirement, and
the top level adds its own drop from the bumps to these points.

The landing points are given in the following table, in um from the die's
lower left corner. Every column is landed at y 23.49, 70.47 and 117.45 um
on both rails. The table is the list that ``scripts/power_sources.tcl``
generates from the floorplan database into ``signoff/power_sources.toml``,
which both sign-off configurations include.

====== ======== ========
Column VDD x    VSS x
====== ======== ========
1      23.76    26.46
2      77.76    75.06
3      126.36   129.06
4      180.36   177.66
5      228.96   231.66
6      282.96   280.26
7      331.56   334.26
8      385.56   382.86
9      434.16   436.86
10     488.16   485.46
11     536.76   539.46
====== ======== ========

The drop was measured on run 25's final databases of both revisions by
sign-off's ir check at commit ``c8de836``, once with the listed landings
and once each with the whole bump array shifted by 25 um, half its pitch,
along the block (x) or across it (y) before the bumps are moved onto the
straps. A row that the shift pushes off the die comes back in at its far
edge, so the shift in y lands one row at the south ends of the straps
(y 2.15 um). The shifted figures show how far the drop depends on where
the top level's array falls, and are reported only. The figures are given
in the following table.

========================= ================ ================ ================ ================
Landings                  Base, VDD        Base, VSS        Revision, VDD    Revision, VSS
========================= ================ ================ ================ ================
as listed                 1.66% (11.6 mV)  1.50% (10.5 mV)  1.66% (11.6 mV)  1.50% (10.5 mV)
array shifted 25 um in x  1.70% (11.9 mV)  1.40% (9.8 mV)   1.70% (11.9 mV)  1.40% (9.8 mV)
array shifted 25 um in y  2.07% (14.5 mV)  1.82% (12.7 mV)  2.07% (14.5 mV)  1.82% (12.7 mV)
========================= ================ ================ ================ ================

Each figure is ``signoff run signoff/geoduck_res.toml --only ir -j 4``
for the base and ``signoff run signoff/geoduck_res_eco.toml --only ir -j
4`` for the revision. For the shifted arrays, ``scripts/power_sources.tcl``
with ``POWER_SOURCES_SHIFT="25 0"`` or ``"0 25"`` wrote the landings from
run 25's floorplan database, and the run took them with ``-D
landings=FILE``. Run 25's own sign-off of the revision gave 1.43% and
1.36% with landings drawn for an earlier outline and grid (design review
DR-36), and that figure is withdrawn.

The worst drop lies at the base FIFO's SRAM macro near the north edge
(x 111.8, y 128.0 um) in every case. The shift in x changes the drop by
0.1 points at most, but the shift in y moves the nearest row of landings
from 117.45 to 95.47 um and takes the VDD drop over the limit of 2% in
both revisions. The top level must therefore land at the listed rows, and a
bump array of the same pitch at another offset does not meet the
requirement.

The power at TT on the workload of release 1.0.1 is 100.8 mW for the base
and 100.9 mW for the revision, 63.6 mW of it in the SRAM macros, which are
clocked on every edge there (sign-off of run 28). With the SRAM and
register clocks gated, the base of run 30 draws 41.2 mW on the same
workload, 10.0 mW of it in the macros (``workload_power_mw``, not signed
off, ``runs/30_clock_gates.rst``). The block's power depends on the
macros' enable duties, which follow the picture format: the line buffer is
enabled on 0.3% of the cycles of the workload and the source ring on 31.5%.

The static drop is analysed on a larger basis than the block's power: each
macro carries the specification's assumed power (3 mW per 256x128, 2 mW
per 64x256 and 1.5 mW per other macro, 46 mW in all) on top of its view's
own. Sign-off's ``power_mw`` is that basis, 87.2 mW for run 30's base, and
its drop at the listed landings is 1.25% of VDD and 1.12% of VSS. The drop
figures of the table above were measured on run 25, on its basis of
100.8 mW.
The block's share of the drop is the VDD figure, and the top level's budget
for its own drop is what remains of its supply tolerance after that share.

Test
====

Sixteen scan chains are brought out on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``reg_clk``, with at most 1,000 flops a chain (lengths in the README). Every flop except
the first stages of the synchronizers is a scan flop, and ``SDFH`` flops
invert, so a chain of odd length inverts its data. Every ``scan_out`` is
driven by its own buffer at the pin. In the ``shift`` mode both clocks run
at 10 ns with ``test_mode`` and ``scan_en`` at 1, and the reset
synchronizers are bypassed. In functional operation ``test_mode`` and
``scan_en`` must be held at 0.

Views and estimates
===================

``make handoff`` builds the views of both revisions, and ``make views``
those of one results folder: the routed
database, GDS, LEF abstract, Liberty timing models at the slow and fast
corners, the gate netlist, SPEF at both corners, SDC for the ``func`` and
``shift`` modes and the pin-order file, and reads each back with the tool
that consumes it. The following figures are estimates and must be treated
as such:

* every SRAM delay, because the kit's SRAM views are typical only and are
  derated by 10% at every corner, so the Liberty models' arcs through the
  SRAMs are estimates too,
* the Liberty models' hold, because they carry the late clock-to-output
  only, which reads about 16 ps optimistic against flat timing at the fast
  corner on the path from ``clk`` to ``l1_valid`` of run 11,
* the SPEF of the fast corner, which is the slow corner's extraction,
  because the kit's extraction rules have one corner,
* power and static drop, which rest on the SRAM views' power and on the
  switching activity of a simulated workload.

Flat timing of the top with the block's netlist and SPEF is exact within
those limits and should be preferred for the ports.
