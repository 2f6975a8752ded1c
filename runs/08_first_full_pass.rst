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

3. Clock tree
=============

The tree step (``make cts``, 35 min) took the 20 SRAM clock pins off the
tree, built it with BUFx12 cells, hung each SRAM on the nearest register
leaf (3 to 46 um from its driver) and moved the 20 clock gates onto the
register tree (53 buffers of their own tree removed). Setup repair then
took the worst slack from -148.6 ps, on the engine gate's enable, to
-33.8 ps, and hold repair inserted 2,800 buffers for 3,375 endpoints. The
design has 111,744 cells at 53.6% utilization, 665 of them SLVT (0.6%).

At the slow corner with placement parasitics and propagated clocks, the
project's timing read::

   wns max -8.60
   tns max -16.79
   failing endpoints: 7
     -8.6  1  temporal_in_tdata[] -> u_back/u_staging/u_port/out_data[]
     -5.5  4  l2_ready            -> u_back/u_l2_output/u_link/skid_data[]

and at the fast corner 510 endpoints missed hold, all from input ports
into their port registers::

   -42.1 temporal_in_tdata[15] -> u_back/u_staging/u_port/out_data[15]
   -24.4 temporal_in_tdata[112] -> u_back/u_staging/u_port/out_data[112]
   -23.2 base_tdata[50] -> u_front/u_base_fifo/u_skid/out_data[50]

The input budgets count from the mean register arrival, so every port
register that the tree clocks late loses that much hold. The flow's hold
repair, with both corners in one session, reported these as repaired
within 11.6 ps, which a session with the fast corner alone does not
confirm. The insertion
delay of clk is 690.6 to 862.2 ps (mean 740.7) at SS and 390.8 to 505.1 ps at
FF. ``scripts/port_spread.tcl`` gave::

   PORT SPREAD FAIL clk corner=slow spread=91.7 ps limit=44.4 ps mean=770.5 ps insertion=690.6/740.7/862.2 ps
   PORT SPREAD FAIL clk corner=fast spread=61.9 ps limit=44.4 ps mean=443.3 ps insertion=390.8/419.7/505.1 ps

The worst port register, ``u_back/u_staging/u_port/out_data[15]``, is 92 ps
late behind a leaf buffer that drives 88.7 fF at 134 ps of slew, and the
L-1 and L-2 port registers at the two ends of the block sit 47 ps early and
56 ps late. The port registers therefore need a tree of their own, balanced
as one group as the plan asks, and the leaf loads need capping. The scan
shift check passed on the clock-tree netlist (16 chains, longest 865).

4. Global routing
=================

The first global route reached zero overflow after its extra iterations,
with 1.04 m of wire, and its repair left setup at -9.0 ps. The flow's
antenna step then spent over 35 minutes in ``check_antennas`` on one net
without ending, and was stopped. The ASAP7 technology LEF has no antenna
rules, so both antenna repair steps are now skipped. The net was very
likely ``scan_en``, which the router reported as::

   [WARNING GRT-0281] Net scan_en has a large fanout of 13101 terminals.

The functional SDC holds scan_en at 0, and design repair leaves a constant
net unbuffered, so the net reaches all 13,080 SE pins from its port. The
next run opens scan_en and test_mode to design repair after placement.
For lack of time the global route was then repeated without its repair
steps (``make route SKIP_INCREMENTAL_REPAIR=1``).

5. Detailed routing
===================

Detailed routing started at 01:56 on twelve threads. Its first pass took
50 min and 36.6 GB at its peak, and left 36,240 violations, most of them on
M2 and M3::

   [INFO DRT-0199]   Number of violations = 36240.
   Viol/Layer          M1     V1     M2     V2     M3     V3     M4
   EOL                  0      0   1739      0    267      0    126
   Metal Spacing       27      0    740      0   1459      0    248
   Short                0      2   2815     87    628     21    399
   eolKeepOut           0      0  10407      0   1048      0    795
   Total wire length = 860574 um.

The second pass had brought the count to 26,131 at 30% when this record
was written. The run then had no routed database, GDS or sign-off run. At
this rate detailed routing alone takes well over two hours, so the next run
needs the routing resource on M2 and M3 eased (global-route layer
adjustments, or a lower placement density in the crowded zones) before it
is started again.

6. Changes for the next run
===========================

The antenna steps are skipped from now on. A hook that opened scan_en and
test_mode to design repair after placement gave scan_en a buffer tree on
the global placement of this run, but in a full ``.ci/run`` of the flow
(commit ``44aa0f5``) the scan trace failed on the placed netlist::

   TRACE ERROR SE of \u_back/u_candidates/read_bank_q[0]$_DFFE_PP_ comes from too deep, not scan_en

because repair had left a buffer whose input and output are the same net::

   BUFx16f_ASAP7_75t_R load_slew24787 (.A(net24773),
    .Y(net24773));

The hook was withdrawn (commit ``d1df3a4``), and scan_en stays unbuffered
until a buffer tree is built for it some other way.

7. Not checked
==============

Timing after the clock tree was read with placement parasitics only. The
shift mode was not timed. Nothing after global routing was measured.
