..
   ==========================================================================
   21_revision.rst
   I/O revision built and signed off on run 21
   ==========================================================================

===========================================
Run 21 revision: the I/O revision on run 21
===========================================

1. Run
======

The ``make signoff NUM_CORES=12`` of commit ``839cd02`` in run 21's clone
(run 21 record, section 6) went on after the base's sign-off and own
scripts to ``make signoff-revision``: the revision script
(``eco/revision.tcl``) on the base's final database, the routing of the
touched nets (``eco/revision_route.tcl``), the flow's final report and
GDS for the ``revision`` variant, and the sign-off of
``signoff/geoduck_res_eco.toml`` with ``--record``. It is the first
revision that was routed to the end on the whole block.

2. Edits
========

The edit session took 197 s and 4.5 GB. From its log::

   REVISION clock tree held: 2490 cells, 1454 nets
   REVISION 131 pins on the east edge from y 137.772 to 100.332
   REVISION cells: 136 added, 2 resized, 0 moved; fillers 1145 removed, 1319 added
   REVISION 0.04% of 312883 instances added or moved, 0.47% with fillers; 0.12% of 115682 without fill
   REVISION 276 nets touched, 140 wires destroyed
   REVISION estimate slow  setup worst      8.8 ps
   REVISION estimate fast  hold  worst      3.0 ps
   REVISION estimate slow  port coefficient setup    160.6 ps
   REVISION estimate slow  port temporal    setup    121.4 ps
   REVISION estimate slow  port tready      setup      8.8 ps

The route session took 357 s and 13.7 GB: one window over the whole die,
347 nets routed (279 open, 68 released near 138 changed cells) with
107,564 nets held, and the router's markers fell 421, 46, 11, 2, 2, 0.

3. Sign-off
===========

::

   SIGNOFF FAIL geoduck_res_eco (not signed off): 25 passed;
   failed: routing, drc, slack, electrical; not applicable: antenna, rebuilt, levels, faults, record

The figures are given in the following table.

=============================== ===============================================================
Figure                          Revision on run 21
=============================== ===============================================================
``frozen``                      passed (clock tree, logic, outline, ports as configured)
Changed share (goal)            0.0014 of the synthesized cells (136 added, 0 moved), at most 0.03
Setup, worst                    +10.1 ps at SS
Hold, worst                     -1.5 ps at FF, ``scan_in[0]`` to ``u_front/u_l1_output/entry[209]``
                                SI, as in the base (-0.5 ps)
Slew                            the base's 24 pins at SS (scan-enable tree), as in the base
``routing``                     29 corner-spacing markers: 11 on M2 and 17 on M3 among the
                                temporal out port's cells and the new pin buffers at the north
                                end of the east edge, 1 on M4 at ``scan_in[14]``
``drc``                         6 M2 and 8 M3 corner-spacing markers in 171 windows
``ir``, ``clocks``, ``lvs``     passed: drop 1.43%, port-register skew 19.8 ps at SS,
                                clock-pin slew 46.3 ps at TT
=============================== ===============================================================

The drop of 1.43% was computed with landings drawn for an earlier outline
and grid, not the base's (design review DR-36), and was not measured again
on this database.

The slack and electrical misses are the base's. The routing and DRC
markers are new: they lie where the revision's route placed the 131 pin
buffers and rerouted the temporal out port's nets, with the other nets
held as special wiring, as in the timing ECO of run 21 (section 5 of its
record). Their cause was not found.

4. Not checked
==============

The revision's own scripts (``make check-revision``) had not ended when
this record was written, and the hand-off views were not written. Sign-off
still does not apply the revision's own 470 ps entry (design review
DR-31).
