..
   ==========================================================================
   15_eco_route.rst
   Routing of the timing ECO on the run 11 database
   ==========================================================================

===========================================
Run 15: routing of the timing ECO of run 11
===========================================

1. Run
======

Run 15 looks for the reason why the timing ECO of run 11 did not route,
and changes ``flow/eco_route.tcl`` so that only the changed nets are
routed. The ECO stage ran on four threads as the density fill step's
hook, in a copy of the build folder::

   make -f $FLOW_HOME/Makefile DESIGN_CONFIG=flow/config.mk \
       WORK_HOME=<copy> NUM_CORES=4 \
       POST_DENSITY_FILL_TCL=flow/eco_step.tcl do-6_1_fill

On the run 11 database (``5_route.odb``, with fill cells) the edit session
made the edits of run 11 again: 3 port buffers, 10 port-input delay
buffers and the repair's buffers, 235 new cells and 12 resized, with 485
nets touched. It took 478 s with a peak of 4.3 GB, and its reports equal
those of run 11 (section 5). The routing session was tried on that
database and on the ORFS ``gcd`` example built for ASAP7 with the same
corners, where the same edit session inserted 6 hold buffers. The
``gcd`` trial used a 900 ps clock and a hold margin of 47 ps, so that
setup repair stayed out and a handful of buffers went in. The whole block
ran beside the full build of run 12, in at most 14 GB.

2. Cause
========

The detailed router routes every net that has global-route guides, from
its guides, and keeps the wires that the net already has. The routed
database carries the guides of ``5_1_grt.odb`` on every net (1,043,194),
and ``global_route -end_incremental`` only adds those of the changed nets,
so the database that ``eco_route.tcl`` read had 1,044,284 guides, 115,746
wired nets and 511 nets without wires. The second session of run 11
therefore routed the whole block again. Its figures against the full
route of run 11 are given in the following table.

========================== ================= =====================
Figure                     Run 11 full route Run 11 ECO, session 2
========================== ================= =====================
Guides read                1,043,194         1,044,284
Track assignment, wires    810,115           811,027
Memory at 10% of pass 0    18.2 GB           24.6 GB
Memory at 20% of pass 0    26.7 GB           37.4 GB
Markers at 30% of pass 0   6,532             1,209,829
========================== ================= =====================

The ``gcd`` trial shows the same on a small scale. After 6 hold buffers,
with 12 nets opened, the unchanged ``eco_route.tcl`` read all 3,272
guides and laid out as many tracks as the full route (2,567 wires against
2,541), and its first pass ended with 6,555 markers where the full route
had 90. The router then reported ``checkConnectivity break`` on 37 nets,
listing the old wires as objects not visited, and stopped with a
segmentation fault::

   Error: checkConnectivity break, net dpath.a_lt_b$in0\[14\]
   Objs not visited:
   frPathSeg: begin (2511 7947 ) end ( 2925 7947 ) layerNum 6

The edit session of run 11, which routed in the same session, behaved the
same way, with the extracted parasitics on top, so the two failures have
one cause. The other suspects were ruled out. The routing layers come
from the database (M2 to M7 in both), since this OpenROAD refuses
``-bottom_routing_layer`` and ``-top_routing_layer`` (DRT-0509,
DRT-0510). The platform sets no via-in-pin layers, and the fill cells were
out of the database during routing (124,057 components in both sessions).

3. Fix
======

``eco_route.tcl`` now routes only the nets that the ECO opened and their
neighbours, and gives every other net to the router as fixed wiring.
Every signal net without wires is routed. A cell whose signal nets are all
open counts as changed, and every net with an M1 to M3 shape within
0.25 um of such a cell is released as well, its wire destroyed, so that
the new pins can be reached. Clock nets are never released.

Every other net is held. It is made special for the router, with those of
its shapes that lie within 2 um of a routed net's guides copied into a
special wire. Its own wire is detached, its guides are dropped and its
cell pins are disconnected. After routing, the special wires are deleted,
and the wires and pins are put back. Three details of the router force
this form:

- Guides on a special net stop it after pin access with DRT-0218 ("Guide
  is not connected to design").
- Pins left on a special net crash it when it writes its access points
  (SIGSEGV in ``dbITerm::setAccessPoint``), or abort the session just
  after it.
- Held over the whole die, the shapes took it to 12 GB at 10% of the
  first pass on run 11's database.

``detailed_route`` gets the arguments of the flow's ``detail_route.tcl``.
The density fill step erases ``FILL_CELLS`` before its hook runs, so
``config.mk`` hands the list on as ``GEODUCK_ECO_FILL_CELLS``.
``eco_step.tcl`` times each session. Note that a script must not be edited
while a session runs it: OpenROAD reads it as it goes, and the first trial
stopped with STA-0341.

4. Results
==========

On ``gcd`` the new stage routed 77 nets (12 opened, 65 released) and held
443 with 4,088 shapes. The router read 860 guides and reached zero markers
in three passes (55, 1, 0), in 29 s. The whole routing session, with fill
and extraction, took 62 s with a peak of 1.46 GB. Of the 508 nets wired
before routing, 465 kept their wires shape for shape and 43 changed,
against 65 released. The two supply nets are the only special nets after
routing, and 1,353 signal pins are connected, as before. The check for
unwired nets at the end of ``eco_route.tcl`` fails on the edited database
(12 nets without wires) and passes on the routed one. The figures are
given in the following table.

============================ ============= ================= =============
Figure (gcd)                 Full route    ECO, old script   ECO, new
============================ ============= ================= =============
Nets routed                  all           all               77
Guides read                  3,240         3,272             860
Track assignment, wires      2,541         2,567             702
Markers after pass 0         90            6,555             55
Final markers                0             crashed           0
Router time (s)              77            not reached       29
Router peak memory (GB)      1.5           not reached       1.4
============================ ============= ================= =============

The ECO's own timing reports on ``gcd`` are given in the following table,
in ps.

========= ============ ============ ============ ============
Report    Setup SS     Hold SS      Setup FF     Hold FF
========= ============ ============ ============ ============
before    84.8         73.3         363.8        42.3
repaired  84.8         82.4         363.8        47.4
after     84.7         81.9         363.7        47.2
========= ============ ============ ============ ============

5. The whole block
==================

The ECO's reports on run 11's database are given in the following table,
in ps, with the number of failing endpoints in parentheses. They equal
those of run 11.

========= ============ ============ ============ ============
Report    Setup SS     Hold SS      Setup FF     Hold FF
========= ============ ============ ============ ============
before    -10.1 (3)    -11.2 (1)    222.3        -12.6 (13)
repaired  2.2          26.2         209.2        5.2
after     not reached  not reached  not reached  not reached
========= ============ ============ ============ ============

The routing session found 2,562 nets to route (511 opened and 2,051
released around 254 changed cells) and held 113,695. Pin access of all
124,057 cells took 20 to 25 min on four threads in each try. The first
try ran the whole stage through make, and the others ran the routing
session alone on the database that the first one had written. The tries
are given in the following table.

===== ============================== ===============================
Try   Script                         Result
===== ============================== ===============================
1     held nets keep guides and pins DRT-0218 after pin access
2     guides dropped, pins kept,     49,722 guides, 38,061 tracks,
      all shapes                     0 markers and 11.8 GB at 10% of
                                     pass 0, then stopped at 14 GB
3     final script                   1,323,329 shapes held and
                                     500,853 left out, stopped by
                                     hand in pin access at 4.1 GB
===== ============================== ===============================

The detailed routing of run 12 started during the third try, which
lowered the memory left to this work to 5 GB and closed the block to new
routing runs. The third try was therefore stopped before its first pass,
to leave the cores to run 12.

6. Not checked
==============

The ECO has not been routed to the end on the whole block, so its routed
slack, marker count, wire length and peak memory there are not known, nor
whether the router stays under 40 GB. No shape was left out on ``gcd``,
so the 2 um margin around the guides has not been tried in a routing
run, and the shapes left out are not checked against the new wires. No
DRC deck was run on the ``gcd`` result. Whether a clock wire blocks a new
pin on the block, where clock nets are never released, is not known. The 1.2 million markers of run 11
were not sorted by type, because that session wrote no report before it
was stopped.
