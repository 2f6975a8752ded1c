..
   ==========================================================================
   21_routed_signoff.rst
   Routed build with the designed tree, sign-off and the timing ECO
   ==========================================================================

=================================================
Run 21: routed build, sign-off and the timing ECO
=================================================

1. Run
======

Run 21 is the build of commit ``a9623e6`` (clock-gate reach of 60 um, run
20 record) in a clean clone with an empty ``build/``. ``make cts`` and the
flow's ``grt`` target ran on seven threads beside run 20, and ``make
signoff NUM_CORES=12`` then carried it on from detailed routing in the
same ``build/``, where make's content stamps kept every earlier stage.

Its sign-off (section 4) left one hold miss and slew misses open. The
clone was then moved to commit ``82e59eb``, which turns the timing ECO on
as the density fill step's hook, and ``make signoff NUM_CORES=12`` was
started again; make redid the fill step, the ECO and everything after
it. The ECO was changed three more times (commits ``93f5079``,
``1cf984d`` and ``d571d17``), each time with the clone moved and make
started again (section 5). Its route left DRC markers, so commit
``839cd02`` turns it off by default, and make built the final database
again without it (section 6). Run 23 is the ECO of ``82e59eb`` tried
beforehand on a copy of run 21's routed work area on four threads,
stopped after its router's first pass.

The steps took the times in the following table.

================================= ========== ==============================================
Step                              Time       Result
================================= ========== ==============================================
Synthesis                         2.8 min    94,303 cells after synthesis
Floorplan, macros, taps, grid     1.5 min    fixed 4:1 outline
Global placement                  5.2 min    16 chains stitched
Repair and detailed placement     8.5 min
Clock tree and repair             6.5 min    setup +15.05 ps, hold +10.00 ps (4,614 hold buffers)
Global route and repair           18.9 min   no overflow, setup +15.04 ps, hold +10.00 ps
Detailed route                    69.4 min   0 markers after 7 passes, 42.0 GB peak
Fill, report, GDS                 8.2 min
Sign-off (``signoff run -j 12``)  26 min     SIGNOFF FAIL, section 4
================================= ========== ==============================================

The first six steps ran on seven threads, the rest on twelve. The cells
after synthesis are 3,827 fewer than run 12's 98,130 (RTL of ``5f13cbe``).

2. Detailed routing
===================

The markers at the end of each pass are given in the following table.

==== ======= ==== =======
Pass Markers Pass Markers
==== ======= ==== =======
0    28,607  4    5
1    3,841   5    5
2    2,447   6    0
3    100
==== ======= ==== =======

No ``Rect Only`` marker was left on the tree's wide wires, which now keep
double width on M6 and M7 only (design review DR-30), against 18 to 26 in
run 18's last eight passes. The route took 69.4 minutes against run 18's
176 minutes without convergence. The routed database holds 0.838 m of
wire and 1.01 million vias; M1, M8 and M9 carry no signal wire.

3. Clock tree
=============

Sign-off's ``clocks`` check on the routed database, with sign-off's own
extraction, passed every item::

   port_skew/func/SS/clk   0.019662 ns (at most 0.04444), 0 of 1099 port registers over
   port_skew/func/TT/clk   0.014467 ns (at most 0.04444)
   port_skew/func/FF/clk   0.013178 ns (at most 0.04444)
   slew/func/TT            46.27 ps (at most 60), u_back/u_l2_stage/source_1_q[39]$_DFF_P_/CLK; 0 of 12952 pins over

``scripts/port_spread.tcl`` on the final database with the flow's
extraction (``6_final.spef``) read 25.9 ps at SS and 15.1 ps at FF about
the mean (``make check-routed``). The mean ``clk`` arrival is 476 ps at
SS, 372 ps at TT and 313 ps at FF.

4. Sign-off before the ECO
==========================

``signoff run`` gave::

   SIGNOFF FAIL geoduck_res (not signed off): 24 passed; failed: ir, clocks;
   open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

``ir`` and ``clocks`` failed only on their pending rows, under which
nothing failed any more (``remove the row``). The figures are given in the
following table.

=============================== ===========================================================
Figure                          Run 21 before the ECO
=============================== ===========================================================
Setup, worst (SS / TT / FF)     +10.1 / +161.4 / +214.8 ps
Hold, worst (SS / TT / FF)      +11.3 / +5.5 / -0.5 ps; at FF ``scan_in[0]`` to
                                ``u_front/u_l1_output/entry[209]`` SI, one endpoint
Slew over 0.32 ns               24 pins at SS, 11 at TT, 10 at FF; worst
                                ``scan_en_tree_2_1/A`` 0.530 ns at SS
Static drop                     VDD 1.66% (11.6 mV), VSS 1.50% (10.5 mV), against 2%,
                                at BASE0 (111.8, 128.0 um)
Power (TT, workload)            100.8 mW, 63.6 mW of it in the SRAM macros
Cells, utilization              105,696 cells, 52.9% of the core
DRC                             0 markers of the deck's 258 rules
=============================== ===========================================================

Thirteen of the 24 slew misses at SS are inputs of the scan-enable tree
(``flow/scan_enable_tree.tcl``): both modes hold ``scan_en`` constant, so
design repair leaves that tree alone, and its upper levels drive buffers
100 um and more away from one ``BUFx12f``. The other eleven are line-buffer
and L-2 nets between 0.3236 and 0.3386 ns, over the limit by at most 19 ps
under sign-off's extraction.

The own scripts on this database: the floorplan check passed, the SLVT
share is 1.3% (1,342 of 105,696 cells), the port-register spread passed
at SS and FF, and the chain trace passed 16 chains. The scan shift
simulation and the four-state check were stopped before they ended, when
the revision's step was stopped to free the machine for the ECO.

5. Timing ECO
=============

Run 23 ran the ECO stage of ``82e59eb`` on a copy of run 21's routed work
area, on four threads. Its edit session took 347 s and 4.2 GB. Its own
extraction read the same worst hold as sign-off within 0.3 ps::

   ECO before   slow  setup worst     10.1 ps
   ECO before   slow  hold  worst     10.8 ps
   ECO before   fast  hold  worst     -0.8 ps    1 endpoints under 0
   ECO port buffer on test_mode
   [INFO RSZ-0034] Found 34 slew violations.
   [INFO RSZ-0038] Inserted 43 buffers in 34 nets.
   [INFO RSZ-0032] Inserted 4 hold buffers.
   ECO hold delay on temporal_in_tvalid, round 1
   ECO hold delay on temporal_in_tdata[120], round 1
   ECO repaired fast  hold  worst      3.0 ps
   ECO 51 cells changed: 51 new, 0 moved
   ECO route: 729 nets to route (633 released near 52 changed cells),
   107097 nets held with 910488 shapes near the routes and 888068 left out

Its router's first pass took 22 minutes and 26 GB on four threads and
ended with 2,230 markers. It was stopped there, so that the stage runs
inside make on the build itself.

The ECO stage then ran four times inside ``make signoff`` on run 21's
routed database, on its own eight threads. The results are given in the
following table.

=========== ========= ============== ==================================================
Commit      Edits     Route          Result
=========== ========= ============== ==================================================
``82e59eb`` 51 cells  1,901 s, 27 GB 0 markers; FF hold -2.0 ps on ``scan_in[0]`` to
                                     ``u_front/u_l1_output/entry[209]`` SI
``93f5079`` 55 cells  1,498 s, 29 GB 0 markers; stopped on 2 nets without wires
``1cf984d`` 55 cells  3,000 s, 29 GB 0 markers after 39 passes; FF hold -2.0 ps on the
                                     same path; sign-off below
``d571d17`` 53 cells  stopped        the router was ended by the kernel at 26 GB while
                                     two sign-off runs shared the machine
=========== ========= ============== ==================================================

The first ECO repaired the slew misses, but its after-route report read
-2.0 ps of hold at FF on the one endpoint that it was meant to mend. Its
repairs set the placement as the parasitics source, and from then on the
timer estimates every net from its placement, not only the changed ones.
An OpenSTA session on its final database read that path at -1.89 ps with
the extracted wires and +16.29 ps once ``estimate_parasitics -placement``
had run, so the repair saw it met and left it. ``93f5079`` puts a delay
buffer behind each port buffer whose input reads under 5 ps of hold on
the extracted wires, before the source is set: six ports (``scan_in[0]``,
``[4]``, ``[13]``, ``[14]``, ``temporal_in_tvalid``,
``temporal_in_tdata[120]``). It placed them before the incremental global
route started, so two of the new nets got no guides, and the router left
them unwired; a session on the edited database listed them
(``eco_hold_scan_in_13__extracted_1``, ``..._14__...``). ``1cf984d``
starts the incremental route first; its edited database, made by the
stage's dry run in a copy, has 101 unwired nets and none without guides.
Its route still read -2.0 ps on the same path: ``scan_in[0]``, ``[13]``
and ``[14]`` each drive a second input buffer with no load besides the
stitch's ``scan_in_buffer_N``, and the delays went behind those. The
stage of ``d571d17`` puts them behind the buffer that reaches the missed
endpoint; a dry run showed them on the stitched scan nets, but its route
was not finished.

Sign-off on the final database of the ``1cf984d`` ECO, with the pending
list empty, gave (the run was stopped after its ``drc`` check)::

   PASS  electrical   13 of 13 items passed
   FAIL  slack        34 of 36 items passed   (hold -2.0 ps at FF, one endpoint)
   FAIL  lvs          6 of 7 items passed
         fail gds/wires: 10 wires, vias or pins of the database are missing from the GDS
   FAIL  drc          2 of 9 items passed
         fail rule/V1.M2.EN.2: 41143 of 'enclosure of V1 by M2 on one side : 5nm'
         fail rule/M3.S.6: 2240 of 'Min. corner-to-corner spacing between two M3 : 20nm'
         fail rule/M2.S.6: 388 of 'Min. corner-to-corner spacing between two M2 : 20nm'
         fail rule/V1.S.3: 13, rule/M2.S.2: 2, rule/M4.S.2: 2
         note: the deck ran on 171 of the die's 855 windows

and passed ``ir``, ``clocks`` and the other checks. The build without the
ECO passed ``drc`` and ``lvs`` (section 4), so the ECO's route, which
holds every other net as special wiring and gives the router only the
shapes within 2 um of the routed nets' guides, is the cause; which of its
steps leaves the V1 enclosure markers was not found. The ten GDS misses
are M2 wire ends of rerouted nets whose DEF line ends with a point 3 nm
back inside the previous segment's 9 nm extension, with extension 0;
the GDS step joins such a line into one path and reports "Joining path
(or parts of it) because of short-edged begin or end segments" for it.

6. Build without the ECO
========================

``make signoff NUM_CORES=12`` on commit ``839cd02`` in the same clone
redid the density fill step, whose hook printed ``ECO stage off
(GEODUCK_ECO = 0)``, the final report, the GDS and the sign-off. With the
ECO off, the final database is the routed database with fill, as in
section 4, and the pending list holds the two open items (``slack`` and
``electrical``) with their attempts. The final report took 7 minutes and
the sign-off (``-j 12``, ``--record``, written to ``runs/signoff.csv``)
21 minutes. It gave::

   SIGNOFF OPEN geoduck_res (not signed off): 26 passed; open: slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, faults, record

with every figure of section 4 again: setup +10.1 / +161.4 / +214.8 ps,
hold +11.3 / +5.5 / -0.5 ps at SS / TT / FF, 24 / 11 / 10 pins over the
slew limit, VDD drop 1.66%, port-register skew 19.7 ps at SS, clock-pin
slew 46.3 ps at TT, 105,696 cells, 0.838 m of wire, 100.8 mW. The GDS has
the same size as section 4's (171,134,784 bytes). OpenSTA on this final
database with the flow's extraction and the revision's SDC read +160.2 ps
at SS on the coefficient outputs at 470 ps (``l1_last``).

The own scripts of ``make check-placed`` and ``make check-routed`` then
all passed::

   FLOORPLAN CHECK PASS                         (placed and final databases)
   PASS  slvt_share       1.3% (1342 SLVT of 105696 cells; at most 25%)
   PORT SPREAD PASS clk corner=slow spread=25.9 ps limit=44.4 ps
   PORT SPREAD PASS clk corner=fast spread=15.1 ps limit=44.4 ps
   TRACE PASS chains=16 longest=856 flops=12948
   SCAN SHIFT PASS chains=16 longest=856 flops=12948
   XCHECK PASS

7. Not checked
==============

The I/O revision's build on run 21 had not ended when this record was
written, and the hand-off views were not written from run 21. The port-register spread
script was not run at TT. ``.ci/run`` was not measured again. A rewrite
of the DEF's short wire ends ahead of the GDS step was tried on the
``1cf984d`` database outside the flow: it took the GDS misses from 10 to
4, and left 4 where the statement went on in the next line; it is not in
the flow.
