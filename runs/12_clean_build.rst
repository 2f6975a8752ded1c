..
   ==========================================================================
   12_clean_build.rst
   First build by make signoff from a clean checkout
   ==========================================================================

=================================================
Run 12: make signoff from a clean checkout
=================================================

1. Run
======

Run 12 is the first database built in one piece by ``make signoff
NUM_CORES=10`` from a clean clone of commit ``5e89283``, with ``build/`` an
empty folder. Runs 10 and 11 had been made with the flow's single steps on
copies of run 08's placed database, from an older synthesis. Run 12 carries
the fixed 4:1 outline (core 559.44 by 136.62 um, die 563.76 by 140.94 um),
the staging port without its dead skid entry (RTL freeze at ``37ac40b``),
a buffer on every ``scan_out``, the coefficient outputs repaired against
470 ps, a setup margin of 15 ps in the flow, and the synthesis that maps
register arrays as read. Its clock tree and power grid are those of run 11.

The steps took the times in the following table, on ten threads with other
runs beside it.

================================= ========== =========================================
Step                              Time       Result
================================= ========== =========================================
Synthesis                         6.6 min    37,904 um\ :sup:`2` with macros
Floorplan, macros, taps, grid     3.3 min    51.63% of the fixed core synthesized
Global placement                  11.4 min   16 chains of 855 or 856 flops (clk)
Repair and detailed placement     20.0 min   setup +0.05 ps
Clock tree and repair             15.5 min   setup +15.05 ps, hold +10.0 ps, 2,422 hold buffers
Global route and repair           97.7 min   no overflow, setup +15.04 ps, hold +10.0 ps, 1,205 hold buffers
Detailed route                    121.6 min  zero markers, 0.882 m of wire, 37.7 GB
Fill, final report, GDS           FINISH_TIME
Whole sign-off                    SIGNOFF_TIME
================================= ========== =========================================

The slacks of the flow are its own, with placement or global-route
parasitics at the slow and fast corners and its margins of 15 ps for setup
and 10 ps for hold. The detailed router's markers fell 27,785, 3,429,
2,202, 96, 4, 4 and 0 over seven passes. Global routing spent 20 minutes
in pin access and 20 minutes in its 18 extra iterations, and the rest in
setup and hold repair, which worked against 1,145 setup endpoints inside
the margin and 1,038 hold endpoints.

2. Sign-off
===========

SIGNOFF_SECTION

3. Setup path
=============

The worst path of the tree step, which the global-route repair left at
-25.4 ps before it met the margin, runs from the bank select of the
candidate buffer to the L-2 output's read register::

   clkbuf_leaf_394_clk_regs/Y        710.3   launch clock at the register
   u_candidates/read_bank_q[1]/QN    867.3   156.5 ps, fanout 6, slew 168 ps
   u_candidates/place22604/Y        1054.2   BUFx5, fanout 39
   u_candidates/_4779_/Y            1258.9   OA211x2, 150.7 ps
   u_candidates/_4783_/Y            1380.6   NOR2x2, 75 ps of wire ahead of it
   u_l2_output/read_register_q[3]/D 1415.6
   u_l2_output/read_register_q[3]/CLK 1459.2 - 888.8 = 570.4 ps capture clock

Two causes add up. The capture register hangs on the gated ``engine_clk``
of the L-2 output, whose leaves arrive at 570 ps, while the ungated leaf
of the bank select arrives at 710 ps, so the path loses 140 ps to skew.
The bank select then drives the select of the read multiplexer, about 230
loads through an inverter and buffers with long wires, which takes 260 ps from the
register's output to the multiplexer. The designed distribution of run 13
hangs every clock gate by arrival within its tap and holds the taps
together, which removes most of the skew. Duplicating the bank select
register would shorten the fan-out, and is left for a run that shows the
path still binding after the new tree.

4. Not checked
==============

NOT_CHECKED
