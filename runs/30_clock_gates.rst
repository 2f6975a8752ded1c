..
   ==========================================================================
   30_clock_gates.rst
   First build with gated SRAM and register clocks
   ==========================================================================

==========================================================
Run 30: first build with gated SRAM and register clocks
==========================================================

1. Run
======

Run 30 builds the power recovery of release 1.1 from synthesis: every SRAM
macro clocked through its wrapper's gate, 69 gates on idle register
groups, the line buffer's bank enables registered beside their gates, and
the tree step that hangs the SRAM gates on the register tree (design
review P-1 to P-4). It is a staged run, not a release build: ``make place``,
``make cts``, the global route, ``make final`` and then the base's checks
side by side, all on twelve threads in a clone holding the RTL and flow of
commit ``d9bdf89``, the sign-off configuration of commit ``08810e3`` and
the port-spread script of the commit that adds this record. The I/O
revision was then built on its final database by the same ``make signoff``
(section 9).

Sign-off failed on two items, hold at FF by 9.0 ps on one scan path and the
port-register skew of ten scan-chain ends (sections 5 and 6). The block's
power on the workload is 41.2 mW against the goal of 60 mW, and every other
check passed.

The tree step was started three times. The first stopped in
``flow/clock_gates.tcl`` (``invalid command name "NULL"``), because it
looked gates up by their timing names, which lose the escapes of names from
generate loops; it now takes the database name. The second was stopped by
hand after the SRAM step, because with the wrapper's ICGx1 and a BUFx4f the
macro clock pins arrived up to 111 ps after the register target at SS
(``u_back/u_staging/g_bank[0].u_tin/u_macro`` at 652.5 ps against
541.3 ps): the step had hung gates 65 to 77 um away on pad chains of BUFx2
(section 3). The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Synthesis                         2.8 min    89,138 cells (94,303 in run 28)
Floorplan                         1.3 min    50.5% of the fixed core
Global and detailed placement     15.4 min   repair from -58.6 ps to +0.047 ps
Tree step                         8.7 min    section 3
Global route and repair           24.5 min   no overflow, setup +15.1 ps, hold +10.0 ps
Detailed route                    85.3 min   0 markers after 6 passes, 41.5 GB peak
Timing ECO                        70 min     38 cells added, route 62.2 min, 0 markers,
                                             42.0 GB peak
Base checks side by side          38 min     SIGNOFF FAIL, 26 passed
================================= ========== ==============================================

2. Netlist
==========

The gated groups lose their load multiplexers, so synthesis gave 5,165
cells fewer than run 28, and the netlist fills 50.5% of the fixed core
against 51.1%. The floorplan step accepts 2 points about 52%. The source
ring's stage takes 16 flops more and the line buffer's bank enables 8, and
the final database has 12,972 sequential cells against 12,952 in run 28.
CI's checks passed on
the globally placed netlist: the floorplan and scan-target check, ``signoff
run --early`` (5 passed) and the scan shift of 16 chains, the longest of
857 flops.

3. Tree step
============

The 69 new register gates and the 20 existing ones were hung on the
register tree by ``flow/clock_gates.tcl``::

   GATE u_front/u_source_delay/g_upper\[30\].u_gate/u_icg    16 registers  branch   77.0  was  545.2  now  495.8 ps on clock_tap_0_net (24 um)
   GATE u_registers/u_file/u_ctrl_gate/u_icg             2 registers  branch   65.6  was  540.1  now  475.9 ps on clknet_0_clock_tap_1_net (26 um)
   GATE 89 gates moved, 39 buffers of their tree removed, register mean 542.1 ps

The tree builder gives each small gate two levels of buffers, so a gate of
16 flops has a branch of 65 to 88 ps. Near the west end the nets within
60 um of the source ring's gates are the tap nets at 460 and 496 ps, and
the gate of entry 30 lands 31 ps after the register target.

Each SRAM gate is made an ICGx8DC beside its macro's clock pin. By the
Liberty tables at SS it drives the 25 fF pin in 48 ps with 49 ps of slew,
where the ICGx1 and a BUFx4f take about 82 ps and 75 ps (27.3 ps for the
ICGx1 into 1 fF and 53.4 ps for the BUFx4f into 23 fF). The gates were
hung twice more with the offset from the chosen net's driver to the pin as
measured, which came out at 49 to 90 ps for stubs of 6 to 78 um. The SRAM
clock pins then arrived as given in the following table, by placement
estimate at SS, against the register target of 541.3 ps.

=============================== ================= ===========
Macros                          Clock pin (ps)    Slew (ps)
=============================== ================= ===========
CAND0 to CAND3                  527.0 to 531.7    40.7 to 41.3
TIN0, TIN1                      545.0, 545.7      41.4
TOUT0, TOUT1                    571.6, 570.9      41.0, 41.1
BASE0, BASE1                    543.6, 544.2      41.1
LB0 to LB7                      539.2 to 547.9    40.5 to 41.0
SRC0, SRC1                      564.2, 563.5      41.5
=============================== ================= ===========

On the final database with the flow's extraction, ``make check-routed``
reads the worst SRAM clock pin 48.3 ps from the mean of the 12,854
register clock pins (511.5 ps) at SS and 28.8 ps from it (335.4 ps) at
FF::

   SRAM CLOCKS corner=slow register mean 511.5 ps over 12854 pins, worst SRAM offset 48.3 ps
   SRAM CLOCKS corner=fast register mean 335.4 ps over 12854 pins, worst SRAM offset 28.8 ps

4. Power
========

Sign-off's power on the workload at TT, grouped by
``scripts/power_parts.py``, is given in the following table beside run 28's
(``runs/29_power_baseline.rst``).

================ ============= =============
Part             Run 28 (mW)   Run 30 (mW)
================ ============= =============
SRAM macros      63.603        10.047
Clock gates      0.025         0.118
Clock network    12.199        9.376
Sequential       13.805        10.843
Combinational    11.207        10.775
Block            100.839       41.160
================ ============= =============

The goal figure ``workload_power_mw`` is 41.16 mW (at most 60) and
sign-off's ``power_mw``, the drop's basis with the specification's 46 mW of
macro power added, 87.16 mW. The macros now take their internal power in
proportion to their enable duty (CAND 0.482 mW of internal power a macro at
a duty of 0.158, LB 0.009 mW at 0.003), and their leakage of 2.578 mW is
unchanged. Flops with a clock pin under 2.2e9 toggles a second, which counts
the 118 ``reg_clk`` flops too, are 9,692 of 12,972 (74.7%) against 7,078 of
12,952 (54.6%) in run 28, and the clock network takes 9.38 mW against
12.20 mW. The static drop on the new basis is 1.25% on VDD (8.75 mV) and
1.12% on VSS (7.84 mV), at the base FIFO's macro as before, against 1.66%
and 1.50% on run 28's basis of 100.8 mW.

5. Hold at FF
=============

Sign-off's hold check failed at FF in both modes by 9.0 ps on one
endpoint::

   fail hold/func/FF: -0.008955 ns (at least 0), u_back/u_staging/g_entry[1].word_q[120]$_DFF_P_/QN to u_back/u_staging/low_half_q[13]$_DFF_P_/SI; 1 of 29071 endpoints miss

Before the timing ECO the path had +46.7 ps at FF by the ECO's extraction,
because ``word_q[120]`` drove its far functional load and the scan input
together (19.9 fF, 120.6 ps of slew, 74.3 ps from clock to output). The
ECO's slew repair then buffered that net, the flop drove only the scan
input (1.8 fF, 37.9 ps), and the path lost 36 ps. The ECO's own report read
it after the repair and before its route (``ECO repaired fast hold worst
-7.9 ps``), and nothing acted on it, since the endpoint hold round runs
before the slew repair. The ECO now judges the endpoints once more after
the slew repair (``flow/eco.tcl``). That change has not been run yet.

6. Port-register skew
=====================

Sign-off's clock check failed at every corner in the functional mode::

   fail port_skew/func/SS/clk: 0.094849 ns (at most 0.04444), u_front/u_source_delay/g_upper[30].entry[8]$_DFF_P_/CLK at 0.5714, mean 0.4766; 10 of 1098 port registers over

The registers over are ends of scan chains, which sign-off counts as port
registers through ``scan_in`` and ``scan_out``. The stitcher had put five
chain heads on source ring entries and two on ``read_hold`` of the
register file, all behind small gates whose branches are balanced only to
the net that the gate joins (section 3)::

       8    857 clk      inverted  \u_front/u_source_delay/g_upper[31].entry[6]$_DFF_P_
       6    857 clk      inverted  \u_registers/u_file/read_hold[3]$_SDFF_PN0_

The project's own port-spread script leaves the scan ports out and passed
with 28.6 ps at SS. The stitcher now moves the first and the last ungated
flop of each chain to its ends (``flow/scan_stitch.tcl``), so that every
chain end hangs on a tap balanced by the padding. The chains are stitched
in the global placement hook, so the change needs a build from there.

7. Other results
================

Setup met at every corner in both modes, +10.4 ps at SS on the enable of
CAND3's gate (``u_back/u_l2_output/read_index[6]`` to
``u_back/u_candidates/g_bank[3].u_cand/u_gate/u_icg/ENA``), +145.1 ps at
TT and +209.1 ps at FF. Hold was +22.6 ps at SS and +2.4 ps at TT, the
latter on the path of section 5. Clock-pin slew at TT was 54.6 ps at most
(``u_front/u_filter/l2in_pred[13]``), 0 of 12,972 pins over 60 ps.
Electrical, routing, drc (0 judged markers), lvs, ir, power, goals,
equivalence, crossings, coverage (99.8% and 99.3%), mutants (29 of 30,
18 of 20) and the bench passed. The placed database has 103,201 cells and
0.845 m of wire. The own scripts passed: floorplan (macro keepout clean),
SLVT share 0.3% placed and 1.5% final, port spread 28.6 ps at SS and
14.3 ps at FF, scan shift of the final netlist, and the four-state check.
The layout is ``runs/30_final.png``.

8. Extraction correlation
=========================

Run 28's notes had the input-delay reference clock 19 ps apart between the
flow's parasitics and sign-off's. On run 28's final database the two SPEF
files carry the same values on every line and differ only in the date, the
divider and the form of the names of the nets below clock gates
(``clknet_0_u_front\/u_l1_stage\/clk_dequantize`` in the flow's
database and SPEF, plain slashes in sign-off's copies of both). Read each
with its own database, they give the same reference pin
(``u_front/u_l1_stage/g_quantize[1].u_dequantizer/carry_q[30]``), the same
mean (478.47 ps) and sign-off's worst setup (+8.43 ps) and hold
(+22.10 ps). Read across, 737 buffer outputs below the clock gates lose
their parasitics, the gated registers arrive early, and the reference pin
moves 19.2 ps, which was the difference seen. The ECO's own view of run 28,
rebuilt in a session of both corners, read slow setup 0.15 ps kinder than
sign-off (+8.58 against +8.43 ps), within the flow's setup margin of
15 ps. No flow setting was found kinder than sign-off, and the flow was not
changed for it. These figures come from own openroad sessions on run 28's
databases, which are not part of the repository.

9. I/O revision
===============

``make signoff`` built the I/O revision on run 30's final database and ran
its sign-off (``signoff/geoduck_res_eco.toml``) beside its own scripts. Its
edits added 134 cells, removed 1 and swapped 2 to another VT in place, with
the clock tree held (2,690 cells)::

   REVISION cells: 134 added, 1 removed, 0 resized, 2 VT swaps in place, 0 moved; fillers 966 removed, 1135 added
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (/work/r29/constraints/func_revision.sdc)

Its route ended with 0 markers. Sign-off failed on the clocks check alone,
with the base's port-register skew (94.99 ps at SS on the same scan-chain
end), and passed 28 checks: setup +10.3 / +145.4 / +204.1 ps and hold
+21.0 / +11.4 / +4.5 ps at SS, TT and FF, the changed share 0.0015 (at most
0.03), equivalence and the frozen items, the drop (1.25% and 1.12%) and
``workload_power_mw`` 41.22 mW. Its worst hold at FF is on another path
(``u_front/u_base_fifo/u_skid/out_data[49]`` to
``u_front/u_filter/horizontal[5][1]`` SI), and why the path of section 5
passes in the revision was not read. The own scripts passed
(floorplan with 131 ``temporal_out`` pins on the east edge, SLVT 1.5%,
port spread 28.2 and 14.3 ps, scan shift).

10. Not run
===========

``signoff run --release`` and the hand-off views were not run on these
databases. The ECO and stitching changes of sections 5 and 6 have not been
built past global placement.
