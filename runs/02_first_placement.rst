..
   ==========================================================================
   02_first_placement.rst
   First placement of the four-lane RTL
   ==========================================================================

===================================
Run 02: first placement, four lanes
===================================

1. Run
======

The committed RTL of d2351f8 (``LANES`` = 4, sixteen scan ports) and its
``constraints/func.sdc`` were taken through ``make place`` on 8 threads. The
floorplan script sized the core from 15,077 um2 of cells and 25,811 um2 of
macros to 561.6 by 140.4 um (51.9%). All 20 macros were found and placed in
their rows, the 775 pins by side, and 14,094 flops were replaced by SDFH flops
on 16 provisional chains, the 4 synchronizer first stages excepted. The run
times are given in the following table.

=================== =========
Step                Time
=================== =========
synthesis           4 min 27 s
floorplan           3 min 25 s
global placement    9 min 46 s
resizing            3 min 50 s
detailed placement  3 min 56 s
=================== =========

The layout after detailed placement is shown in ``02_first_placement.png``.

2. Timing
=========

Timing was read on ``3_5_place_dp.odb`` with placement parasitics, both
corners loaded and ideal clocks. The SDC supplies the 27 ps setup
uncertainty, the 5% derates and the scan enable held at 0::

   tns max -58000.32
   wns max -595.73
   worst slack min -1.55

The failing endpoints, grouped by the units of start and end, are given in
the following table.

========================================== ========= ===========
Start unit to end unit                     Endpoints Worst (ps)
========================================== ========= ===========
``u_line_buffer`` to ``u_line_buffer``     40        -595.7
``u_l2_output`` to ``u_update``            332       -163.0
``u_candidates`` to ``u_l2_output``        12        -154.6
``u_filter`` to ``u_filter``               171       -111.3
``u_l2_output`` to ``u_l2_output``         284       -109.4
``scan_in[1]`` to ``u_l2_output``          1         -109.2
``u_l1_stage`` to ``u_l1_stage``           45        -102.6
``u_l2_output`` to ``u_candidates``        6         -93.2
``u_l2_stage`` to ``u_costs``              33        -83.7
``u_staging`` to ``u_l2_stage``            34        -79.1
``u_source_port`` to ``u_l1_stage``        10        -63.4
========================================== ========= ===========

3. Diagnosis
============

The worst path runs from ``u_line_buffer/landing_lanes[0]`` through the bank
select to ``u_line_buffer/above[32]``. It holds 14 repeaters and about 600 ps
of wire, because the cells of the bank select lie between x = 93 and
x = 400 um, while the eight LB macros span 181 to 355 um. Selecting among
eight banks across the whole LB row in one cycle cannot meet 889 ps, so a
register stage is needed at each bank pair before the select.

The paths from ``g_quantizer[5].u_quantizer/level`` in ``u_l2_output`` to
``g_dequantizer[5].u_dequantizer`` in ``u_update`` spend 260 ps in wire and
then pass the whole first dequantizer stage. The level register and the
partial-product tree are in different units and zones, so the level must be
registered again on the dequantizer side.

``u_candidates/read_bank_q`` selects among four CAND macros with a fanout of
60 and 300 ps of buffered wire before ``u_l2_output/read_register_q``. The
select register must be duplicated per bank, or the read data registered at
each macro first.

The ``u_filter`` paths from ``second`` to ``horizontal`` are 22 cells deep
with a fanout of 55 on the first net, which is logic depth, not wire. The
``scan_in[1]`` path comes from the provisional chain order, which starts a
chain at a flop on the east side, and disappears once the chains are
stitched by location.

Hold misses before the clock tree are at the fakeram write data inputs, which
need 50 ps at the fast corner (worst -1.55 ps).

4. Figures
==========

The placement figures are given in the following table.

============================== ===========
Figure                         Run 02
============================== ===========
placed cells and taps um2      16,918
utilization (placed, checker)  54.2%
global placement overflow      0.194 at iteration 814, routability
                               estimate 1.49% of tiles over
detailed placement violations  0
============================== ===========

The floorplan check (``scripts/check_floorplan.tcl``) passed outline, pin
sides, pin and supply layers and scan flops. It failed utilization (54.2%,
because the scan flops were added after the core was sized) and the three
macro items, because it matches only the wrapper names ``u_lb0`` and so on,
not the ``g_bank[n].u_bank`` names of the RTL.

5. Fix and not checked
======================

The core is now sized with every flop counted at the area of its scan
replacement, which gives 568.1 by 142.0 um. That floorplan was built (51.97%
at synthesis, about 53% expected once placed), but it has not been placed.
Global routing was not run. The timing paths above need RTL changes and were
not repaired by the flow.
