..
   ==========================================================================
   31_enable_mend.rst
   Rebuild after the temporal port's ENABLE mend
   ==========================================================================

==============================================================
Run 31: rebuild after the temporal port's ENABLE mend
==============================================================

1. Run
======

Run 31 builds commit ``9bcf22b`` from synthesis. In that commit the
temporal in port takes no beat while ``CTRL.ENABLE`` is 0, as the
interface specification requires (section Flow control). Before it,
``temporal_in_tready`` was made from the port and room registers alone. So
after a reset the port took up to 256 stale beats before software set
``ENABLE``, and clearing ``ENABLE`` in mid-traffic did not stop it. The
testbench ``tests/enable/`` shows both, and a stale beat over ``rst_n``
corrupts the restarted plane. Its three runs fail on the RTL of commit
``e6a9073`` and pass on ``9bcf22b``. The build is also the first routed
one with the two flow changes of commit ``b62ecc0``: the timing ECO judges
the endpoints again after its slew repair, and the stitcher puts an ungated
flop at both ends of every chain.

The run was staged: ``make final NUM_CORES=12`` in a clean clone, then
``make signoff NUM_CORES=12`` in the same clone once the pending rows had
been removed (commit ``150d8ea``). ``make signoff`` found the flow's stages
up to date and ran the base's checks side by side and then the I/O
revision. The tree step stopped once (section 3), and the flow went on from
the placed database with commit ``a45d05f``. The steps took the times in
the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Synthesis                         3.4 min    89,273 cells (89,138 in run 30)
Floorplan                         1.3 min    50.5% of the fixed core
Global and detailed placement     16.3 min   repair from -92.4 ps to +0.008 ps
Tree step                         7.0 min    section 3
Global route and repair           18.6 min   no overflow, setup +15.1 ps, hold +10.0 ps
Detailed route                    62.4 min   0 markers after 7 passes, 41.7 GB peak
Timing ECO                        46.7 min   32 cells added, route 40.8 min, 0 markers,
                                             41.3 GB peak
Report and GDS                    5.0 min
Base checks side by side          36 min     SIGNOFF PASS, 28 passed (section 4)
I/O revision and its checks       74 min     SIGNOFF PASS, 29 passed (section 5)
================================= ========== ==============================================

2. Timing ECO
=============

Before the ECO, the flow's extraction read setup +9.5 ps at SS and hold
-0.9 ps at FF on one endpoint. The ECO put delay cells before 11
endpoints, buffered one port, and found no endpoint under its margin after
the slew repair::

   ECO 11 endpoint hold delays
   ECO 0 endpoint hold delays after the slew repair
   ECO repaired fast  hold  worst      5.1 ps  TNS       0.0 ps      0 endpoints under 0
   ECO after    slow  setup worst     10.5 ps  TNS       0.0 ps      0 endpoints under 0
   ECO after    fast  hold  worst      4.1 ps  TNS       0.0 ps      0 endpoints under 0

3. Tree step
============

The first tree step stopped in its second tap balancing with ``invalid
command name "NULL"``. Tap ``clock_tap_12_net`` had no sink in this
placement (CTS-0041), so the gate step's removal of unloaded clock
buffers took its buffer and net, and the balancing looked the net up by
name. ``flow/clock_balance.tcl`` now skips a tap whose net is gone and
reports it as removed::

   BALANCE clock_tap_12_net   removed
   GATE 89 gates moved, 47 buffers of their tree removed, register mean 541.5 ps

4. Base sign-off
================

Sign-off passed every check in both modes at every corner::

   SIGNOFF PASS geoduck_res: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its main figures are given in the following table beside run 30's.

================================== ============================ ============================
Figure                             Run 30                       Run 31
================================== ============================ ============================
Setup, worst (SS / TT / FF)        +10.4 / +145.1 / +209.1 ps   +10.5 / +133.2 / +195.3 ps
Hold, worst (SS / TT / FF)         +22.6 / +2.4 / -9.0 ps       +24.0 / +15.3 / +4.1 ps
Port-register skew (SS / TT / FF)  94.8 / 66.7 / 49.6 ps        32.6 / 24.2 / 19.2 ps
Clock-pin slew at TT               54.6 ps                      37.9 ps
Block power on the workload, TT    41.16 mW                     40.93 mW
Drop basis (``power_mw``)          87.16 mW                     86.93 mW
Static drop, VDD / VSS             1.25% / 1.12%                1.25% / 1.12%
Synthesized and final cells        89,138 and 103,201 placed    89,273 and 101,580
================================== ============================ ============================

The worst setup at SS is ``u_back/u_l2_output/chosen_q[0]`` to
``g_quantizer[0].u_quantizer/sum_q[16]``. The new path from
``ctrl_enable`` in the register file to ``temporal_in_tready`` is the
worst output path at every corner, +95.0 ps at SS against its 400 ps
output budget. The worst hold at FF, +4.1 ps, is on the write data of line
buffer bank 1 (``g_bank[1].write_data[35]`` to the macro's ``wd_in[35]``).
The port-register skew counts the scan-chain ends through ``scan_in`` and
``scan_out``, and every chain end is now an ungated flop. Its worst
register is ``u_back/u_temporal_out/u_port/skid_data[96]`` at 452.3 ps
against the mean of 484.9 ps at SS.

The block's power by part, from ``scripts/power_parts.py``, is 10.05 mW in
the macros, 9.31 mW in the clock network, 10.85 mW in the sequential
cells, 10.61 mW in the combinational cells and 0.12 mW in the clock gates.
Gated flops are 9,692 of 12,972, as in run 30. Coverage is 99.7% of lines
and 99.1% of branches, and mutants 29 of 30 and 18 of 20, with the same
three survivors (3, 92 and 93). The enable testbench is an extra bench, so
it counts in the coverage and mutant checks but not in the bench check.

Beside the sign-off, the project's own scripts passed: floorplan and
keepout on the placed and final databases, SLVT share 0.4% placed and 1.8%
final, port spread 34.6 ps at SS and 18.0 ps at FF, SRAM clocks worst
44.4 ps from the register mean at SS and 28.5 ps at FF, scan shift of the
final netlist and the four-state check. Sign-off's routing and drc items
passed on the routed database before the timing ECO. The layout is
``runs/31_final.png``.

5. I/O revision
===============

``make signoff-revision`` built the I/O revision on run 31's final
database and ran its sign-off beside its own scripts. The first three
edit sessions stopped or were stopped. The first stopped in its setup
repair with GRT-0703 (``No segment was found in the routing that connects
to the pin position``). With debug output the repair's first endpoint
ended by restoring its best slack, after which the worst slack read
-41.8 ps against -21.2 ps, and the error came on the next endpoint, from
the incremental global route that runs beside the repair. Leaving pin
swaps out stopped the same way, and so did routing the pin edits before
the repair with the incremental route started again. Starting the
incremental route only after the repair left the 131 new pin nets without
guides, which the route session's own check reported, and an own session
on the base showed that reconnecting a pin does not make the router route
a net again.

``eco/revision.tcl`` now ends the incremental route, which routes the pin
edits, ahead of the setup rounds. The rounds swap VT and size cells up
only, so that no net changes its pins, and the incremental route starts
again for legalization. The fourth session ran through::

   REVISION setup round 2: 10 cells added or changed, worst 10.5 ps at SS on the base's extraction and 262 estimated nets (131 of them rewired)
   REVISION cells: 131 added, 0 removed, 2 resized, 19 VT swaps in place, 0 moved; fillers 986 removed, 1137 added
   REVISION route: 0 markers left by the router
   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (/work/r31/constraints/func_revision.sdc)
   SIGNOFF PASS geoduck_res_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The edit session took 510 s (5.6 GB) and the route session 2,275 s
(40.3 GB), and the sign-off about 17 minutes. Its figures are given in
the following table.

================================== ============================
Figure                             Run 31's revision
================================== ============================
Setup, worst (SS / TT / FF)        +10.3 / +141.6 / +194.6 ps
Hold, worst (SS / TT / FF)         +23.7 / +15.3 / +5.4 ps
Port-register skew (SS / TT / FF)  31.8 / 23.6 / 18.7 ps
Clock-pin slew at TT               37.9 ps
Changed share                      0.0015 (at most 0.03)
Block power on the workload, TT    40.99 mW
Static drop, VDD / VSS             1.25% / 1.12%
================================== ============================

The frozen items (ports, clock tree, logic, outline) and the equivalence
with the synthesized netlist passed. The own scripts passed: floorplan
with 131 ``temporal_out`` pins on the east edge, the bump landings of the
revision's grid, SLVT 1.8%, the port budget, port spread 34.0 ps at SS
and 17.6 ps at FF, and the scan shift.

6. Not run
==========

``signoff run --release`` and the hand-off views were not run on these
databases.
