..
   ==========================================================================
   17_clock_grid_global_route.rst
   Designed clock tree and new grid taken to global route
   ==========================================================================

=====================================================
Run 17: designed clock tree and new grid, global route
=====================================================

1. Run
======

Run 17 judges the flow of commit ``2cadf3e`` at global route, before any
full run carries it. It starts from the placed database of run 12 with the
grid of run 14 built on it (``pdngen -ripup``, then ``flow/pdn.tcl``), and
runs the flow's tree step and global route step on four threads::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=<copy> \
       NUM_CORES=4 do-4_1_cts do-4_cts do-5_1_grt

It ran beside the detailed routing of run 12 at a lower priority.

2. Results
==========

The tree step gave the figures of run 13 again, as the tree is built
deterministically from the same database: setup +15.05 ps and hold
+10.0 ps against the flow's margins, with 829 hold buffers. Global routing
ended without overflow after 16 extra iterations, against 18 on run 12's
tree and grid. The congestion report is given below::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              938270        295125           31.45%             0 /  0 /  0
   M3             1476769        425171           28.79%             0 /  0 /  0
   M4             1392679        283949           20.39%             0 /  0 /  0
   M5             1569074        240126           15.30%             0 /  0 /  0
   M6             1293451        207024           16.01%             0 /  0 /  0
   M7             1305869         79210            6.07%             0 /  0 /  0
   Total          7976112       1530605           19.19%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 1066808 um

The denser M5 straps of run 14 take 4.5% of M5's routing resource (1,643,858
in run 12, 1,569,074 here), and M5 demand stays at 15% of what is left.
The two runs are compared in the following table.

================================ ============== ==============
Figure                           Run 12         Run 17
================================ ============== ==============
Extra iterations to no overflow  18             16
Global route wire                1.076 m        1.067 m
M5 resource                      1,643,858      1,569,074
Slew repairs after routing       144 nets       114 nets
Pin access                       1,189 s        719 s
================================ ============== ==============

3. Failure
==========

The step then stopped in the legalization that follows the slew repair::

   [INFO DPL-0034] Detailed placement failed on the following 1 instances:
   [INFO DPL-0035]  u_back/u_candidates/wire29027
   [ERROR DPL-0036] Detailed placement failed.

One of the 205 buffers that ``repair_design`` placed on a long net found no
free site within 27 um, the legalizer's window. The flow writes no database
on this error, so the buffer's location was read in a repeat of the step,
described below. Run 12's grid, tree and repair legalized 144 such
repairs without a failure. The next run of the flow must reach this point
with the buffer's location reported (for example from a pre-legalization
hook) before detailed routing is started.

The step was repeated on the same tree-step database and thread count,
with a hook that reports the buffer and legalizes again with a wider
window. The result was the same buffer, at (427.19, 138.78) um on the
core's top row, over TIN1 and TOUT0, which abut into a block 66.5 um
wide. The nearest free site lay about 30 um west, outside the default
window of 500 sites and 100 rows::

   REPRO before: wire29027 at 427.194 138.78
   [INFO DPL-0005] Max displacement: +/- 1111 sites horizontally, +/- 222 rows vertically.
   Diamond Move Failure:              0
   max displacement           33.4 u
   REPRO after: wire29027 at 394.038 138.51

The global-route step's legalizations now use a 60 um window
(flow/route_pre.tcl), past the middle of the widest macro block.

4. Not checked
==============

Timing after global route, the hold and setup repair of the step, and
detailed routing were not reached. The static drop of the new grid on the
new outline needs a routed database and was not measured here.
