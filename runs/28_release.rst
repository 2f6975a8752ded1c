..
   ==========================================================================
   28_release.rst
   Release 1.0.1 built by make release from a clean clone
   ==========================================================================

=====================================================
Run 28: release 1.0.1 from a clean checkout
=====================================================

1. Run
======

Run 28 is ``make release NUM_CORES=12`` in a fresh clone of commit
``5c6e6e9``, with ``build/`` a link to an empty folder, run once without
a stop and with nothing else large on the machine. It ended with status 0
after 4 h 59 min 47 s (17,987 s); the peak of make's process tree as
``time`` counts it was 42.3 GB, that of the detailed route. Its steps took the times of the following table, from
the logs' dates.

====================================== ============ ===========================================
Step                                   Time         Result
====================================== ============ ===========================================
Synthesis to the tree step             23.2 min     as run 26
Global route and repair                15.7 min     no overflow, as run 26
Detailed route                         51.4 min     0 markers after 6 passes, 42.3 GB peak
Timing ECO (four sessions)             41.7 min     69 cells added, 1 moved; route 0 markers
                                                    after 4 passes (2,105 s), 41.8 GB peak
Report, GDS                            5.8 min
Base sign-off (8 threads), beside:     23.4 min     SIGNOFF PASS, 28 passed, section 3
routing and drc before the ECO (4),    34.5 min     2 passed (SIGNOFF PARTIAL, as ``--only``)
own scripts on the placed and final    within the   every script passed, section 4
databases (3)                          34.5 min
Revision build                         60.9 min     edit session 672 s (5.7 GB), route 2,529 s
                                                    (41.5 GB), 0 markers
Revision sign-off, beside its scripts  20.6 min     SIGNOFF PASS, 29 passed, section 5
Base release run (10), beside          21.7 min     SIGNOFF PASS, 29 passed, section 6
``make handoff``                       10.0 min     18 read-backs, each VIEWS PASS
Revision release run                   23.1 min     SIGNOFF PASS, 30 passed
====================================== ============ ===========================================

The flow's steps ran on twelve threads. The route steps took less time
than in run 26, which ran beside other work.

2. Databases
============

Every database of the base, from synthesis to the final one
(``6_final.odb``), is byte-identical to run 26's, and the revision's final
database is byte-identical to run 27's, so the pictures of those runs
(``runs/26_final.png`` and ``runs/27_revision.png``) show this build. The
detailed route's markers fell 28,803, 3,760, 2,469, 101, 4 and 0, and the
timing ECO made run 26's edits::

   ECO before   fast  hold  worst     -3.8 ps  TNS     -10.0 ps      3 endpoints under 0
   ECO 38 endpoint hold delays
   ECO 1 port buffers
   ECO 0 cells added on the scan-enable tree
   ECO 70 cells changed: 69 new, 1 moved
   ECO route: 137 open nets
   ECO route: 108035 routed nets checked, 82 with wire ends on worker boundaries lose their wires
   ECO route: 0 markers left by the router

Its markers fell 2,016, 401, 374 and 0 in four passes, and it did not stop,
so the retry of the route session was not exercised. The revision's edit
session gave::

   REVISION cells: 132 added, 1 removed, 1 resized, 9 VT swaps in place, 0 moved; fillers 964 removed, 1132 added
   REVISION estimate slow  port tready      setup      9.8 ps  hold    100.6 ps

3. Sign-off of the base
=======================

``signoff run --record`` gave::

   SIGNOFF PASS geoduck_res: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and wrote its 18 figures to ``runs/signoff.csv``, which this run's commit
holds. Every figure equals run 26's (``runs/26_tree_rework.rst`` section
5), as the following table gives beside release 1.0's.

=============================== =========================== ===========================
Figure                          Run 25 (release 1.0)        Run 28 (release 1.0.1)
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     +5.2 / +136.9 / +200.3 ps   +8.4 / +139.9 / +199.9 ps
Hold, worst (SS / TT / FF)      +25.1 / +14.9 / +5.2 ps     +22.1 / +11.6 / +1.9 ps
Port-register skew (SS / TT /   19.0 / 14.0 / 12.4 ps       22.6 / 19.6 / 18.1 ps
FF)
Clock-pin slew (TT)             45.1 ps                     44.0 ps
Static drop, VDD and VSS        1.66%, 1.50%                1.66%, 1.50%
Power (TT, workload)            100.8 mW                    100.8 mW
Cells, cell area                106,100, 14,339 um2         106,093, 14,337 um2
Wire                            838,005 um                  838,674 um
Coverage, lines and branches    99.8%, 99.4%                99.8%, 99.4%
Mutants, all and control        28 of 30, 19 of 20          28 of 30, 19 of 20
=============================== =========================== ===========================

Sign-off's routing and drc items on the routed database before the ECO
(``make check-route``) passed: routing 6 of 6 items in 1,090 s, drc 3 of 3
in 2,052 s.

4. Own scripts of the base
==========================

``make check-placed`` and ``make check-routed``, run beside the sign-off,
gave::

   FLOORPLAN CHECK PASS
   PASS  slvt_share       0.3% (326 SLVT of 97318 cells; RVT 77466, LVT 19526, SRAM 0, other 0; at most 25%)
   PASS  slvt_share       1.5% (1557 SLVT of 106093 cells; RVT 83117, LVT 21419, SRAM 0, other 0; at most 25%)
   PORT SPREAD PASS clk corner=slow spread=28.9 ps limit=44.4 ps mean=507.2 ps insertion=453.4/513.0/565.0 ps
   PORT SPREAD PASS clk corner=fast spread=17.7 ps limit=44.4 ps mean=337.9 ps insertion=297.2/336.9/374.3 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948
   XCHECK PASS

The first SLVT line is the placed database's, the second the final's.

5. Revision
===========

``signoff run`` of ``signoff/geoduck_res_eco.toml`` gave::

   SIGNOFF PASS geoduck_res_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its figures equal run 27's (``runs/27_revision_view.rst`` section 4):
setup +8.1 / +134.7 / +194.6 ps and hold +22.2 / +11.7 / +3.3 ps at SS /
TT / FF, changed share 0.0014 (``frozen``: 0 changes to ports, clock
tree, logic and outline), port-register skew 22.8 ps at SS, clock-pin
slew 44.0 ps at TT, static drop 1.66% on VDD and 1.50% on VSS, 100.9 mW.
``make check-revision``, run beside it, gave::

   FLOORPLAN CHECK PASS
   POWER SOURCES PASS signoff/power_sources.toml equals the landings of .../revision/6_final.odb
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (.../constraints/func_revision.sdc)
   PASS  slvt_share       1.5% (1566 SLVT of 106224 cells; RVT 83241, LVT 21417, SRAM 0, other 0; at most 25%)
   PORT SPREAD PASS clk corner=slow spread=28.8 ps limit=44.4 ps mean=506.0 ps insertion=452.0/511.6/563.8 ps
   PORT SPREAD PASS clk corner=fast spread=17.7 ps limit=44.4 ps mean=336.7 ps insertion=295.9/335.6/372.5 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948

6. Release runs and hand-off views
==================================

``signoff run --release`` was run on each configuration after its
sign-off in the same clone, whose ``runs/signoff.csv`` held the figures
that the base's sign-off had just recorded. The results are given in the
following table.

================================= ==========================================================
Configuration                     Result
================================= ==========================================================
``signoff/geoduck_res.toml``      SIGNOFF PASS, 29 passed (``record`` among them, 20 of 20
                                  items), not applicable: frozen, antenna, rebuilt, levels,
                                  faults
``signoff/geoduck_res_eco.toml``  SIGNOFF PASS, 30 passed (``record`` among them, 21 of 21
                                  items), not applicable: antenna, rebuilt, levels, faults
================================= ==========================================================

``make handoff`` wrote the views of the base and of the revision, and
each of their nine read-backs printed ``VIEWS PASS`` (views document,
section Run 28 (release 1.0.1)).

7. Not checked
==============

* The build ran once. Its databases equal those of runs 26 and 27, which
  were built in stages from run 25's placement on the same commit's flow
  steps; a second clean build was not made.
* ``tests/eco_retry`` is not part of ``make release`` and was not run in
  this build; its one run is recorded in its README.
* The ``temporal_out_tready`` figure of run 27 (+18.2 ps at SS, from an
  own ``openroad`` session on sign-off's layout and parasitics) was not
  read again; the database and sign-off's figures are run 27's.
