..
   ==========================================================================
   06_landing_and_chains.rst
   Landing registers, scan stitching and the first clock tree
   ==========================================================================

=======================================================
Run 06: landing registers, scan chains, first clock tree
=======================================================

1. Run
======

Run 06 took the RTL of commit ``e1ad06d`` through synthesis, floorplan and
placement with three new steps after global placement: the line-buffer
landing registers moved to their channel mouths, the scan chains stitched
by location, and (as a separate experiment on the placed database) timing
repair and clock tree synthesis. The first attempt put the landing registers
in placement regions, and global placement stopped at once::

   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

The regions held 43 registers each in about 600 um2, which the placer does
not handle. ``flow/landing.tcl`` therefore moves each pair's registers and
their fan-in cone in the line buffer (451 to 487 cells) to the mouth of the
channel between the pair after global placement, and detailed placement
legalizes them.

.. image:: 06_placement.png
   :width: 800

2. Placement
============

The landing paths, worst in runs 04 and 05, no longer fail. The chains were
stitched in strips across the block, 864 or 865 flops on each clk chain and
116 on reg_clk, which put the last flop of the eastern chains 500 um from
their ``scan_out`` pin on the west edge::

   wns max -217.63
   tns max -9869.38
   failing endpoints: 381
     -217.6     1  u_back/u_temporal_out/u_port/out_data[]  -> scan_out[]
      -90.4    22  u_front/u_filter/pair_lower[][]          -> u_front/u_filter/up[][]
      -89.4    13  u_back/u_l2_stage/candidate_word[]       -> u_back/u_costs/carry_1_q[]
      -86.4   101  u_front/u_window/row_terms[]             -> u_front/u_filter/horizontal[][]

The chains are now stitched in bands along the block instead, each running
east through the lower half of its band and back west through the upper
half, so that both ends of every chain lie beside the scan pins.

A setup repair on the placed database (``repair_timing -setup``, LVT and
RVT cells, 176 s) took the total negative slack from -9,869 ps to -587 ps.
The worst remaining paths were the scan outputs (-118 ps), the vertical
filter cone (-66 ps) and the L-2 stage to the cost tree (-16 ps). Repair is
therefore made a step of placement (``flow/place_repair.tcl``), with SLVT
cells allowed to repair only.

3. Clock tree
=============

The stock tree builder, on this placement, drove the 20 clock gates from a
tree of their own and the 6,026 ungated registers from a second tree of up
to nine BUFx12 levels. At the slow corner, with placement parasitics::

   clock-gate group                         registers  mean ps  min ps  max ps
   u_back/u_costs/u_sum_gate                       55    793.8   792.6   795.4
   u_back/u_l2_output/u_engine_gate              1531    675.0   663.1   692.3
   u_front/u_l1_stage/u_gate_dequantize           160    670.0   667.0   673.1
   u_front/u_filter/u_gate_output                 209    768.5   762.5   773.0
   ungated                                       6026    709.8   687.2   784.3

The gated groups' means thus spread over 124 ps. ``flow/clock_gates.tcl``
moves each gate onto the register-tree net whose arrival, plus the gate's
own branch, comes nearest the mean register arrival, and removes the tree
that fed the gates. On the same database it put every group's predicted
mean within 25 ps of 709.8 ps, but the worst setup path did not change: the
engine gate's enable is 13 logic levels from ``u_costs/costs_parity`` and
misses its gating check by 225 ps, because the gate must be early to drive
its 1,531 registers. That path needs the enable registered in the RTL, or
the gate split.

4. Not checked
==============

Hold was read only from the clock-tree experiment (-74 ps at the slow
corner, before repair). The repaired placement and the clock tree were
experiments on copies of the database and are not the flow's results; run
08 is.
