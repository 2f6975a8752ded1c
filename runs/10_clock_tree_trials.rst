..
   ==========================================================================
   10_clock_tree_trials.rst
   Port-register balancing trials and the scan enable tree
   ==========================================================================

===================================================
Run 10: port-register balancing trials, scan enable
===================================================

1. Run
======

Run 10 takes the placed database of run 08 through the tree step again
with the flow of branch commit ``36d63ea``, on four threads beside the
detailed routing of run 09. It adds a buffer tree on ``scan_en`` after the
clock tree and a global-route reserve on M2 and M3. Five ways of balancing
the port registers of ``clk`` were tried on the same database first, in
sessions of their own at the slow corner with placement parasitics. None
converged, so none is in the flow.

2. Port registers
=================

Run 08 clocks the 1,072 port registers of ``clk`` at 720.7 to 862.2 ps, with
a mean of 770.5 ps, so the spread about the mean is 91.7 ps against 44.4 ps.
The L-1 ports at the west end are the early ones and the L-2 ports at the
east end the late ones. The tree itself is the cause: its trunk reaches the
middle at 260.8 ps, but its east branch is 70 ps behind the west branch
two levels further down::

   d9  clknet_1_1_2_clk_regs  480.1 ps  (394.5, 71.0)
   d9  clknet_1_0_2_clk_regs  437.0 ps  (170.8, 71.0)
   d10 clknet_2_2_0_clk_regs  567.4 ps  (436.6, 80.7)
   d10 clknet_2_0_0_clk_regs  498.0 ps  (135.2, 62.4)

The trials are listed in the following table. Targets are the mean
arrival of the port registers, or of all registers where the table says so.

=== ======================================================= ===================================
Try Method                                                  Result after its last round
=== ======================================================= ===================================
A   each group of up to 12 port registers behind a new      725 to 888 ps (60 um) and 707 to
    buffer, fed from the tree net within 60 or 150 um that  934 ps (150 um); worst group 135
    matches its arrival, three rounds, all-register target  and 98 ps from the target
B   as A at 150 um, at most two groups on a tree net, and   676 to 997 ps, worst group 201 ps
    then one on a leaf net with reach 100 and 30 um         off; then worst group 151 ps off
C   groups kept on their leaf; early groups behind an       745 to 855 ps after the first round,
    added buffer, late ones behind a buffer one or more     up to 908 ps after the later ones
    levels up, three rounds
D   own tree by halving, 4 levels and 2 roots, each root    742 to 930 ps, the own tree spreads
    fed from the tree net that matches its arrival          190 to 250 ps by itself
E   port registers off the tree before it is built, behind  root means 743 to 875 ps against
    five regional root buffers that the builder gives a     760 ps; the correction rounds moved
    local tree, the roots moved like clock gates            the clock gates up to 102 ps off
=== ======================================================= ===================================

Every try met the same two causes. A tap added to a shared tree net slows
that net and every register below it, so the arrivals move while the taps
are chosen, and in A up to 16 groups landed on ``clknet_4_11_0_clk_regs``,
whose arrival rose from 669 to 831 ps. The east end also has no tree net
early enough within reach, so its groups either hang on long wires, whose
delay grows faster than the 0.2 ps a micron of the estimate, or stay late.
The port registers therefore need the tree itself balanced between its
east and west branches, or taps built for them from the trunk. The spread
of run 08 stands.

3. Scan enable
==============

The buffer tree on ``scan_en`` has 512 BUFx4f buffers over groups of at most
40 SE pins, 32 and then 2 BUFx12f above them, and a BUFx12f beside the
port::

   SCAN_EN 13100 sinks on scan_en
   SCAN_EN level 0: 512 buffers of BUFx4f_ASAP7_75t_R
   SCAN_EN level 1: 32 buffers of BUFx12f_ASAP7_75t_R
   SCAN_EN level 2: 2 buffers of BUFx12f_ASAP7_75t_R
   SCAN_EN port buffer drives 2 buffers, 3 levels below it

The scan trace of ``tests/scan`` passes on the clock-tree netlist with the
tree (16 chains, longest 865, 13,080 scan flops). The tree step took
13.7 min on four threads and repaired timing exactly as in run 08 (setup
-33.8 ps and hold -11.6 ps in its own two-corner report), because the
functional mode holds ``scan_en`` constant.

4. Global routing
=================

The global route of run 10 keeps 50% of M2 and 35% of M3 back for pin
access (``flow/route_pre.tcl``), against 25% on every layer before. It
routed without overflow in 6.5 min, against 15 min in run 08, and the
router no longer warned of a net of 13,101 terminals. The demand moved from
M2 and M3 to the layers above, as the following table gives.

===== ================ ================
Layer Run 08 demand    Run 10 demand
===== ================ ================
M2    369,987 (26.1%)  296,143 (31.6%)
M3    461,554 (24.9%)  435,001 (28.2%)
M4    232,298 (16.3%)  289,274 (20.3%)
M5    191,665 (11.6%)  227,768 (13.8%)
M6    168,980 (13.1%)  193,995 (15.0%)
M7    62,085 (4.7%)    73,797 (5.6%)
Wire  1.039 m          1.061 m
===== ================ ================

The percentages are of the resource left after the reserve. The flow's
repair after global routing, in its two-corner session, left setup at
-13.9 ps and inserted 601 hold buffers, with hold at +8.0 ps against its
10 ps margin (26.5 min). Whether the reserve shortens detailed routing is
not known yet, because run 10 was not routed in detail.

5. Not checked
==============

Timing of run 10 was read only from the flow's own two-corner reports, not
at each corner alone. The port-register spread of run 10 equals that of
run 08, since its tree is the same. No try of section 2 was taken through
routing.
