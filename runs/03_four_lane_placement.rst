..
   ==========================================================================
   03_four_lane_placement.rst
   Placement with the four-lane back end and Booth multipliers
   ==========================================================================

=====================================================
Run 03: placement with the four-lane back end
=====================================================

1. Run
======

Commit ``dd6e98c`` (four quantizers and four dequantizers taking each beat in
two halves, radix-4 Booth multipliers, temporal input pins over TIN, supply
pins of repair buffers connected) was taken through ``make place`` on six
threads in a separate work tree. Synthesis gave 96,648 cells (124,218 at 8
lanes) and 37,671 um2 with the macros. Placed utilization is 52%.

2. Results
==========

The detailed-placement report at the slow corner, with ideal clocks and
placement parasitics, gave::

   tns max -33957.12
   wns max -634.38
   Design area 39778 um^2 52% utilization.

The failing paths, grouped by the units at their two ends, are given in
the following table, with the RTL change that each one called for.

=============================================== ========= ========= ===========================================
Path                                            Endpoints Worst ps  RTL change
=============================================== ========= ========= ===========================================
``u_line_buffer`` landing to ``above``          40        -634      bank landing registers next to each macro,
                                                                    banks combined one cycle later
``u_staging`` read select to ``u_l2_stage``     34        -130      none yet
``u_filter`` half select to ``horizontal``      186       -114      six rows filtered once a block, half
                                                                    selected after the pair sums
``u_l1_stage`` dequantizer to ``recon``         44        -101      base added in the inverse butterfly stage
``u_l2_stage`` to ``u_costs``                   27        -76       none yet
``u_source_port`` skid to ``u_l1_stage``        7         -67       none yet
``u_l2_output`` select to quantizer stage 1     56        -45       none yet
``scan_in[1]`` to a scan input                  1         -116      provisional chain order, goes with stitching
=============================================== ========= ========= ===========================================

Compared with run 02 (before the four-lane back end), the back end's paths
into the dequantizers (-163 ps) and between the CAND banks and the output
engine (-155 ps) are gone. The worst back-end path runs from the TIN
read select, through about 60 loads of buffering, into the temporal
subtraction of the L-2 stage, whose carry chain synthesis left as a ripple
of majority gates.

3. Not checked
==============

``repair_timing`` after placement (the flow's ``place_repair_timing``
target) was started on this database and stopped after 10 minutes without
finishing its first pass. Hold was not analysed. ``signoff run --early`` on
this database passed (sdc 21 of 21, constrained 19 of 19, exceptions 3 of
3, taps on all 100,752 placed cells).
