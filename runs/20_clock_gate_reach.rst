..
   ==========================================================================
   20_clock_gate_reach.rst
   Reach of the clock-gate step: runs 20, 21 and 22 to global route
   ==========================================================================

=====================================================
Runs 20 to 22: reach of the clock-gate step
=====================================================

1. Runs
=======

Three clean clones, each with an empty ``build/``, ran ``make cts`` and the
flow's ``grt`` target, so that each stage was made by make from committed
files. Runs 20 and 21 ran side by side on seven threads each, run 22 on
three threads beside run 21's detailed route.

=== ================= ================================================ =========
Run Commit            Clock-gate reach (``flow/clock_gates.tcl``)      Threads
=== ================= ================================================ =========
20  ``1579188``       120 um from the candidate net's driver           7
21  ``a9623e6``       60 um                                            7
22  ``a9623e6`` + 1   70 um (not committed)                            3
=== ================= ================================================ =========

Run 20 repeats the commit of run 18's last global route with the tree's
double-width wires on M6 and M7 only (design review DR-30). Its tree step
and global route repeat run 18's figures (setup +15.05 ps, hold -0.14 ps
at the tree step; 0 overflow, 1.011 m of wire, 111 slew buffers, 163 setup
and 367 hold buffers at global route).

The stages before the clock tree took the same time in runs 20 and 21:
synthesis 2.8 min, floorplan 1.5 min, global placement 5.2 min, repair and
detailed placement 8.5 min, clock tree 6.4 min and global route with its
repair 17.7 and 18.9 min.

2. Cause
========

The clock-gate step (``flow/clock_gates.tcl``) hangs each gate of the RTL
on the register-tree net whose arrival plus 0.2 ps a micron of wire comes
nearest the arrival that the gate's registers want. In run 20 it hung the
L-2 output's engine gate, which clocks 1,531 registers, on
``clock_level_2_3_net``, 88 um from that net's ``BUFx12f`` at
(491.2, 88.6) um, and the gate's clock pin read the worst clock-pin slew
of the block at TT, against 60 ps::

   run 20, 4_cts.odb, placement parasitics, TT Liberty
   ENGINE_GATE_SLEW 57.8 ps on clock_level_2_3_net
   run 20, 5_1_grt.odb, global-route parasitics, TT Liberty
   ENGINE_GATE_SLEW 68.9 ps on clock_level_2_3_net
   SLEW 52.1 u_back/u_l2_stage/source_1_q[39]$_DFF_P_/CLK   (next worst pin)

The other 20 gates hang at most 68 um from their net's driver; the window
storage gate, 68 um from the level-3 buffer of ``clock_level_3_2_net``,
is not among the ten worst pins (all at or over 42.5 ps) of run 20's
global route.

3. Results
==========

The figures are the flow's own (setup and hold after its repairs), the
project's ``scripts/port_spread.tcl`` at SS and FF on ``4_cts.odb``, and
an OpenSTA session on the TT Liberty files with placement or global-route
parasitics for the clock-pin slew.

=========================================== ============== ============== ==============
Figure                                      Run 20         Run 21         Run 22
=========================================== ============== ============== ==============
Engine gate's net, distance                 level 2, 88 um level 3, 54 um level 3, 54 um
Engine gate's net arrival (SS)              328.4 ps       351.0 ps       351.0 ps
Storage gate's net, distance                level 3, 68 um tap 4, 50 um   level 3, 68 um
Storage gate's net arrival (SS)             354.5 ps       418.4 ps       354.5 ps
Port-register spread SS / FF, tree step     15.1 / 11.8 ps 17.1 / 13.1 ps not run
Engine gate slew TT, tree step              57.8 ps        27.7 ps        not run
Engine gate slew TT, global route           68.9 ps        30.5 ps        not run
Worst clock-pin slew TT, global route       68.9 ps        52.1 ps        not run
Hold buffers, tree step / global route      16 / 367       4,614 / 102    4,661 / 367
Flow's hold at the tree step                -0.14 ps       +10.00 ps      +10.00 ps
Flow's setup / hold after global route      +15.0 / +10.0  +15.0 / +10.0  +15.0 / +10.0
Overflow after global route                 0              0              0
Cells after global route                    105,497        105,663        105,642
=========================================== ============== ============== ==============

At 60 um the engine gate hangs on ``clock_level_3_6_net``, 54 um from its
driver, and its clock-pin slew halves. The net arrives 22.6 ps later, and
with 34 um less wire the gate's registers are clocked about 16 ps later
than in run 20. The tree step's hold repair then placed 4,614 buffers on
paths into those registers, against 16 in run 20, whose hold repair ended
at -0.14 ps and left the rest to global route (367). The port-register
spread stays well inside 44.4 ps.

The 60 um reach also moved the window storage gate (1,200 registers) from
``clock_level_3_2_net`` at 68 um to ``clock_tap_4_net``, 64 ps later. Run
22 tried 70 um, which keeps the storage gate on its run 20 net and the
engine gate on run 21's: it placed 4,661 hold buffers at the tree step, so
the storage gate's move is not what costs the hold buffers; the engine
gate's later clock is. Run 22 gained nothing over run 21 and was not
committed. Run 21's commit (``a9623e6``) keeps 60 um, and its build was
carried on to detailed routing and sign-off (run 21 record).

Within 60 um no candidate net comes nearer the engine gate's wanted
arrival than run 21's, or the step would have taken it. A repeater on run
20's 88 um branch was not tried; by the 0.2 ps a micron and a buffer's
delay it would clock the registers about as late as run 21's net, so the
hold buffers are taken as the cost of the slew limit on this gate.

4. Not checked
==============

Runs 20 and 22 were not routed. TT hold and the port-register spread at
TT were not timed at these steps; run 22's spread and slew were not
measured.
