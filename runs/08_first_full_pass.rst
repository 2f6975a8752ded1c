..
   ==========================================================================
   08_first_full_pass.rst
   First full pass, placement to sign-off
   ==========================================================================

=====================================
Run 08: first full pass to sign-off
=====================================

1. Run
======

Run 08 is the flow of commit ``05baaff`` from synthesis to GDS on eight
threads. The RTL is that of commit ``e1ad06d``. Synthesis now reads the
SLVT libraries as well, with every SLVT cell marked don't-use, so that only
the repair steps can take them. Run 07, the same flow before SLVT was added,
was stopped in placement repair, which took 20 minutes for 30 passes with
the stock move sequence; the sequence is now unbuffer, Vt swap, size-up,
pin swap and buffer.

.. image:: 08_placement.png
   :width: 800

2. Placement
============

Placement repair took 16 min and left 12 failing endpoints. At the slow
corner, with ideal clocks and placement parasitics::

   wns max -43.69
   tns max -107.30
   worst slack min 5.49
   failing endpoints: 12
     -43.7     3  u_back/u_candidates/read_bank_q[]  -> u_back/u_l2_output/read_register_q[]
      -3.7     1  u_back/u_l2_output/g_quantizer[].u_quantizer/level[] -> u_back/u_update/...sum_q[]
      -3.4     2  u_front/u_filter/up[][]            -> u_front/u_filter/mean[][]

The project's checks on the placed database all passed: 16 complete chains
(864 or 865 flops on clk, 116 on reg_clk, 13,080 scan flops), utilization
52.4%, SLVT share 0.3% (330 of 102,150 cells), and ``signoff run --early``
(sdc, constrained, exceptions, taps).

The figures before and after are given in the following table.

=================================== =========== ===========
Figure at placement                 Run 05      Run 08
=================================== =========== ===========
WNS (ps)                            -283.9      -43.7
TNS (ps)                            -9,534      -107
Failing endpoints                   not read    12
SLVT share                          0%          0.3%
Scan chains                         provisional 16 stitched
=================================== =========== ===========
