..
   ==========================================================================
   27_revision_view.rst
   I/O revision repaired on the base's extraction
   ==========================================================================

=========================================================
Run 27: I/O revision repaired on the base's extraction
=========================================================

1. Run
======

Run 26's I/O revision failed sign-off on setup at SS: -11.8 ps from
``temporal_out_tready`` to ``u_back/u_temporal_out/u_port/out_data[59]``
(22 endpoints, TNS -98.1 ps), where the revision's repair had stopped at
+6.2 ps by its own timing view (design review DR-27 and DR-41). Run 27
builds that revision again on run 26's base with the repair of commit
``9f85e31`` (``eco/revision.tcl``), in the clone and build folder of
run 26, by ``make signoff-revision NUM_CORES=12`` on commit ``acc0abe``,
which builds the revision and then runs its whole sign-off beside its own
scripts. The base is run 26's, unchanged.

A first try on commit ``0449ddc`` was stopped in its edit session, before
the route, because the view read after the second repair round gave 72
``STA-1650`` warnings (coupling capacitances to the net of a buffer that
the round had removed). Commit ``9f85e31`` grounds those capacitances, and
the run was started again from the edit session.

================================ ========== =========================================
Step                             Time       Result
================================ ========== =========================================
Edit session                     597 s      two repair rounds, 5.8 GB peak, section 3
Detailed route                   2,083 s    0 violations, 41.0 GB peak
Report, GDS, sign-off and own    27 min     SIGNOFF PASS, 29 passed, sections 4 and 5
scripts side by side
Whole ``make``                   4,275 s
================================ ========== =========================================

2. Cause of run 26's miss
=========================

Sessions on run 26's databases, each a copy of the revision's edit session
with reports added (``openroad`` through the flow's ``run`` target in a
scratch variant, databases not written), and ``openroad`` sessions on the
sign-off's layout and SS parasitics, gave the following.

* The repair times every net that it changes from its placement. Its eight
  VT swaps and one sizing on the write-back port's ready tree left the
  70-load net ``u_back/u_temporal_out/u_port/net20967`` with a placement
  estimate of 41.95 fF, where the base's extraction gives 40.86 fF. On
  sign-off's worst path the stage into and through the OA211 ``_1500_``
  read 72.7 ps in the repair's view, and 113.6 ps in sign-off's (28.8 ps
  of wire and 84.8 ps of cell).
* Over the 262 endpoints behind ``temporal_out_tready``, sign-off's slack
  on the routed revision differed from the repair's view by -29.1 to
  +21.5 ps (median +0.5 ps). The repair took ``out_data[50]`` as the worst
  at +6.2 ps, and read ``out_data[59]`` at +17.2 ps, which sign-off read at
  -11.8 ps.
* The same edits and repair, with the base's extraction read again for
  every net whose pins are the base's, put ``temporal_out_tready`` at
  -15.4 ps at SS, and its worst endpoints in sign-off's order
  (``out_data[59]``, ``[63]``, ``[57]``).
* Timing the repair's changes from global routes instead stopped the
  repair at once (``RSZ-0074``: the base's nets have no global routes that
  reach every pin).
* ``read_spef -corner`` replaced a scene's whole view: after it, the new
  pin nets carried their pins' capacitance only (0.52 fF on the net from
  ``revision_pin_temporal_out_tready28722``, against 7.67 fF estimated).
  The view therefore carries the estimates of the rewired and new nets in
  the copy of the extraction that it reads (DR-41).

3. Edits
========

The edit session's log gave::

   REVISION setup round 1: 9 cells added or changed, worst -15.4 ps at SS on the base's extraction and 264 estimated nets (132 of them rewired)
   REVISION setup round 2: 1 cells added or changed, worst 8.6 ps at SS on the base's extraction and 265 estimated nets (133 of them rewired)
   REVISION cells: 132 added, 1 resized, 9 VT swaps in place, 0 moved; fillers 964 removed, 1132 added
   REVISION 266 nets touched, 134 wires destroyed
   REVISION final view: base's extraction and 265 estimated nets (133 of them rewired)
   REVISION estimate slow  setup worst      8.6 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate fast  hold  worst      3.4 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate slow  port tready      setup      9.8 ps  hold    100.6 ps
   REVISION estimate fast  port tready      setup    191.2 ps  hold     34.3 ps

The first round made run 26's changes again (the same eight VT swaps and
one sizing). The second round, on the base's extraction, removed the
global-route step's port-hold buffer on ``temporal_out_tready``
(``port_hold_temporal_out_tready_grt128374``, whose delay the pin buffer
and its wire now give) and swapped the OA211 ``_1500_`` to SLVT. The
counts line of the session did not count removed cells: sign-off's
``frozen`` gives 132 added, 1 removed, 10 resized and 0 moved. Commit
``2792d11`` adds the removed cells to that line; its edit session on run
26's base, run in a scratch variant, made the same edits and printed
``132 added, 1 removed, 1 resized, 9 VT swaps in place, 0 moved``. The worst
path of 8.6 ps is the base's ``l2_ready`` path.

.. image:: 27_revision.png
   :width: 700

4. Sign-off
===========

``signoff run signoff/geoduck_res_eco.toml`` gave::

   SIGNOFF PASS geoduck_res_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

=============================== =========================== ===========================
Figure                          Run 26 revision             Run 27 revision
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     -11.8 / +116.6 / +183.9 ps  +8.1 / +134.7 / +194.6 ps
Hold, worst (SS / TT / FF)      +22.2 / +11.7 / +3.3 ps     +22.2 / +11.7 / +3.3 ps
``temporal_out_tready`` at SS   -11.8 ps                    +18.2 ps
Changed cells (``frozen``)      132 added, 9 resized        132 added, 1 removed,
                                                            10 resized
Changed share (goal 0.03)       0.0014                      0.0014
Port-register skew, clock slew  22.8 ps, 44.0 ps            22.8 ps, 44.0 ps
Static drop (VDD), power        1.66%, 100.9 mW             1.66%, 100.9 mW
Cells, DRC markers              106,225, 0                  106,224, 0
=============================== =========================== ===========================

The worst setup path at SS is ``l2_ready`` to
``u_back/u_l2_output/u_link/skid_data[120]``, a path of the base (+8.4 ps
in run 26's base sign-off). The figure of ``temporal_out_tready`` is not
one of sign-off's: it was read by an ``openroad`` session on the
sign-off's layout and SS parasitics with ``constraints/func_revision.sdc``
(worst endpoint ``out_data[63]``), and run 26's by the same session on
its revision. The revision's own view read 9.8 ps on that port, 8.4 ps
below sign-off, mostly on the new pin net (7.67 fF estimated, 3.96 fF
extracted).

5. Own scripts
==============

``make check-revision``, run beside the sign-off, gave::

   FLOORPLAN CHECK PASS
   POWER SOURCES PASS signoff/power_sources.toml equals the landings of .../revision/6_final.odb
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (.../constraints/func_revision.sdc)
   PORT SPREAD PASS clk corner=slow spread=28.8 ps limit=44.4 ps mean=506.0 ps insertion=452.0/511.6/563.8 ps
   PORT SPREAD PASS clk corner=fast spread=17.7 ps limit=44.4 ps mean=336.7 ps insertion=295.9/335.6/372.5 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948

6. Release targets on runs 26 and 27
====================================

``make release NUM_CORES=12`` was then run in the same clone on commit
``acc0abe``, with the base and the revision built (so the flow and the
revision's build did nothing), to try the side-by-side sign-off and the
release targets before a release build depends on them. It ended with
status 0 after 5,667 s, with the steps of the following table; its peak
of 18.6 GB is that of make's own process tree as ``time`` counts it, not
of the machine.

====================================== ============= ===========================================
Step                                   Time          Result
====================================== ============= ===========================================
Base sign-off (8 threads), beside:     25.4 min      SIGNOFF PASS, 28 passed
routing and drc before the ECO (4),    36.4 min      2 passed (SIGNOFF PARTIAL, as ``--only``)
own scripts on the placed and final    within the    macros, grid, legal placement, floorplan
databases (3)                          36.4 min      targets, SLVT 0.3% and 1.5%, port spread,
                                                     scan shift and four-state check: each pass
Revision sign-off, beside its scripts  18.2 min      SIGNOFF PASS, 29 passed; scripts pass
Base release run (10), beside          20.3 min      SIGNOFF PASS, 29 passed (``record`` among
``make handoff``                       9.2 min       them); 36 views read back, each VIEWS PASS
Revision release run                   17.9 min      SIGNOFF PASS, 30 passed
====================================== ============= ===========================================

The base's sign-off wrote the same figures as run 26's (setup +8.4 ps at
SS, hold +1.9 ps at FF, 106,093 cells, drop 1.66%), and the revision's the
same as section 4. With the flow's stages of run 26 (3 h 2 min to the
final database) and the revision's build of this run (51 min), a release
build with ``make release`` is estimated at about 5 h 30 min on twelve
threads; it has not been made.

7. Not checked
==============

* This is a revision of run 26's staged base, not a release build; release
  1.0.1 still needs one uninterrupted build of a clean checkout.
* The repair's rounds stop at four; two were needed here. A round that
  leaves the worst slack under the margin after the fourth is reported in
  the log and not failed by the session; sign-off judges the result.
* Nets of a cell sized to another footprint are routed again but read
  with the base's extraction in the repair's view (one such cell here,
  ``place20967``).
