..
   ==========================================================================
   26_tree_rework.rst
   Scan-enable tree, clock rule and ECO route reworked
   ==========================================================================

============================================================
Run 26: scan-enable tree, clock rule and ECO route reworked
============================================================

1. Run
======

Run 26 builds the changes made after release 1.0 that move the layout: the
scan-enable tree meets its slew by construction (design review DR-39),
the clock top part's rule keeps double spacing at the default width
(DR-38), and the timing ECO's route reroutes nets whose wire ends could
leave a pin without an access point, in place of a list of one run's pins
(DR-37). It is a staged run, not a release build. Its build folder is a
copy of run 25's in a clone at run 25's path, so that the content stamps
of synthesis, floorplan and placement held, and ``make route
NUM_CORES=12`` on commit ``b9f684b`` started at the tree step. The clone
was moved to later commits before the timing ECO and the sign-off.

The ECO's first route was ended by the kernel after 12 minutes (signal 9,
out of memory), because a sign-off of the base was started beside it by a
fault in the script that chained the steps. A second ``make`` then took
the density fill step's copy of the routed database as the ECO's result
and wrote a final database from it. That database was deleted unread, the
ECO step now removes the copy before its sessions (commit ``2125fbb``),
and ``make final`` was run again on that commit.

The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Tree step                         9.8 min    scan-enable tree without repair, section 2
Global route and repair           25.4 min   no overflow, port hold 20.0 ps
Detailed route                    67.4 min   0 markers after 6 passes, 40.2 GB peak
Timing ECO (four sessions)        52.0 min   69 cells added, 1 moved; route 0 markers
                                             after 4 passes, 42.1 GB peak
Report, GDS                       8.8 min
Sign-off (``signoff run -j 8``)   27.5 min   SIGNOFF PASS, section 5
================================= ========== ==============================================

The detailed route ran for its first 25 minutes beside a sign-off check
of run 25's routed database on four threads.

2. Tree step
============

The scan-enable tree was built as in ``doc/plan.rst`` (section Test)::

   SCAN_EN level 0: 512 buffers of BUFx4f_ASAP7_75t_R, 0 repeaters
   SCAN_EN level 1: 32 buffers of BUFx12f_ASAP7_75t_R, 0 repeaters
   SCAN_EN level 2: 8 buffers of BUFx12f_ASAP7_75t_R, 0 repeaters
   SCAN_EN level 3: 2 buffers of BUFx12f_ASAP7_75t_R, 2 repeaters
   SCAN_EN port buffer drives 2 buffers, 4 levels below it, 4 repeaters
   SCAN_EN before repair: worst slew 211.9 ps at u_front/u_line_buffer/g_bank\[0\].write_data\[1\]$_DFFE_PP_/SE, 0 pins over 320 ps
   SCAN_EN after repair: 561 cells, 0 added by repair, worst slew 212.2 ps at u_front/u_line_buffer/g_bank\[0\].write_data\[1\]$_DFFE_PP_/SE, 0 pins over 320 ps

The worst pin is now an SE pin of a leaf group. On run 25's tree-step
database the same report, made afterwards with the same procedure, reads
1,223 ps at ``scan_en_tree_2_1/A`` with 14 tree inputs over the limit. The
rest of the tree step gave run 25's figures: the same tap targets (540.5 ps
late, 312.7 ps early), 842 cells resized and 24 buffers inserted for
setup, and 4,615 hold buffers.

3. Detailed route and the check before the ECO
==============================================

The detailed route's markers fell 28,803, 3,760, 2,469, 101, 4 and 0 in six
passes (run 25: 28,474, 3,816, 2,448, 124, 7, 1, 1 and 0 in eight).
Sign-off's routing and drc items were run on the routed database before
the ECO, streamed on its own (``make check-route``), for run 25 and for
run 26, as the following table gives.

=========================== ================================= =================================
Item                        Run 25, before the ECO            Run 26, before the ECO
=========================== ================================= =================================
``routing``                 pass, 6 of 6 items                pass, 6 of 6 items
``drc``                     fail: 2 markers of M6.W.3 at      pass, 3 of 3 items, no marker
                            (473.50, 88.40) and (473.76,      of the deck in the 171 of 855
                            88.40) um                         windows that it checks
=========================== ================================= =================================

Run 25's check ran the commands of ``make check-route`` of commit
``f1d7277`` on four threads (routing 1,379 s, drc 2,390 s), and run 26's
ran ``make check-route NUM_CORES=4`` (1,316 s and 2,334 s). The ECO of run 26 therefore no
longer needs to reroute a clock net to meet the deck.

4. Timing ECO
=============

The ECO's edit session gave::

   ECO before   slow  setup worst      8.5 ps  TNS       0.0 ps      0 endpoints under 0
   ECO before   fast  hold  worst     -3.8 ps  TNS     -10.0 ps      3 endpoints under 0
   ECO 38 endpoint hold delays
   ECO 1 port buffers
   [INFO RSZ-0038] Inserted 27 buffers in 25 nets.
   ECO 0 cells added on the scan-enable tree
   ECO repaired fast  hold  worst      0.9 ps  TNS       0.0 ps      0 endpoints under 0
   ECO 70 cells changed: 69 new, 1 moved

Its slew repair, with the scan enable's case lifted, added no cell on the
scan-enable tree (run 25: four buffers on its two upper nets). The route
session reported::

   ECO route: 137 open nets
   ECO route: 108035 routed nets checked, 82 with wire ends on worker boundaries lose their wires
   ECO route: detailed route took 2642 s
   ECO route: 0 markers left by the router

The router's markers fell 2,016, 401, 374 and 0 in four passes (run 25:
1,486, 382, 359, 5 and 0 in five, 2,278 s) and it did not stop, so the
retry of the route session was not exercised. The 82 nets of the check
add to the 137 that the edits opened. After the route the ECO's own
extraction read +8.6 ps of setup at SS and +1.9 ps of hold at FF.

The final database is drawn below (``make picture``).

.. image:: 26_final.png
   :width: 700

5. Sign-off
===========

``signoff run`` gave::

   SIGNOFF PASS geoduck_res: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It ran for its first 20 minutes beside the check of section 3. The
figures are given in the following table, beside release 1.0's.

=============================== =========================== ===========================
Figure                          Run 25 (release 1.0)        Run 26
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     +5.2 / +136.9 / +200.3 ps   +8.4 / +139.9 / +199.9 ps
Hold, worst (SS / TT / FF)      +25.1 / +14.9 / +5.2 ps     +22.1 / +11.6 / +1.9 ps
Mean clk arrival (SS / FF)      473.3 / 310.8 ps            478.5 / 315.4 ps
Port-register skew (SS)         19.0 ps                     22.6 ps
Clock-pin slew (TT)             45.1 ps                     44.0 ps
Static drop, VDD                1.66%                       1.66%
Power (TT, workload)            100.8 mW                    100.8 mW
Cells, cell area                106,100, 14,339 um2         106,093, 14,337 um2
Wire, M6 and M7                 838,005 um; 110,408 and     838,674 um; 109,715 and
                                41,726 um                   40,619 um
=============================== =========================== ===========================

Setup gained 3.2 ps at SS, and hold at FF lost 3.3 ps, down to the margin
that the ECO's extraction left (+1.9 ps in its own report). The clock
arrives about 5 ps later at every corner. The tree step's figures equal
run 25's, and the runs part at global route, whose repair buffered 57 nets
for slew and added 286 hold buffers (run 25: 67 and 219). The differences
were not traced path by path.

6. Own scripts
==============

``make check-route check-placed check-routed NUM_CORES=4`` ended with
status 0. Its own scripts gave::

   FLOORPLAN CHECK PASS
   PASS  slvt_share       1.5% (1557 SLVT of 106093 cells; RVT 83117, LVT 21419, SRAM 0, other 0; at most 25%)
   PORT SPREAD PASS clk corner=slow spread=28.9 ps limit=44.4 ps mean=507.2 ps insertion=453.4/513.0/565.0 ps
   PORT SPREAD PASS clk corner=fast spread=17.7 ps limit=44.4 ps mean=337.9 ps insertion=297.2/336.9/374.3 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948
   XCHECK PASS

The port spread of ``clk`` grew from 24.8 and 13.8 ps (run 25) to 28.9
and 17.7 ps at the slow and fast corners, within the 44.4 ps limit.

7. I/O revision
===============

``make signoff-revision NUM_CORES=12`` built the revision on run 26's
final database, beside the end of section 6's checks. Its edit session
gave::

   REVISION base     slow  port tready      setup     11.7 ps  hold     75.4 ps
   REVISION cells: 132 added, 9 resized, 0 moved; fillers 1210 removed, 1377 added
   REVISION estimate slow  setup worst      6.2 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate fast  hold  worst      3.4 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate slow  port tready      setup      6.2 ps  hold    122.7 ps

Its route took 283 open nets, and its markers fell 616, 200, 195 and 0 in
four passes (2,266 s, 41.5 GB). The sign-off failed setup at SS::

   FAIL  slack        35 of 36 items passed, 341 s
           fail setup/func/SS: -0.011839 ns (at least 0), temporal_out_tready to u_back/u_temporal_out/u_port/out_data[59]$_DFFE_PP_/D; 22 of 28946 endpoints miss, by 0.09814 ns in all

The path runs from the east-edge pin through the revision's pin buffer,
the base's port buffer, the global-route step's hold delay on the port
(``port_hold_temporal_out_tready_grt1``, 46.8 ps), and the OR2x6 and
BUFx12f that fan the ready out to the write-back port's output register
enables. The revision's repair stopped at its 5 ps margin on its own
estimate (+6.2 ps), which sign-off's extraction read 18 ps worse. On run
25 the same repair started from 7.2 ps on the base and reached 36.1 ps by
estimate (24 cells resized, 1 moved), and its sign-off passed. This is
design review DR-27's failing case again, and it is open: no fix was made
or run.

The whole sign-off ended::

   SIGNOFF FAIL geoduck_res_eco (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record

Every other item passed, and ``make check-revision`` passed every own
script (port budget at 470 ps on 197 outputs, the landing list against the
revision's grid, clk port spread 28.8 and 17.7 ps, scan shift). The
figures are given in the following table, beside run 25's revision.

=============================== =========================== ===========================
Figure                          Run 25 revision             Run 26 revision
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     +5.9 / +130.2 / +185.4 ps   -11.8 / +116.6 / +183.9 ps
Hold, worst (SS / TT / FF)      +25.1 / +14.9 / +5.1 ps     +22.2 / +11.7 / +3.3 ps
Changed cells                   131 added, 24 resized,      132 added, 9 resized,
                                1 moved                     0 moved
Static drop, VDD                1.43% (old landings),       1.66%, one landing list
                                1.66% with the one list
Power (TT, workload)            100.9 mW                    100.9 mW
=============================== =========================== ===========================

The revision's drop with the one landing list equals the base's, as run
25's revision gave when checked again (design review DR-36).

8. Not run
==========

The replay of ``tests/eco_retry`` was not run, so the ECO route's retry
has still never run. ``signoff run --release`` and ``make handoff`` were
not run on run 26, and no uninterrupted ``make signoff`` of a clean
checkout was made with these changes.
