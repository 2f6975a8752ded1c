..
   ==========================================================================
   18_designed_tree_build.rst
   Build with the designed clock tree and the new grid
   ==========================================================================

=========================================================
Run 18: make signoff with the designed tree and new grid
=========================================================

1. Run
======

Run 18 is ``make signoff NUM_CORES=12`` in a clean clone of commit
``5f13cbe`` with an empty ``build/``. It is the first build to go past
global routing with the designed ``clk`` distribution of run 13, the power
grid of run 14, the quantizer and dequantizer without their tied-high
enable (RTL freeze moved to ``5f13cbe``) and the 60 um legalizer window of
the global-route step. Global routing stopped once with four overflowing
gcells (section 3). The clone was then moved to commit ``fca5899``, which
changes only ``flow/route_pre.tcl``, and ``make signoff`` was started again
in the same ``build/``. Make's content stamps redid global routing and kept
the stages up to the clock tree, whose inputs are the same in both commits.

Detailed routing did not converge. Its last markers are all on the
double-width wires of the clock tree's top part (section 4), and it was
stopped in its 18th iteration, so run 18 has no routed database, no
sign-off and no revision.

The steps took the times in the following table, on twelve threads, with
other runs beside it until detailed routing.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Synthesis                         6.3 min    94,323 cells, 37,506 um\ :sup:`2` with macros
Floorplan, macros, taps, grid     2.0 min    51.11% of the fixed core synthesized
Global placement                  11.3 min   16 chains stitched
Repair and detailed placement     14.8 min   303 buffers for slew, setup repair on 226 endpoints
Clock tree and repair             13.2 min   setup +15.05 ps, hold -0.14 ps against a 10 ps margin
Global route, first try           26.5 min   four overflowing gcells, stopped (GRT-0116)
Global route and repair           24.9 min   no overflow, setup +15.02 ps, hold +10.01 ps
Detailed route                    176 min    stopped in iteration 18, 26 markers after 17, 40.7 GB
================================= ========== ==============================================

Synthesis has 3,807 cells fewer than run 12's 98,130, and the floorplan
step inserted 312 tie-high cells against 324. The hold multiplexers of the
twelve quantizers and dequantizers are gone with their enable.

2. Clock tree
=============

.. image:: 18_global_route.png
   :width: 700

The picture is run 18's global-routed database, drawn by ``make picture``.
The spine runs east along the middle of the core at y = 89 um, and the one
diagonal line is the level-2 net down to the L-2 output's engine clock gate
beside CAND1.

The tree was judged at the tree step on ``4_cts.odb`` with placement
parasitics, as in run 13, by ``scripts/port_spread.tcl`` at each corner
alone. The clock-pin slew at TT came from a session with the TT Liberty
files and the same parasitics. The results are compared with run 13 (the
same scripts on run 12's placement) in the following table.

=================================== ================== ==================
Figure                              Run 13             Run 18
=================================== ================== ==================
Port-register spread SS             19.0 ps            15.1 ps
Port-register spread TT             13.4 ps            12.2 ps
Port-register spread FF             12.7 ps            11.8 ps
Port-register mean SS / FF          543.6 / 355.8 ps   548.2 / 358.7 ps
Insertion min / max SS              496.9 / 603.4 ps   500.9 / 590.3 ps
Worst clock-pin slew TT             42.0 ps            57.8 ps
``reg_clk`` spread SS / FF          1.2 ps             1.1 / 1.0 ps
=================================== ================== ==================

Some lines of the reports::

   PORT SPREAD PASS clk corner=slow spread=15.1 ps limit=44.4 ps mean=548.2 ps insertion=500.9/545.9/590.3 ps
   PORT SPREAD PASS clk corner=fast spread=11.8 ps limit=44.4 ps mean=358.7 ps insertion=323.5/354.2/383.4 ps
   CLOCK SLEW worst 57.827240 at u_back/u_l2_output/u_engine_gate/u_icg/CLK; pins over 60: 0

The tap means after padding lay between 537.5 and 551.9 ps (late, SS) and
307.6 and 317.2 ps (early, FF) over the 16 taps. The worst clock-pin slew
is on the clock gate of the L-2 output's engine clock, which the gate step
hangs on a level-2 net of the top part, 52 um below the net's driver, with
only one other pin over 45 ps. Its 2.2 ps of room to the 60 ps limit is
thin for routed parasitics.

3. Global routing
=================

The first try ended its 30 extra iterations with four overflowing gcells,
one track each::

   M4              1392679        301241           21.63%             1 /  0 /  1
   M6              1293451        201517           15.58%             1 /  0 /  3
   [ERROR GRT-0116] Global routing finished with congestion.

All four lie at x 386.5 and 396.7 um, y 95 to 104 um, over TIN0 and on
TIN1's west edge, where the staging port's read data leaves TIN1's pins
and crosses TIN0 on M6. The gcells had six horizontal tracks left after
the 0.25 kept back, for seven wires. M4 to M7 were 6%
to 22% used over the whole core, so they now keep back 0.15. The second
try routed with no overflow after 10 extra iterations, in 4.3 minutes
against 12.8, with 1.011 m of wire.

The repair that follows placed 116 slew buffers, 43 of them over macros,
and the 60 um window legalized every one. Setup repair worked on 646
endpoints (174 buffers, 501 cells to another Vt) and hold repair on 206
(138 buffers), against 1,205 hold buffers in run 12. The step took 24.9
minutes against 97.7 in run 12.

4. Detailed routing
===================

The markers at the end of each iteration are given in the following
table.

========= ======= ========= ======= ========= =======
Iteration Markers Iteration Markers Iteration Markers
========= ======= ========= ======= ========= =======
0         29,407  5         50      10        18
1         4,284   6         44      11        18
2         2,832   7         41      15        18
3         230     8         41      16        18
4         71      9         18      17        26
========= ======= ========= ======= ========= =======

From iteration 9 on, every marker is a ``Rect Only`` marker on M4 or M5
(M2 before), on three nets of the clock tree's top part::

   Viol/Layer          M4     M5
   Rect Only            3     15
     12 srcs: net:clock_root_repeater_1_net
      3 srcs: net:clock_level_3_5_net
      3 srcs: net:clock_level_3_2_net

The kit's technology LEF gives M2 to M7 the ``RECTONLY`` property, and
``flow/clock_top.tcl`` routes the top part under a rule of double width
and double spacing on M2 to M7. The markers are corner regions of 24 to
36 nm on these wide wires, which the router did not remove in nine
iterations. The top part's long runs are on M6 and M7, and the markers lie
below them, where the wide wires come down to the buffers. The fix for the
next run is double spacing on every layer and double width on M6 and M7
only, so that M2 to M5 carry wires of default width. It is in
``flow/clock_top.tcl`` from the commit that records this run, and has not
been run.

5. Not checked
==============

With no routed database, sign-off, the own scripts of the final database,
the revision, the hand-off views, the static drop of the new grid on the
new outline and every routed timing figure were not made. The figures of
run 12 remain the latest routed ones. The tree step's slacks are the
flow's own with placement or global-route parasitics at SS and FF; TT hold
was not timed.
