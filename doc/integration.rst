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

``rst_n`` and ``reg_rst_n`` are asynchronous active-low inputs with the
minimum low times of the interface specification, section 6. Both clocks
must run while either reset is low.

The block keeps no position in its streams over ``rst_n``. When ``rst_n``
is applied without a reset of the DMA fabric, the fabric must still drop
its partly sent tiles and restart the source, base and temporal in streams
together at the first tile of a plane, and the receivers of the L-1, L-2
and temporal out links must discard their partial tiles. Software writes
the registers again and sets ``CTRL.ENABLE`` after the fabric has
restarted.

Port budgets
============

The port budgets are counted from the mean clock arrival at the port
registers, and every stream port is registered next to its pin. The budgets
are given in the following table.

============================================ ======== ========= ==========
Ports                                        Clock    Input     Output
============================================ ======== ========= ==========
``source_*``, ``base_*``                     clk      355 ps
``temporal_in_*``, ``temporal_out_*``        clk      400 ps    400 ps
``l1_*``, ``l2_*``                           clk      355 ps    355 ps
``reg_*``                                    reg_clk  2.0 ns    2.0 ns
============================================ ======== ========= ==========

The coefficient outputs are built to meet 470 ps as well, which the planned
top-level revision requires. That revision also moves ``temporal_out_*`` to
the east edge, and it is delivered as a separate ECO of the routed block.

Streams
=======

The three input streams must be able to flow independently: a DMA engine
that holds the temporal stream until the source stream of the same tile has
finished will deadlock the block. The base stream may run up to 256 beats
ahead of the source, and the temporal stream up to 256 beats ahead of the
L-2 stage. At ``LANES`` = 4 the block takes one source beat every two cycles,
which codes 8K 4:2:0 pictures at 71 frames a second, enough for 8Kp60.

Test
====

Sixteen scan chains are brought out on ``scan_in[15:0]`` and
``scan_out[15:0]``. Chains 0 to 14 are clocked by ``clk`` and chain 15 by
``reg_clk``. In the ``shift`` mode both clocks run at 10 ns with
``test_mode`` and ``scan_en`` at 1, and the reset synchronizers are bypassed.
In functional operation ``test_mode`` and ``scan_en`` must be held at 0.
