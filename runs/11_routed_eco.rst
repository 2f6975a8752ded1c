..
   ==========================================================================
   11_routed_eco.rst
   Detailed routing of run 10 and the timing ECO
   ==========================================================================

==============================================
Run 11: detailed routing of run 10 and the ECO
==============================================

1. Run
======

Run 11 takes the global route of run 10 (the ``scan_en`` buffer tree and
the M2 and M3 reserve of commit ``7b5ef4b``, RTL of commit ``e1ad06d``)
through detailed routing, fill, the final report and the GDS, and runs the
whole sign-off on the result. All steps ran on ten threads with the flow's
own targets (``do-5_2_route``, then ``do-5_3_fillcell do-5_route
do-5_route.sdc do-finish do-gds``). A timing ECO stage on the routed
database (``flow/eco.tcl``) was tried in between. Its edits met timing in
its own report, but the routing of the changed nets did not converge in
the time left, so the signed-off database is the routed one without the
ECO, and the flow runs the ECO only when its hook is given.

2. Detailed routing
===================

The router reached zero markers in seven passes and 2 h 11 min, against
2 h 33 min for run 09, with a peak of 37.6 GB. The M2 and M3 reserve cut
the first pass from 36,240 markers to 19,906. The passes are given in the
following table.

==== =========== ========== ===========
Pass Markers     Time (min) Wire (um)
==== =========== ========== ===========
0    19,906      42         872,218
1    2,874       17         869,433
2    1,828       8          869,076
3    75          1          869,025
4    1           0.9        869,025
5    1           0.3        869,025
6    0           0.3        869,025
==== =========== ========== ===========

The stock script's ``check_antennas`` found no violation and ended at
once, where in run 09 it had not ended after 35 min on the unbuffered
``scan_en``.

3. Timing ECO trials
====================

The ECO runs after the density fill step in sessions of its own. It reads
the kit's extraction of the routed wires at both corners before the SDC,
because the port budgets refer to the register nearest the mean extracted
clock arrival. On the run 09 database this view gave the same setup slack
as sign-off (-56.3 ps, 101 endpoints) and hold within 1 ps (-21.3 ps at
SS and -19.0 ps at FF, against -20.7 and -20.0). A first version read the
SDC before extraction, and then chose a reference register 48 ps early at
FF, which showed 563 hold misses instead of 89.

The stage buffers the ports that meet logic directly, repairs hold with a
10 ps margin at both corners, then setup with a 5 ps margin. Hold repair
stopped with RSZ-0064 on ten ``temporal_in_tdata`` inputs, whose register
D nets also carry the staging port's internal paths. Each of those ports
got a BUFx2 on its own input buffer's output, which carries only that
port's paths, until 5 ps of hold remained. Only the new and resized cells
were legalized, with the others LOCKED, and the wires of the 485 nets on
their pins were destroyed and routed again.

The ECO's own reports are given in the following table, ``before`` on the
routed database and ``repaired`` with the changed nets estimated from
their placement.

========= ============ ============ ============ ============
Report    Setup SS     Hold SS      Setup FF     Hold FF
========= ============ ============ ============ ============
before    -10.1 (3)    -11.2 (1)    222.3        -12.6 (13)
repaired  2.2          26.2         209.2        5.2
========= ============ ============ ============ ============

Slack is in ps, with the number of failing endpoints in parentheses. The
ECO added 235 cells (3 port buffers, 10 port-input delay buffers and the
repair's buffers), resized 12, and left 485 nets to route again.

The routing of those nets failed twice, and both runs were stopped:

- In the ECO's own session the router held the extracted parasitics as
  well, and grew to 42 GB at a fifth of its first pass, with 2 GB of the
  machine's 47 GB left.
- In a second session (``eco_route.tcl``) that read the edited database
  with its global-route guides, the first pass had 1,209,829 markers at
  40%. The cause was not found. The same pass in the ECO's own session had
  shown no marker at 20%.

Both versions pass through the whole die in the first pass, as a full
route does (about 40 min). The next try is the single session with the
router on fewer threads, or the parasitics written and the session
restarted with the incremental global route kept.

4. Sign-off
===========

The whole sign-off ran in one command on twelve threads in 42 min
(``signoff run signoff/geoduck_res.toml -j 12 --out build/signoff/full
--record``), which wrote ``runs/signoff.csv``. Its last line::

   SIGNOFF OPEN geoduck_res (not signed off): 23 passed; open: rtl, ir,
   slack, clocks, electrical; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The open items are given in the following table; every other check
passed, the DRC deck included (168 of the 840 windows sampled).

================= ===========================================================
Check             Result
================= ===========================================================
slack             setup -10.1 ps at SS in func (3 endpoints); hold -12.1 ps
                  at SS (2), -11.1 ps at TT (4), -13.1 ps at FF (16)
clocks            port-register skew 77.0 ps at SS, 65.3 at TT, 58.9 at FF
                  against 44.4 ps; clock slew 96.7 ps at TT on 25 pins
electrical        slew up to 4.42 ns on 1,341 pins on and behind a constant
                  net of the staging port; ``scan_out[15]`` and
                  ``scan_out[2]`` without a buffer
ir                4.09% (28.7 mV) on VDD and 2.77% (19.4 mV) on VSS
rtl               599 of 13,468 registers paired wrongly, as in run 09
================= ===========================================================

Some lines of the report::

   fail setup/func/SS: -0.010128 ns (at least 0), u_back/u_candidates/read_bank_q[1]$_DFFE_PP_/QN
        to u_back/u_l2_output/read_register_q[0]$_DFFE_PP_/D; 3 of 29209 endpoints miss
   fail hold/func/FF: -0.013057 ns (at least 0), scan_in[0] to u_front/u_l1_output/entry[79]$_DFFE_PP_/SI;
        16 of 29205 endpoints miss
   fail slew/func/SS: 1341 pins over; worst u_back/u_staging/u_port/_1829_/D 4.424 ns (at most 0.32)
   fail drop/VDD: 4.0937 % (at most 2), 28.7 mV at u_back/u_candidates/place23410 (419.634, 51.03)

The ``scan_en`` slew of run 09 is gone with the buffer tree. The slew that
remains is on ``u_back/u_staging/u_port/_1082_``, a NOR2x1 with one input
tied high, so a constant 0, into 257 pins of the staging port's skid
stage. That stage's ``out_ready`` is tied to 1 in the RTL, and hierarchical
synthesis keeps the dead logic. Run 09 had the same 1,300 pins behind the
``scan_en`` pins. The ``rtl`` miss is explained in commit ``acf85a3``:
synthesis widened three register arrays and so renamed their words. The
flow now maps the arrays as read, and ``rtl`` passes on a fresh
synthesized netlist, but this layout is older.

The run's figures against run 09 are given in the following table.

==================================== ================== ==================
Figure                               Run 09             Run 11
==================================== ================== ==================
Setup WNS at SS (ps)                 -56.3 (101)        -10.1 (3)
Hold WNS at FF (ps)                  -20.0 (96)         -13.1 (16)
Port-register skew at SS (ps)        95.2               77.0
Wire (m)                             0.857              0.869
Router time                          2 h 33 min         2 h 11 min
Cell area, sign-off (um2)            14,866             15,077
Utilization, cells and taps          53.6%              53.9%
Power at the workload, TT (mW)       146.6              146.7
IR drop VDD / VSS                    3.41% / 2.81%      4.09% / 2.77%
SLVT share                           0.6%               0.8%
Scan chains                          16, longest 865    16, longest 865
Port-register spread, own script     73.6 SS, 48.9 FF   57.8 SS, 44.9 FF
==================================== ================== ==================

The project's own checks on the final database gave: floorplan and chains
pass (``scripts/check_floorplan.tcl``), SLVT share 0.8% passes, the scan
shift simulation of ``6_final.v`` passes on all 16 chains, and the
port-register spread fails. It was run with the final SPEF, which
``make check-routed`` now hands to it; before, that target left it on the
placement estimate (91.7 ps at SS and 61.9 ps at FF on this database).

.. image:: 11_routed.png
   :width: 800

The picture shows M4 to M7 of the final database.

5. Not checked
==============

The ECO's routing was not finished, so its slack after routing is not
known. The cause of the 1.2 million markers in the second session was not
found. The DRC deck sampled 168 of the 840 windows. TT hold was not in the
ECO's view, which has the slow and fast corners only. The port-register
skew and the IR drop had no new attempt in this run.
