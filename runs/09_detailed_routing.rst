..
   ==========================================================================
   09_detailed_routing.rst
   Detailed routing, GDS and sign-off of the run 08 global route
   ==========================================================================

===========================================
Run 09: detailed routing, GDS and sign-off
===========================================

1. Run
======

Run 09 takes the global route of run 08 (flow of commit ``05baaff``, RTL of
commit ``e1ad06d``, global route without its repair steps) through detailed
routing, fill, the final report and the GDS, and runs the whole sign-off on
the result. Detailed routing ran on ten threads
(``make route NUM_CORES=10 SKIP_INCREMENTAL_REPAIR=1``), so that the same
global-route database was used again. The flow's antenna steps were
skipped, as in commit ``7ef7781`` and later.

2. Detailed routing
===================

The router reached zero markers in seven passes and 2 h 33 min, with a
peak of 37.4 GB. Its first pass gave the same count as in run 08 on twelve
threads, so the pass of run 08 that was stopped was not a divergence but
the normal start. The passes are given in the following table.

==== =========== ========== =========== ===========
Pass Markers     Time (min) Wire (um)   Vias
==== =========== ========== =========== ===========
0    36,240      48         860,574     1,102,649
1    4,342       54         857,814     1,079,934
2    3,123       30         857,443     1,079,303
3    149         16         857,398     1,079,521
4    10          5          857,388     1,079,421
5    1           0.1        not read    not read
6    0           0.6        not read    not read
==== =========== ========== =========== ===========

.. image:: 09_routed.png
   :width: 800

The picture shows M4 to M7 of the final database. The dense M5 field in the
east is the L-2 stage and the output stages.

3. Antenna check and the database
=================================

After the router, the stock detail-route script runs ``check_antennas``
before it writes ``5_2_route.odb``. It had not ended after 35 min, with one
thread in ``ant::AntennaChecker::Impl::buildLayerMaps`` and the others
waiting, read from the running process with gdb::

   #6  ant::wiresToPolygonSetMap(odb::dbWire*, ...)
   #7  ant::AntennaChecker::Impl::buildLayerMaps(odb::dbNet*, ...)
   #2  ant::AntennaChecker::Impl::checkAntennas(odb::dbNet*, int, bool)

This is very likely the unbuffered ``scan_en`` net, as in run 08. The
routed database was therefore written from the running process by calling
its ``write_db`` command through gdb, and the process was then stopped. The
written database has wires on all 113,835 signal nets of two or more pins.
Fill, the final report and the GDS were made from it with the flow's own
steps (``do-5_3_fillcell do-5_route do-5_route.sdc do-finish do-gds``). The
ASAP7 technology LEF has no antenna rules, and sign-off's antenna check
passes. From run 10 on, ``scan_en`` has a buffer tree.

4. Sign-off
===========

Sign-off ran in two group runs on the final database, ``--only
function,logic,timing,layout`` (40 min on ten threads) and ``--only decks``.
The failing items are given in the following table; every other check
passed.

================= ===========================================================
Check             Result
================= ===========================================================
slack             setup -56.3 ps at SS in func (101 endpoints, TNS -0.92 ns);
                  hold -20.7 ps at SS, -17.3 ps at TT, -20.0 ps at FF
clocks            port-register skew 95.2 ps at SS, 73.6 at TT, 65.4 at FF
                  against 44.4 ps; clock slew 105.9 ps at TT on 24 pins
electrical        SE pins of the unbuffered ``scan_en`` up to 1,317 ns of
                  slew; three scan ports without a buffer
ir                3.41% (23.9 mV) on VDD and 2.81% (19.7 mV) on VSS
rtl               599 of 13,468 registers' next states differ from the RTL
                  under the check's pairing
structure         75 unread inputs, all ignored by the specification, now
                  listed under ``[[allow]]``
================= ===========================================================

The worst setup path is the one that bound at placement::

   setup/func/SS: -0.056294 ns, u_back/u_candidates/read_bank_q[0]$_DFFE_PP_/QN
   to u_back/u_l2_output/read_register_q[5]$_DFFE_PP_/D; 101 of 29209 endpoints miss

The global route of this run had no repair, which is why setup is worse
than the -9.0 ps that the repaired global route of run 08 gave. The figures
of the run are given in the following table.

==================================== ==================
Figure                               Run 09
==================================== ==================
Cells, placed with fill excluded     111,744
Cell area (um2)                      14,866
Utilization                          53.6%
Wire (m)                             0.857
Power at the workload, TT (mW)       146.6 (109.6 in the SRAMs)
Clock skew (ps)                      137.5
SLVT share                           0.6%
Scan chains                          16, longest 865, shift passes
Port-register spread, own script     73.6 ps at SS, 48.9 ps at FF
==================================== ==================

Gate-level simulation passed on the synthesized and the final netlist, the
final netlist is proved equal to the synthesized one, and the layout, LVS,
antenna, crossing, constraint and power checks passed. The DRC deck (57 min)
passed on the 168 of the die's 840 windows that it samples, with 114,997
markers in the 18 rules that stock blocks also break, which sign-off does
not judge. The project's own
checks passed on the final database (floorplan and chains, SLVT share, scan
shift simulation), apart from the port-register spread.

5. Not checked
==============

No ECO was run on the routed database, so the setup and hold misses stand.
The register pairing behind the ``rtl`` miss was not traced. The whole
sign-off was not run in one command, so ``runs/signoff.csv`` was not
recorded.
