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
Fill, final report, GDS           about 10 min
Whole sign-off                    32 min     23 checks passed, see section 2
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

The whole sign-off ran as part of ``make signoff`` (``signoff run
signoff/geoduck_res.toml -j 10 --out build/signoff/full --record``). Its
verdict line was::

   SIGNOFF FAIL geoduck_res (not signed off): 23 passed; failed: rtl; open: ir, slack, clocks, electrical

The RTL comparison passed its seven own items. It was counted as failed
only because ``signoff/pending`` still listed it, and sign-off asks for a
row whose check passes to be removed (``nothing fails under the pending
row geoduck_res:rtl: remove the row``). The synthesis of commit ``acf85a3``
thus closes the register pairing fault of run 11. The open checks are
given in the following table against run 11.

=========== =================================== ===================================
Check       Run 11                              Run 12
=========== =================================== ===================================
setup       -10.1 ps at SS (3 endpoints)        +1.3 ps at SS, +201.8 at TT,
                                                +250.6 at FF
hold        -12.1 / -11.1 / -13.1 ps            -42.0 / -38.7 / -40.1 ps
            at SS / TT / FF                     (72 / 147 / 247 endpoints)
port skew   77.0 / 65.3 / 58.9 ps               61.8 / 55.0 / 50.8 ps
clock slew  96.7 ps at TT on 25 pins            99.3 ps at TT on 28 pins
electrical  4.42 ns on 1,341 pins               0.64 ns on about 600 pins
ir          4.09% VDD, 2.77% VSS                3.92% VDD, 2.08% VSS
            (46 mW of SRAM power added)         (the SRAM views' power alone)
power       146.7 mW                            100.6 mW
cell area   15,077 um\ :sup:`2`                 15,010 um\ :sup:`2`
=========== =================================== ===================================

The worst hold paths run from ``temporal_in_tdata`` into the staging
port's new register ``beat_data``, and from ``scan_in`` ports, which the
tree of run 11 clocks late. Every hold miss is on a port input. The skew and
the clock slew are the same tree's, and the designed distribution of run
13 answers both. The electrical misses are new: tie-high cells of up to 142
loads in the eight quantizers of the L-2 output, where a constant input of
the quantizer module is kept as logic by hierarchical synthesis, and three
``scan_in`` ports that meet their chains without a buffer. The stitch now
buffers every scan port. The drop on VDD sits at (424.7, 51.0 um), on the
first VDD followpin above the CAND macros, where the grid of run 11 lost
its stacks (run 14). The dead skid entry of run 11's electrical report is
gone, and so is its constant net.

The own scripts ran on the final database. The floorplan and scan-target
check passed with the script of commit ``b833d37`` (die 4.0000:1, 79,456
um\ :sup:`2`, 53.8% after routing, 16 chains, longest 856 flops). The copy
in the checkout of run 12 still held the core to 4:1 and failed it at
4.095, which the fixed outline makes the expected figure. The SLVT share is 1.6%
(1,800 of 113,608 cells). The port-register spread script, with the flow's
extraction, read 53.0 ps at SS (fail) and 37.8 ps at FF (pass), mean
arrivals 637.5 and 374.3 ps, and ``reg_clk`` 2.5 and 2.6 ps. The chain
trace and the scan shift simulation of ``6_final.v`` passed (16 chains,
longest 856 flops, 12,948 flops), and so did the four-state check.
``make signoff`` therefore ended with status 2.

The coefficient outputs, repaired against 470 ps in the flow, were timed
with OpenSTA on the final database and the flow's extraction at SS under
``COEFFICIENT_OUTPUT_DELAY=470``. The worst is ``l2_refresh`` at +93.7 ps,
then ``l2_last`` at +127.0 ps.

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

The tie-high nets of the quantizers were found in the slew report and not
yet traced to the RTL input that holds them constant. The
detailed route of the revision and the timing ECO were not run on this
database.
