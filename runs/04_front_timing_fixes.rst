..
   ==========================================================================
   04_front_timing_fixes.rst
   Placement after the front-end timing fixes
   ==========================================================================

================================================
Run 04: placement after the front-end fixes
================================================

1. Run
======

Commit ``956c3e0`` was taken through ``.ci/run`` in a fresh clone with an
empty ``HOME``, on eight threads: model and case check, four-state check,
``signoff run`` on lock, design, bench, coverage and mutants, synthesis,
floorplan, placement, ``signoff run --early`` and the project's own checks.
Every step passed, in 31 min 51 s. Synthesis gave 99,103 cells, and placement
102,138 standard cells with buffers and taps, at 52.3% utilization of a core
of 553.0 by 138.2 um.

.. image:: 04_placement.png
   :width: 800

2. Results
==========

The RTL changes since run 03 are the three front-end fixes of the paths
listed there. The detailed-placement report at the slow corner, with ideal
clocks and placement parasitics, gave::

   tns max -9819.50
   wns max -188.31
   Design area 40008 um^2 52% utilization.

The figures before and after are given in the following table.

=============================================== ========== ==========
Path group                                      Run 03 ps  Run 04 ps
=============================================== ========== ==========
``u_line_buffer`` into the landing registers    -634       -188
``u_filter`` inside the filter                  -114       -94
``u_staging`` to ``u_l2_stage``                 -130       -88
``u_l2_stage`` to ``u_costs``                   -76        -75
``u_window`` to ``u_filter``                    met        -58
``u_l1_stage`` dequantizer to reconstruction    -101       -23
worst setup slack                               -634       -188
total negative slack                            -33,957    -9,820
=============================================== ========== ==========

3. Diagnosis
============

The line buffer's per-bank lane select (``g_bank[2].bank_lanes``) still
drives its landing register across about 600 ps of wire, because the
placer keeps the landing registers near their consumers in the upsampler
and not beside the macros on the south edge. A placement region for the
landing registers in the line-buffer zone, or a second register on the
select, is the next change. The filter's remaining path is the adder cone
of the vertical pass. The staging path was changed after this run (commit
``e1ad06d``, head beat registered a cycle ahead of the subtraction) and has
not been placed yet.

4. Run 05
=========

Commit ``e1ad06d`` (the staging register) went through the same
``.ci/run`` in a fresh clone, which passed in 24 min 10 s. The staging path
no longer fails, and the total negative slack fell to -9,534 ps, but the
worst slack is -283.9 ps, again on the line buffer's landing registers (26
endpoints), which this placement put further from the select. The other
groups are ``u_l2_stage`` to ``u_costs`` (-85 ps), the filter (-85 ps) and
the window to the filter (-73 ps). The line-buffer path is therefore set by
where the placer puts the landing registers, and its fix belongs with the
floorplan.

5. Not checked
==============

Timing repair after placement was not run, so the slack is that of the
unrepaired placement. Hold, the clock tree and routing were not run.
