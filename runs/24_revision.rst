..
   ==========================================================================
   24_revision.rst
   I/O revision built and signed off on run 24
   ==========================================================================

==================================
Run 24 revision: the I/O revision
==================================

1. Run
======

``make signoff-revision NUM_CORES=12`` of commit ``d64ebc4`` ran in run
24's clone on the base's final database after its timing ECO (run 24
record, section 6). It ran the revision script (``eco/revision.tcl``), the
plain detailed route of ``eco/revision_route.tcl``, the flow's final
report and GDS for the ``revision`` variant, the sign-off of
``signoff/geoduck_res_eco.toml`` and ``make check-revision``. It is the
first revision that was routed with one plain detailed route over the
base's wires on a base that signs off.

The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Edits, repair, global route       3.1 min    131 cells added, 24 resized, 1 moved, 4.5 GB peak
Detailed route (12 threads)       35.5 min   0 markers after 4 passes, 41.3 GB peak
Report, GDS                       6.2 min
Sign-off (``signoff run -j 12``)  23.0 min   SIGNOFF PASS, section 3
``make check-revision``           7 min      every script passed, section 4
================================= ========== ==============================================

The sign-off ran on four cores for its first ten minutes, beside the
detailed route of another build.

2. Edits and route
==================

The edit session's log gave::

   REVISION clock tree held: 2490 cells, 1454 nets
   REVISION 131 pins on the east edge from y 137.772 to 100.332
   REVISION cells: 131 added, 24 resized, 1 moved; fillers 1598 removed, 1766 added
   REVISION 0.04% of 313346 instances added or moved, 0.61% with fillers; 0.11% of 116086 without fill
   REVISION 318 nets touched, 187 wires destroyed
   REVISION estimate slow  setup worst      5.1 ps
   REVISION estimate fast  hold  worst      5.2 ps
   REVISION estimate slow  port coefficient setup    162.1 ps  hold    121.6 ps
   REVISION estimate slow  port temporal    setup    122.2 ps  hold    162.5 ps
   REVISION estimate slow  port tready      setup     36.1 ps  hold     99.9 ps

The coefficient outputs are timed there against 470 ps with the base's
extraction. The final database is drawn below (``make picture``), with the
``temporal_out_*`` pins at the north end of the east edge.

.. image:: 24_revision.png
   :width: 700
 The router took 324 open nets among the base's wires, and its
markers fell 485, 197, 195 and 0 in four passes (2,108 s).

3. Sign-off
===========

``signoff run`` gave::

   SIGNOFF PASS geoduck_res_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The figures are given in the following table, beside the base's.

=============================== =========================== ===========================
Figure                          Run 24 base after the ECO   Run 24 revision
=============================== =========================== ===========================
Setup, worst (SS / TT / FF)     +5.2 / +136.9 / +200.3 ps   +5.9 / +130.2 / +185.4 ps
Hold, worst (SS / TT / FF)      +25.1 / +14.9 / +5.2 ps     +25.1 / +14.9 / +5.1 ps
Slew, capacitance, port buffers no pin over                 no pin over
DRC, routing, LVS               pass                        pass, 0 markers of the deck
``frozen``                      not applicable              pass (ports, clock tree,
                                                            logic, outline)
Changed share (goal)            not applicable              0.0014 (131 added, 1 moved
                                                            of 94,303), at most 0.03
Port-register skew (SS)         19.0 ps                     18.9 ps
Clock-pin slew (TT)             45.1 ps                     45.1 ps
Static drop, VDD                1.66%                       1.43%
Power (TT, workload)            100.8 mW                    100.9 mW
Cells, utilization              106,100, 52.9%              106,231, 52.9%
=============================== =========================== ===========================

The sign-off's effective SDC of the ``func`` mode carries 470 ps of output
delay on the coefficient outputs, so its setup figures include them.

The revision's drop of 1.43% was computed with landings drawn for an
earlier outline and grid, not the base's. With the base's landings the
byte-identical database of run 25's revision gives 1.66% on VDD and 1.50%
on VSS, as the base (design review DR-36).

4. Own scripts
==============

``make check-revision`` gave::

   FLOORPLAN CHECK PASS
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (constraints/func_revision.sdc)
   PORT SPREAD PASS clk corner=slow spread=24.8 ps limit=44.4 ps mean=499.2 ps
   PORT SPREAD PASS clk corner=fast spread=13.9 ps limit=44.4 ps mean=331.1 ps
   SCAN SHIFT PASS chains=16 longest=856 flops=12948

5. Revision's own port entry
============================

The sdc check of sign-off 1.6d was run once more with the revision's
configuration and a copy of ``constraints/func_revision.sdc`` at 355 ps on
the coefficient outputs (run 24's base database, 681 s). It passed its 21
items, ``output_delay/func`` among them, so the revision's own 470 ps
entry still does not bind (design review DR-31), and ``eco/port_budget.tcl``
still stands in for it.

6. Not checked
==============

The revision was built on run 24, whose global-route stamp was written by
hand once, and not in a build of a clean checkout.
