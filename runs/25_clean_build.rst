..
   ==========================================================================
   25_clean_build.rst
   Both revisions built by make signoff from a clean clone
   ==========================================================================

============================================
Run 25: both revisions from a clean checkout
============================================

1. Run
======

Run 25 is ``make signoff NUM_CORES=12`` in a fresh clone of commit
``d64ebc4``, with ``build/`` a link to an empty folder. Its detailed route
was ended by the kernel at 9 minutes (signal 9, out of memory), because
the sign-off of run 24's revision ran beside it. The clone was then moved
to commit ``3159b74``, which changes only the timing ECO's scripts (a
route session that stops with DRT-1231 runs again with the nets of the
pins it names), and ``make signoff`` was started again. By the content
stamps, make carried the build on from the detailed route. The clone was
moved to ``2859f50`` during the detailed route, which changes the
revision's pin-order file and the views' read-back scripts only, before
the revision steps ran.

The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Synthesis to the tree step        24.9 min   as run 24
Global route and repair           20.9 min   no overflow, port hold 20.0 ps, as run 24
Detailed route                    55.4 min   0 markers after 8 passes, 42.1 GB peak
Timing ECO (four sessions)        44.1 min   61 cells added, 1 moved; route 0 markers
                                             after 5 passes, 42.0 GB peak
Report, GDS                       6.0 min
Sign-off (``signoff run -j 12``)  17.9 min   SIGNOFF PASS, section 3
``make check-placed``,            10 min     every script passed, section 4
``make check-routed``
================================= ========== ==============================================

The tree and global-route steps ran on seven threads in run 24 and on
twelve here, with the same results.

2. Detailed route and ECO
=========================

The databases of synthesis, floorplan, placement and the tree step are
byte-identical to run 24's. The global-route database differs in its
bytes, while its log gives the same repairs and slacks. The detailed
route's markers fell 28,474, 3,816, 2,448, 124, 7, 1, 1 and 0 in eight
passes, as in run 24. The timing ECO made run 24's edits::

   ECO before   fast  hold  worst     -1.9 ps  TNS      -5.2 ps      6 endpoints under 0
   ECO 24 endpoint hold delays
   [INFO RSZ-0038] Inserted 34 buffers in 30 nets.
   ECO 62 cells changed: 61 new, 1 moved

Its route rerouted the nets of the two pins in ``flow/eco_reroute.txt``
and did not stop, so the retry of ``3159b74`` was not exercised. Its
markers fell 1,486, 382, 359, 5 and 0 in five passes (2,278 s). The final
database (``6_final.odb``) and netlist are byte-identical to run 24's.

3. Sign-off of the base
=======================

``signoff run`` gave::

   SIGNOFF PASS geoduck_res: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure of its report equals run 24's after the ECO (run 24 record,
section 6): setup +5.2 / +136.9 / +200.3 ps and hold +25.1 / +14.9 /
+5.2 ps at SS / TT / FF, port-register skew 19.0 ps at SS, clock-pin slew
45.1 ps at TT, static drop 1.66% on VDD, 100.8 mW, 106,100 cells.

4. Own scripts of the base
==========================

``make check-placed`` and ``make check-routed`` gave::

   PASS  die_aspect       4.0000 (563.76 by 140.94 um; 4:1 within 0.1%)
   PASS  macro_keepout    0 cells inside the 2 by 2 um halos of 20 macros
   PASS  slvt_share       1.3% (1334 SLVT of 106100 cells; RVT 83247, LVT 21519, SRAM 0, other 0; at most 25%)
   PORT SPREAD PASS clk corner=slow spread=24.8 ps limit=44.4 ps mean=499.2 ps
   PORT SPREAD PASS clk corner=fast spread=13.8 ps limit=44.4 ps mean=331.1 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948
   XCHECK PASS

5. Revision
===========

The revision's edit session repeated run 24's (131 cells added, 24
resized, 1 moved, 318 nets touched; 201 s, 4.5 GB). Its route was held for
seven minutes at its start while the base's release run finished beside
it, and its markers then fell 646, 197, 195 and 0 in four passes (2,181 s,
41.5 GB). Its final database is byte-identical to run 24's revision.

6. Sign-off of the revision
===========================

``signoff run`` of ``signoff/geoduck_res_eco.toml`` gave::

   SIGNOFF PASS geoduck_res_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal those of run 24's revision, apart from the RTL
simulation's run time (run 24 revision record,
section 3): setup +5.9 / +130.2 / +185.4 ps and hold +25.1 / +14.9 /
+5.1 ps at SS / TT / FF, changed share 0.0014, port-register skew 18.9 ps
at SS, static drop 1.43% on VDD and 1.36% on VSS. That drop was computed
with landings drawn for an earlier outline and grid. Checked again with
the base's landings at commit ``c8de836``, the revision's database gives
1.66% on VDD and 1.50% on VSS, as the base (design review DR-36).

``make check-revision`` gave::

   FLOORPLAN CHECK PASS
   PASS  slvt_share       1.3% (1359 SLVT of 106231 cells; RVT 83367, LVT 21505, SRAM 0, other 0; at most 25%)
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (constraints/func_revision.sdc)
   PORT SPREAD PASS clk corner=slow spread=24.8 ps limit=44.4 ps mean=499.2 ps
   PORT SPREAD PASS clk corner=fast spread=13.9 ps limit=44.4 ps mean=331.1 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948

``make signoff`` ended with status 0.

7. Release runs
===============

``signoff run --release`` was run on each configuration after its sign-off
in the same clone, whose ``runs/signoff.csv`` held the figures that the
two sign-offs had just recorded. The results are given in the following
table.

================================= ==========================================================
Configuration                     Result
================================= ==========================================================
``signoff/geoduck_res.toml``      SIGNOFF PASS, 29 passed (the record check among them),
                                  not applicable: frozen, antenna, rebuilt, levels, faults
``signoff/geoduck_res_eco.toml``  SIGNOFF PASS, 30 passed, not applicable: antenna,
                                  rebuilt, levels, faults
================================= ==========================================================

8. Hand-off views
=================

``make views`` of the base and of the revision's results folder, the two
halves of ``make handoff``, wrote every view and every read-back passed,
with the figures of run 24's views (views document, run 24 section).

9. Not checked
==============

The timing ECO's retry on DRT-1231 (commit ``3159b74``) did not run,
because the route did not stop. The build was started once more after
the stop of its detailed route, and no second clean build was made.
