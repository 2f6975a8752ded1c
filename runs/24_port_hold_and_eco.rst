..
   ==========================================================================
   24_port_hold_and_eco.rst
   Scan-enable repair, port hold, ECO with a plain route
   ==========================================================================

=============================================================
Run 24: scan-enable repair, port hold and the plain-route ECO
=============================================================

1. Run
======

Run 24 rebuilt run 21's clone from the tree step on. Commit ``e1f6396``
lifts the scan enable's case for one design repair at the tree step, gives
the global-route step's design repair a 10% margin, and adds hold delays on
port inputs after that step's timing repair (design review DR-33, DR-34).
``make cts`` and the flow's ``grt`` target ran on seven threads. The first
global route ran the port-hold rounds on the worst thousand hold endpoints
of the whole design, which were internal ones, so commit ``0c6def1`` takes
the ports' own paths and the global route was run again. ``make signoff
NUM_CORES=12`` of commit ``96d427b`` then carried the build on from
detailed routing (section 3). Its sign-off left three items (section 4).
The timing ECO of commit ``f12e50d`` then ran on the routed database in
``make signoff``, and its router broke the routes of untouched nets and
crashed. Commit ``de01f3b`` keeps the extraction out of the sessions that
write a database for the router, and commit ``2d28198`` reroutes the nets
of two pins on which the second attempt stopped. The third attempt routed
with no marker, and ``make signoff`` signed it off (sections 5 and 6).
The pending rows of slack and electrical were taken out before that
sign-off (commit ``b017d46``).

Before the ECO, a start of commit ``d0bde36`` was stopped
in the global-route step, because that commit had changed a file of the
step's content stamp. The file was put back unchanged in ``f12e50d``, and
the stamp was written again by hand with its content and a date before
the step's database, so that make kept the global route of section 2.

The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Clock tree and repair             8.1 min    75 buffers on 40 nets in the lifted repair, 4,615 hold buffers
Global route and repair           21.9 min   no overflow, setup +15.0 ps, hold +10.0 ps, port hold 20.0 ps
Detailed route                    52.5 min   0 markers after 8 passes, 41.2 GB peak
Fill, report, GDS                 6.3 min
Sign-off (``signoff run -j 12``)  17.5 min   SIGNOFF FAIL, section 4
Timing ECO, edits                 2.8 min    61 cells added, 1 moved
Timing ECO, route                 40.1 min   0 markers after 5 passes, 42.5 GB peak
Sign-off after the ECO            17.9 min   SIGNOFF PASS, section 6
================================= ========== ==============================================

The tree and global-route steps ran on seven threads, the rest on twelve.

2. Tree step and global route
=============================

The lifted design repair at the tree step found 40 slew violations and
inserted 75 buffers in 40 nets. At global route the design repair with its
10% margin found 67 nets and inserted 147 buffers. The port-hold rounds
then read 314 input ports under 40 ps of hold at either corner, and
delayed 212, 28 and 3 ports in three rounds (243 cells), after which every
port read 20.0 ps or more::

   PORT HOLD before     scan_in[0]               worst    18.5 ps
   PORT HOLD after      scan_in[0]               worst    38.9 ps
   PORT HOLD after      scan_in[9]               worst    20.0 ps

The first global route, which took the worst thousand endpoints of the
whole design, delayed 136 ports in four rounds and never saw ``scan_in[0]``
(run 21's miss), because over a thousand internal endpoints lay nearer the
step's 10 ps margin.

3. Detailed route
=================

The markers at the end of each pass were 28,474, 3,816, 2,448, 124, 7, 1,
1 and 0. The route took 52.5 minutes against run 21's 69.4.

4. Sign-off before the ECO
==========================

``signoff run`` gave::

   SIGNOFF FAIL geoduck_res (not signed off): 25 passed; failed: drc;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are given in the following table, beside run 21's.

=============================== =========================== ===========================
Figure                          Run 21                      Run 24 before the ECO
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     +10.1 / +161.4 / +214.8 ps  +6.0 / +137.6 / +200.5 ps
Hold, worst (SS / TT / FF)      +11.3 / +5.5 / -0.5 ps      +10.5 / +4.4 / -1.9 ps
Hold misses at FF               1, ``scan_in[0]`` to an SI  5, SRAM ``wd_in`` pins
Slew over 0.32 ns at SS         24 pins, 0.530 ns worst     14 pins, 0.565 ns worst
DRC                             0 markers                   2 ``M6.W.3`` markers
Port-register skew (SS)         19.7 ps                     19.0 ps
Clock-pin slew (TT)             46.3 ps                     45.1 ps
Static drop, VDD / VSS          1.66% / 1.50%               1.66% / 1.50%
=============================== =========================== ===========================

The port inputs now pass hold at every corner: the worst port path is
``scan_in[14]`` at +4.4 ps at TT. The five misses at FF, up to -1.9 ps,
are SRAM data inputs of ``u_source_delay`` and ``u_temporal_out``, which
the step's 10 ps margin had left at 10 ps.

The tree step's repair did not buffer the scan-enable tree's upper nets:
the port buffer at x = 2.3 um still drives the two level-2 buffers at
x = 111 and 393 um directly, and eleven tree inputs read up to 0.565 ns
at SS. Why that repair, with the case lifted and the placement estimate
of the same session, left these nets alone was not found. The other three slew
misses are the L-2 pins of run 21 (``u_back/u_l2_output/_08980_/A``,
``index_3_q[6]`` SI and ``select_step_q[11]`` QN), up to 0.337 ns.

The two DRC markers lie on one M6 piece of ``clock_level_3_6_net`` of the
``clk`` tree's top part, 256 nm long and 64 nm wide: the top part's rule
gives M6 double width, and the deck allows no even multiple of the 32 nm
width. Of the rule's nets, only this piece was drawn at double width.

5. Timing ECO
=============

The ECO stage routes with one plain detailed route over the routed wires
instead of holding the other nets as special wiring (design review DR-35).
Its edit session read the same worst hold as sign-off::

   ECO before   slow  setup worst      5.4 ps
   ECO before   fast  hold  worst     -1.9 ps  TNS      -5.2 ps      6 endpoints under 0
   ECO 24 endpoint hold delays
   [INFO RSZ-0034] Found 30 slew violations.
   [INFO RSZ-0038] Inserted 34 buffers in 30 nets.
   ECO 62 cells changed: 61 new, 1 moved
   ECO clock_level_3_6_net loses its double width
   ECO 119 nets touched, 58 wires destroyed

The first ECO route, of ``f12e50d``, read the database that the edit
session had written after extracting it. Its first pass reached 1,164,309
markers at 30% and 2,539,358 at 80%, with 10,225 connectivity breaks on
nets that no edit had touched (``scan_in[6]``, leaf nets of the ``clk``
tree), and ended on signal 11 at 46.0 GB after 1,077 s. The trial route
of run 21's revision, on a database that no session had extracted, had
751 markers after its first pass. With the extraction in a session of its
own (``flow/eco_extract.tcl``) and the edits timed on its SPEF, the second
ECO route, of ``de01f3b``, read 1,486 and 382 markers after its first two
passes, and then stopped with DRT-1231 on two pins of nets that no edit
had touched (``u_back/u_l2_output/select_step_q[14]`` SI and
``g_quantizer[2].u_quantizer/carry_q[12]`` D) after 1,847 s, 42.0 GB at
peak. Commit ``698acbe`` runs pin access ahead of the route and takes the
wires off every net with a pin that has no access point, and ``make
signoff`` ran the ECO a third time.

The third ECO route (``2d28198``) passed the point where the second had
stopped, and its markers fell 1,486, 382, 359, 5 and 0 in five passes
(2,379 s, 42.5 GB at peak). The ECO's own extraction after the route
read::

   ECO after    slow  setup worst      5.1 ps
   ECO after    slow  hold  worst     25.1 ps
   ECO after    fast  setup worst    200.1 ps
   ECO after    fast  hold  worst      5.2 ps

6. Sign-off after the ECO
=========================

``signoff run`` on the final database after the ECO gave::

   SIGNOFF PASS geoduck_res: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures are given in the following table.

=============================== ===========================================================
Figure                          Run 24 after the ECO
=============================== ===========================================================
Setup, worst (SS / TT / FF)     +5.2 / +136.9 / +200.3 ps; at SS ``l2_ready`` to
                                ``u_back/u_l2_output/u_link/out_data[34]`` D
Hold, worst (SS / TT / FF)      +25.1 / +14.9 / +5.2 ps; at FF ``held_q[150]`` to the
                                ``wd_in[150]`` pin of ``u_temporal_out`` bank 1
Slew, capacitance, port buffers no pin over at any corner in either mode
DRC, routing, LVS               0 markers of the deck in 171 windows, routing and LVS pass
Port-register skew (SS/TT/FF)   19.0 / 14.0 / 12.4 ps against 44.4 ps
Clock-pin slew (TT)             45.1 ps against 60 ps
Static drop, VDD / VSS          1.66% / 1.50% against 2%
Power (TT, workload)            100.8 mW, 63.6 mW of it in the SRAM macros
Cells, utilization              106,100 cells, 52.9% of the core
=============================== ===========================================================

``runs/signoff.csv`` holds the figures of this sign-off (``--record``).

7. Not checked
==============

The I/O revision was not built on run 24, so neither its sign-off nor the
hand-off views (``make handoff``) were run. The coefficient outputs were
not timed at 470 ps on run 24 (run 21: +160.2 ps at SS). The own scripts of ``make check-placed`` and ``make check-routed`` all passed on run 24's databases (SLVT 1.3% of 106,100 cells, port-register spread 24.8 ps at SS and 13.8 ps at FF, scan shift simulation of 16 chains, four-state check); ``make signoff`` was stopped in the revision's edit session that follows them. The
global-route step's content stamp was written by hand once (section 1), so
run 24 is not yet the build of a clean checkout. The reason why extraction
in the edit session broke the ECO's route, and why the tree step's lifted
repair left the scan-enable tree's upper nets alone, was not found. The
two pins of ``flow/eco_reroute.txt`` are named for run 24's database, and
another build may stop on other pins.
