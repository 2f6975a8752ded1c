..
   ==========================================================================
   13_clock_distribution.rst
   Designed distribution of clk, judged at the tree step
   ==========================================================================

=====================================
Run 13: designed distribution of clk
=====================================

1. Run
======

Run 13 replaces the tree builder's tree of ``clk`` by a placed top part
(``flow/clock_top.tcl``) with local trees below 16 taps, which are padded
to one arrival (``flow/clock_balance.tcl``). It takes the placed database
of run 12 (fixed outline, core 559.44 x 136.62 um, RTL of commit ``37ac40b``)
through the tree step alone, with the flow of commit ``5e89283``
and the changes of this run (``make do-4_1_cts`` on two threads, 24 min
with timing repair). It is judged there, with placement parasitics and
clock wires estimated on M5. It was neither routed nor signed off. Trials
before it ran in sessions of their own, without timing repair, on the same
database and on that of run 08.

2. Cause
========

The tree of run 11 reached the middle of the core at 261 ps, and its east
branch ran 70 ps behind its west branch. The port registers lie along the
whole length, so their spread followed that difference (run 10, section
2). The tree builder balances only the sinks of one root and has no target
across roots, and none of the ways of hanging port registers on its tree
converged.

3. Fix
======

A buffer beside the west pin drives a spine of two segments to the middle
of the core, and a binary tree runs from there to 16 tap buffers. All 33
buffers are BUFx12f in LVT, placed FIXED in the one band of full-length
rows between the line-buffer macros and the north macros. Registers and
clock gates go to the tap whose sixteenth of the core width holds them.
The tree builder is given the tap nets, the gated nets and ``reg_clk`` as
roots (``-clk_nets``) and builds with BUFx12 in LVT. The taps are then
padded at their inputs with BUFx2 in LVT up to the latest tap, measured at
both corners. The clock gates are hung by arrival on nets of their tap or
above it, each SRAM clock pin gets a BUFx4f of its own fed from a tree net
chosen by arrival, and the taps are padded once more. Some lines of the
log::

   CLOCK 6 rows at 88.29 to 89.91 um, M6 gap 84.20 to 88.93 um
   CLOCK 5894 sinks moved to the taps
   CLOCK 37 roots given to the tree builder
   BALANCE round 2: 47 pad buffers, 19.9 ps late and 9.6 ps early each
   GATE 20 gates moved, 27 buffers of their tree removed, register mean 538.9 ps
   BALANCE target late 538.7 ps, early 311.5 ps

Timing repair after the tree met its own margins in the flow's two-corner
session. Setup ended at +15.1 ps against the 15 ps margin, with 862 cells
resized and 30 buffers inserted, and hold at +10.0 ps against its 10 ps
margin, with 829 hold buffers. The worst setup path before repair was the
enable of the ``engine_clk`` gate (-119.4 ps, against -234.2 ps in run
10), because that gate is hung 211 ps ahead of its registers to make up
for its own branch.

4. Result
=========

The tree is compared with that of run 11 in the following table. Both are
read at the tree step (run 11 from its ``4_cts.odb``, run 13 from its
``4_1_cts.odb`` after repair), by ``scripts/port_spread.tcl`` at each corner
alone and by a session of the same setup for the slew. The TT figures come
from the same script given the TT Liberty files in ``CHECK_LIBS``, whose
report still names the corner slow. Run 11's tree stands on the outline of
run 08. Its sign-off figures after routing were
77.0, 65.3 and 58.9 ps of spread and 96.7 ps of slew.

=================================== ================== ==================
Figure                              Run 11 tree        Run 13
=================================== ================== ==================
Port-register spread SS             91.7 ps            19.0 ps
Port-register spread TT             72.2 ps            13.4 ps
Port-register spread FF             61.9 ps            12.7 ps
Port-register mean SS / FF          770.5 / 443.3 ps   543.6 / 355.8 ps
Insertion min / max SS              690.6 / 862.2 ps   496.9 / 603.4 ps
Insertion min / max FF              390.8 / 505.1 ps   321.0 / 387.5 ps
Worst clock-pin slew TT             140.0 ps           42.0 ps
Clock pins over 60 ps at TT         35                 0
Clock buffers of clk                1,346              1,430
=================================== ================== ==================

Some lines of the reports::

   PORT SPREAD PASS clk corner=slow spread=19.0 ps limit=44.4 ps mean=543.6 ps insertion=496.9/541.6/603.4 ps
   PORT SPREAD PASS clk corner=fast spread=12.7 ps limit=44.4 ps mean=355.8 ps insertion=321.0/351.7/387.5 ps
   PORT SPREAD PASS reg_clk corner=slow spread=1.2 ps limit=250.0 ps mean=91.0 ps insertion=89.1/90.5/92.1 ps

The latest port registers are those of the staging port (``temporal_in``,
+19.0 ps at SS). The latest sinks of all are SRAM clock pins, so they set
the insertion maximum. The worst clock-pin slew at TT is on the SRAM clock pins
(42.0 ps), and every register pin is below it. ``reg_clk`` keeps the tree
builder's tree, since its port registers spread by 1.2 ps against 250 ps.

The mean register arrivals of the taps after padding are given in the
following table, at each corner alone (late arrivals), with x at the tap
buffer. Taps 0 to 7 lie west of the middle.

=== ========= ========= ==== ========= =========
Tap x (um)    Registers Pads SS (ps)   FF (ps)
=== ========= ========= ==== ========= =========
0   19.2      331       4    548.3     354.2
1   54.1      1037      2    534.7     348.3
2   89.1      837       0    545.7     357.8
3   124.0     811       0    537.1     352.7
4   159.0     307       1    546.7     354.9
5   194.0     73        3    540.5     347.6
6   229.0     97        4    542.1     350.7
7   263.9     58        6    551.6     354.6
8   298.9     126       5    544.7     351.2
9   333.8     283       2    552.3     357.5
10  368.8     606       3    545.0     357.5
11  403.8     482       2    543.7     352.4
12  438.8     2         5    534.6     348.5
13  473.7     149       4    550.1     355.1
14  508.7     306       0    530.5     349.4
15  543.6     383       2    549.3     359.6
=== ========= ========= ==== ========= =========

The west taps average 543.3 ps at SS and 352.6 ps at FF, and the east
taps 543.8 and 353.9 ps. After the second pass 43 pads remain, against 47
after the first.

5. Not checked
==============

The tree was not routed, so neither the routability of the non-default
rule nor the layers that the router gives the top part were seen. Every
figure uses placement parasitics, and the nets of the top part are
estimated on M5, whose resistance per micron is that of a single-width
wire and above that of M6. The layer range of clock nets is left to the
routing stage as before. Timing after repair was read only from the
flow's own two-corner report. The scan trace of ``tests/scan`` and the
equivalence of the netlist were not run on the new database, although the
change adds only buffers on clock nets.

The pads are 20 ps steps at the slow corner, so the taps stand within
about 10 ps of the target rather than on it. The SRAM clock pins arrive
24 to 62 ps after the register mean at the slow corner, because the choice
of their feed net estimates the wire at 0.2 ps a micron. Tap 12 lies
between macro columns and holds 2 registers. The buffer trials of section
4 of the plan draft ran on the placed database of run 08, not on that of
the fixed outline.
