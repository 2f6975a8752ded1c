..
   ==========================================================================
   19_io_eco_routed.rst
   Routing trials of the I/O revision on run 12
   ==========================================================================

===============================================
Run 19: routing trials of the I/O revision
===============================================

1. Run
======

Run 19 takes the I/O revision through its edits on run 12's routed database
(``6_final.odb`` with ``6_final.spef``, die 563.76 by 140.94 um) and tries
the detailed route of the touched nets. The base files were copied into the
work area as the variant ``base``, and the revision targets ran with the
base taken as built (``make -o final``), on three threads. The logs show
no synthesis or base step. The revision was not routed to the end, so the
final report, the GDS and the whole sign-off of the revision were not run.
The checks that do not need wires were run on the edited database
(``revision/6_revision.odb``), and the port budget of the coefficient
outputs was tested on run 12's final database.

The steps are given in the following table. Each time and peak is that of
the whole make call or session, measured with ``/usr/bin/time``.

=============================================== ========= =========== ==============================
Step                                            Time      Peak memory Result
=============================================== ========= =========== ==============================
``make -o final revision-edit``                 8.9 min   4.65 GB     edits, repair, global route
Route, one session over the die                 24.4 min  18.1 GB     stopped at 10% of pass 0
Route, window 145 um, ``-no_pin_access``        1.1 min   4.58 GB     router assertion
Route, window 196 um                            23.6 min  20.9 GB     stopped at 50% of pass 0
Route, window 286 um, fill removed              24.6 min  15.7 GB     stopped at 10% of pass 0
Sign-off ``size,frozen,goals`` (edited)         4.7 min   4.43 GB     frozen passes, share 0.58%
Sign-off ``sdc`` at 355 ps (run 12 database)    51.7 min  2.76 GB     passes
Sign-off ``sdc`` at 470 ps (run 12 database)    47.4 min  2.76 GB     passes
Sign-off ``sdc`` at 355 ps, entry first         59.5 min  2.76 GB     fails on 197 coefficient ports
=============================================== ========= =========== ==============================

2. Edits
========

The edit session held 2,358 clock cells and 1,376 clock nets under
``dont_touch`` and moved the 131 temporal write-back pins to the east edge
on M4, from y = 137.772 um down to 100.332 um. Hold repair found 447
endpoints under its margin of 10 ps. Its table ended on 104 buffers, while
the database holds 435 new ``BUFx2`` hold buffers. The difference was not
looked into. Setup repair found 9 endpoints and swapped 3 cells to
SLVT. The legalizer moved the 569 new and resized cells with every other
cell locked, 8,509 fillers were cleared around them and 8,712 placed again.
The wires of 575 of the 1,141 touched nets were destroyed, the rest being
new nets.

The cells are given in the following table, from sign-off's ``frozen``
figures on the edited database and a comparison of instance names with the
base.

=================================== ===========
Item                                Count
=================================== ===========
Pin buffers (BUFx4f)                131
Hold buffers (BUFx2)                435
Cells added (sign-off)              566
Cells resized (to SLVT)             3
Cells moved                         0
Cells removed                       0
Nets rerouted (sign-off)            584
Share added or moved                0.58%
=================================== ===========

The share is taken over the 98,130 cells of run 12's synthesized netlist.
The limit is 3%.

The script's timing before the edits (run 12 under the revised constraints,
pins on the north edge) and after them is given in the following table, in
ps, with failing endpoints in parentheses. The unchanged nets carry run
12's extracted parasitics and the touched nets placement estimates. No
slack of this run comes from extracted wires of the revision.

======================================== ================ ================
Figure                                   Run 12, revised  Run 19, edited
                                         constraints      (estimate)
======================================== ================ ================
Setup WNS at SS                          1.3              5.7
Hold WNS at SS                           -42.3 (75)       12.3
Setup WNS at FF                          237.8            211.3
Hold WNS at FF                           -38.7 (228)      10.0
Coefficient outputs at 470 ps, SS setup  93.3             93.3
Coefficient outputs, FF hold             53.4             53.4
``l2_ready`` and ``l1_ready``, SS setup  85.3             54.7
``l2_ready`` and ``l1_ready``, FF hold   -0.3             11.6
Temporal outputs at 400 ps, SS setup     131.4            68.7
Temporal outputs, FF hold                86.8             105.5
``temporal_out_tready``, SS setup        116.2            5.7
``temporal_out_tready``, FF hold         -26.5            21.2
======================================== ================ ================

Note that the hold repair also clears run 12's own hold misses, which are
on port inputs, so the revision's hold is not that of its base.

3. Routing
==========

The first routing session used the method of the timing ECO's routing: the
open nets and the nets around changed cells are routed, and every other net
is held as special wiring without guides or pin connections. It found 3,464
nets to route (1,150 open and 2,314 released around 686 changed cells) and
held 112,805 nets with 1,347,380 shapes. Pin access took 18.7 min, and the
router read 56,425 guides. Its first pass then grew as fast as the full
route of the base, and the session was stopped by the 20 GB memory limit
of its session just after 10%::

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 0 violations.
       elapsed time = 00:03:52, memory = 16774.59 (MB).

Run 12's full route read 1,049,775 guides and stood at 18.2 GB at the same
point, so the router's memory follows the area of its grid far more than
the number of nets. The router makes its workers from the global-route
grid of the database, so the routing was split into windows of that grid
(``eco/revision_window.tcl``). Each window is a session of its own, from the
west edge east. Its open nets and their neighbours are routed, every other
net is held, the grid is narrowed to the window for the router and put back
after it. ``eco/revision_route.tcl`` now runs these sessions until no net is
open. The router accepted the narrowed grid (``GCELLGRID X 0 DO 343 STEP
570``) and routed in it. Every window tried started at the west edge, so a
grid whose origin lies inside the die has not been given to the router.

The windows are given in the following table.

========== ========= ======== ============ ============ ==================================
Window     Fill      Nets     Held shapes  At 10%       Result
========== ========= ======== ============ ============ ==================================
whole die  in place  3,464    1,347,380    16.8 GB      limit reached after 10%, 18.1 GB
145 um     in place  1,269    250,422      not reached  assertion with ``-no_pin_access``
196 um     in place  1,451    557,532      8.3 GB       limit reached at 50%, 20.9 GB
286 um     removed   1,655    713,728      9.8 GB       machine out of memory after 10%
========== ========= ======== ============ ============ ==================================

The 196 um window stood at 15.9 GB at 30% and 40% of the first pass, with
308 markers, and at 19.4 GB at 50%. Removing the fill made no clear
difference to the memory for the area of the window. The router cannot
reuse the access points in the database. With ``-no_pin_access`` it
stopped in its guide processing on an assertion in
``GuideProcessor::coverPins``, so every window pays for pin access of the
whole block again (15 to 20 min on three threads). Fill is now removed
before routing and placed again after the last window, as the flow does
after its own detailed route. The last try was stopped by the kernel, not
by its own 20 GB limit, when the full detailed route of run 18
beside it stood at 32 GB and rising::

   Out of memory: Killed process 2781 (openroad.bin) total-vm:16062964kB, anon-rss:15720404kB

No window was routed to the end, so the router's marker count, the wire
length and the routed slack of the revision are not known. The 308 markers
above are a count within the first pass only.

4. Checks
=========

Sign-off ran on the edited database with its own configuration, the edited
database in place of the final one (``--only size,frozen,goals``). The four
goals that need figures of the bench or of a whole run could not be judged
here, as in run 16::

   PASS  size         2 of 2 items passed, 70 s
   PASS  frozen       4 of 4 items passed, 271 s
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass outline: 0 changes
   ERROR goals        1 of 5 items passed, 0 s
           pass changed_share: 0.0057679 (at most 0.03)

The project's own scripts of ``make check-revision`` ran on the edited
database, each on one thread. Their results are given in the following
table.

================================== =================================================
Script                             Result
================================== =================================================
Floorplan, ``CHECK_REVISION=eco``  PASS, 131 of 131 temporal_out pins on the east
                                   edge, 20 of 20 macros at the base's place
Floorplan, eco mode on run 12      FAIL on ``pins_east`` and ``pins_misplaced``
                                   (131 ports off their side), as it must
SLVT share                         PASS, 1.6% (1,803 of 114,174 cells)
Scan shift, edited netlist         PASS, 16 chains, longest 856 flops, 12,948 flops
Port budget (new)                  PASS, 197 coefficient outputs with at least 470 ps
Port budget, SDC copy at 355 ps    FAIL, 197 of 197 outputs under 470 ps
Port-register spread               not run, needs the revision's extraction
================================== =================================================

5. Port budget of the coefficient outputs
=========================================

The configuration's ``[[timing.port]]`` entry gives ``l2_*`` and ``l1_*``
an output budget of 470 ps in ``func``. To see it bind, the sdc check ran
with a copy of the configuration whose ``func`` mode reads a copy of
``constraints/func_revision.sdc`` with 355 ps on the seven coefficient
outputs, on run 12's final database (``--only sdc``, one core). The
constraints as read held 355 ps, and the check passed again::

   set_output_delay 0.355000 -clock [get_clocks {clk}] -max -add_delay -reference_pin [get_pins {...value[10]$_SDFFCE_PP0P_/CLK}] [get_ports {l2_data[0]}]

   pass output_delay/func: holds at 3 corners
   pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   SIGNOFF PARTIAL geoduck_res_eco_355 (not signed off): 1 passed; ...

The entry is read, but it does not bind where it stands. Sign-off binds,
for each key, the first ``[[timing.port]]`` entry that matches, and the
runs below show that the entries of the included limits come ahead of the
configuration's own.
The catch-all ``"*"`` of ``geoduck_res.limits.toml`` therefore matches
``l2_*`` and ``l1_*`` first, with its 355 ps. This was shown with a third
configuration, which holds the same limits and entries in one file without
the include, the coefficient entry placed ahead of the catch-all, and the
same SDC at 355 ps. The check then failed::

   fail output_delay/func: l1_data[0], l1_data[10], l1_data[11] and 194 more: [0, 0.355] ns
        against the mean clock arrival at SS (min at most 0, max at least 0.47)
   pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   SIGNOFF FAIL geoduck_res_eco_order (not signed off): 0 passed; failed: sdc; ...

With the committed SDC (470 ps) and the committed configuration the check
passed 21 of 21 items on the same database.

Sign-off's own help (``signoff help timing``) says of these entries::

   [[timing.clock]]               # the specification's limits; for each key, the first entry that matches binds
   ...
   Any other named entry after "*" can only tighten it. A tighter entry whose name or mode matches nothing fails, unless optional = true.

By the second sentence the configuration's entry, which comes after the
catch-all and tightens it, should bind, and the ``unmatched`` item counts
it as binding. Sign-off ignores it, so the 470 ps budget is held only by
``constraints/func_revision.sdc``. The configuration cannot put its entry
ahead of the included limits, which are the specification's part. This is
a fault of sign-off, for the pending list with a reason that starts with
``tool:``. Note that a pending row must stand on an item that fails, while
``output_delay/func`` passes.

``eco/port_budget.tcl`` stands in for the entry. It reads the database,
the slow corner's Liberty and the revision's SDC, and asks every
coefficient output for at least 470 ps of output delay as timed. It passed
on the edited database in 58 s and failed on the copy at 355 ps::

   PORT BUDGET PASS 197 coefficient outputs with at least 470.0 ps (.../constraints/func_revision.sdc)
   PORT BUDGET FAIL 197 of 197 outputs under 470.0 ps: {l2_last 355.0} {l2_refresh 355.0} {l2_valid 355.0}

``make check-revision`` runs it on the final database.

6. Not checked
==============

The revision was not routed, so ``make revision``, ``make check-revision``
and the whole sign-off of the revision were not run to the end. No slack
here is from extracted wires, and the DRC, LVS, antenna, IR, electrical and
timing checks of sign-off, its port items at 470 ps and 400 ps, and the
equiv and rtl checks were not run on the revision. The port-register
spread needs the revision's parasitics. Whether the windowed routing joins
cleanly at the edges of its windows, and how much memory a window needs
over a whole pass, is not known. The 286 um window with fill removed is
the setting left in ``eco/revision_route.tcl``, and it has run only to 10%
of its first pass. The temporal outputs keep the 400 ps of the limits'
own entry, which comes ahead of the catch-all, and the sdc check passed
with it on run 12's database.
