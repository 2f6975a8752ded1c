..
   ==========================================================================
   16_io_eco_trial.rst
   Trial of the I/O revision script on run 11
   ==========================================================================

============================================
Run 16: trial of the I/O revision on run 11
============================================

1. Run
======

Run 16 takes the routed database of run 11 (``6_final.odb`` with its
``6_final.spef``, outline of 557.28 by 142.56 um) through the revision
script ``eco/revision.tcl``, in the flow's ``run`` target of the variant
``revision`` on two threads. The script moves the temporal write-back pins
to the east edge, gives each a buffer of its own, repairs hold and then
setup with the clock tree under ``dont_touch``, legalizes only the new and
resized cells, and routes the touched nets globally. Detailed routing was
not run, because a detailed route of the whole database needs about 38 GB
and the base was routing beside it. ``eco/revision_route.tcl`` holds that
step.

Every slack in this record is the script's own estimate: the extracted
parasitics of run 11 on the unchanged nets, placement estimates on the 797
touched nets, and ``constraints/func_revision.sdc``, read after the SPEF so
that the port budgets refer to the register nearest the mean extracted
clock arrival. The same view gave exactly the ECO stage's figures for run 11 (section 3 of
the run 11 record). Four trials were made, and the last one is reported
here unless a figure says otherwise (section 4).

2. Pins
=======

The 131 temporal write-back ports take the north end of the east edge on
M4, at a pitch of 0.288 um from y = 139.404 um down to 101.964 um. Each
port takes the place of the cell behind it: the output register behind the
port buffer and inverter, the AND gate behind ``temporal_out_tlast``, and
the loads of ``temporal_out_tready``. The pins run south in falling order
of that place's y. Since every route runs east to the edge, matching sorted
rows to sorted rows gives the shortest total wire. The order is written to
``pin_order_revision.txt`` beside the base's pin order, with the cell
behind each pin::

   east   M4    557.160   139.404  temporal_out_tdata[58]   u_back/u_temporal_out/u_port/out_data[58]$_DFFE_PP_
   east   M4    557.160   139.116  temporal_out_tdata[57]   u_back/u_temporal_out/u_port/out_data[57]$_DFFE_PP_
   east   M4    557.160   116.940  temporal_out_tvalid      u_back/u_temporal_out/u_port/out_valid$_SDFFE_PP0P_
   east   M4    557.160   114.060  temporal_out_tready      u_back/u_temporal_out/u_port/_1297_

The registers and their clock leaves stay where they are. Each pin is
driven or received by a new BUFx4f_ASAP7_75t_R placed 1 um inside the core
edge beside it, and the base's port buffer next to each register drives
the wire of up to about 80 um between them.

3. Timing
=========

The move costs the outputs little. The base's clock-to-pin path of
``temporal_out_tlast`` (out_valid, inverter, AND gate and port buffer) had
180.0 ps of slack at 400 ps, and the worst temporal output keeps 138.7 ps.

The input ``temporal_out_tready`` is the one that binds. It enables the
skid and output registers of the write-back port, and had only 25.9 ps at
SS in the base. With the pin buffer and the longer wire its paths went to
-10.2 ps before repair, at ``u_back/u_temporal_out/u_port/out_data[2]``.
The setup repair removed one buffer, swapped 29 cells to SLVT and sized one
up, which took that input to 55.7 ps and the whole design to 5.1 ps at SS.
The hold repair, with its margin of 10 ps at both corners, found 267
endpoints under that margin and added 236 BUFx2 cells. The moved pins
change only the paths of ``temporal_out_tready``, so nearly all of them
are on the base's own near misses, and they also clear run 11's hold
misses at FF on ``temporal_in_tdata``.

The script's reports before the edits (``base``, run 11 under the revised
constraints with the pins on the north edge) and after them (``estimate``)
are given in the following table. Slack is in ps, with failing endpoints
in parentheses.

======================================== ================ ================
Figure                                   Run 11, revised  Run 16, trial 4
                                         constraints      (estimate)
======================================== ================ ================
Setup WNS at SS                          -10.1 (3)        5.1
Hold WNS at SS                           -11.2 (1)        26.2
Setup WNS at FF                          222.3            207.0
Hold WNS at FF                           -12.6 (13)       4.9
Coefficient outputs at 470 ps, SS setup  65.3             65.3
Coefficient outputs, FF hold             47.0             47.0
``l2_ready`` and ``l1_ready``, SS setup  23.5             5.6
``l2_ready`` and ``l1_ready``, FF hold   -1.0             10.1
Temporal outputs at 400 ps, SS setup     180.0            138.7
Temporal outputs, FF hold                73.4             93.6
``temporal_out_tready``, SS setup        25.9             55.7
``temporal_out_tready``, FF hold         8.4              7.4
======================================== ================ ================

The worst temporal output is now ``temporal_out_tdata[0]``. Its port
buffer and the new pin buffer each take about 78 ps at SS::

   112.22  814.25 v u_back/u_temporal_out/u_port/out_data[0]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_R)
    39.06  853.31 ^ u_back/u_temporal_out/u_port/_1173_/Y (INVx1_ASAP7_75t_R)
    77.81  931.12 ^ output3742/Y (BUFx2_ASAP7_75t_R)
    78.05 1009.17 ^ revision_pin_temporal_out_tdata_0_33375/Y (BUFx4f_ASAP7_75t_R)
           138.75   slack (MET)

Some lines of the script's report::

   REVISION estimate slow  setup worst      5.1 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate fast  hold  worst      4.9 ps  TNS       0.0 ps      0 endpoints under 0
   REVISION estimate slow  port coefficient setup     65.3 ps  hold    116.0 ps
   REVISION estimate slow  port temporal    setup    138.7 ps  hold    189.1 ps

4. Cells
========

The changes are given in the following table, from the script's counts and
from sign-off's ``frozen`` figures on the database of trial 4.

=================================== ===========
Item                                Count
=================================== ===========
Pin buffers (BUFx4f)                131
Hold buffers (BUFx2)                236
Cells added (sign-off)              367
Cells resized                       28
Cells moved                         0
Cells removed                       1
Nets rerouted                       444
Share added or moved                0.37%
=================================== ===========

The share is taken over the 99,196 cells of the synthesized netlist, which
has fewer cells than the routed base (113,952 without taps and fill), so
it is the stricter figure. The limit is 3%.

The trials differed as follows:

- Trials 1 to 3 did not apply the flow's ``DONT_USE_CELLS`` in their
  session, so hold repair used HB4xp67 delay cells (215 in trial 3), which
  the platform's ``*xp*`` pattern bars. It stopped with RSZ-0064 at
  -5.4 ps on ``temporal_in_tdata`` into the staging port, as run 11's ECO
  stage had.
- Trial 1 cleared the fillers within 3 um and two rows of each changed
  cell before legalizing.
- Trial 2 removed only the fillers under each changed cell and 0.3 um
  beside it, and stopped in legalization on 23 hold buffers::

     [INFO DPL-0034] Detailed placement failed on the following 23 instances:
     [ERROR DPL-0036] Detailed placement failed.

- Trial 3 cleared the wider windows of trial 1 again, and split the report
  of the temporal ports into outputs and ``temporal_out_tready``.
- Trial 4 applies ``DONT_USE_CELLS``. Hold repair then used BUFx2 cells and
  met every endpoint.

The legalizer treats fillers as blockages, and a cell that repair adds
often lands on other cells. The script therefore removes the fillers
within 3 um and two rows of each changed cell (7,447 in trial 4),
legalizes with every other cell locked, and fills the gaps again (7,615
fillers). The legalizer moved the new cells by at most 32.9 um. Sign-off
counts no fillers among the added or removed cells.

5. Checks
=========

Sign-off ran on the database of trial 4 with its own configuration
``signoff/geoduck_res_eco.toml``, the revision's database in place of the
final one (``--only frozen,size,goals``). The other four goals need
figures of the bench and of a whole run, so they could not be judged
here::

   PASS  frozen       4 of 4 items passed, 377 s
           pass ports: 0 changes
           pass clock_tree: 0 changes
           pass logic: 0 changes
           pass outline: 0 changes
   ERROR goals        1 of 5 items passed, 0 s
           pass changed_share: 0.0036997 (at most 0.03)
   figures: synth_cells=99196 logic_cells=91500 registers=13228 cells_added=367 cells_removed=1
   cells_resized=28 cells_moved=0 nets_rerouted=444 changed_share=0.0036997

The configuration's own ``[[timing.port]]`` entry gives ``l2_*`` and
``l1_*`` an output budget of 470 ps in ``func``, after the catch-all 355 ps
of the locked limits. To see it bind, the sdc check was run once with
``constraints/func_revision.sdc`` set back to 355 ps on the seven
coefficient outputs (``--only sdc``, 69 min on one core). The check did
not fail. The constraints as read held 355 ps::

   set_output_delay 0.355000 -clock [get_clocks {clk}] -max -add_delay ... [get_ports {l2_data[0]}]

   pass output_delay/func: holds at 3 corners
   pass unmatched: 0 tighter limits bind nothing (optional = true where only some variants have it)
   SIGNOFF PARTIAL geoduck_res_eco (not signed off): 1 passed; ...

So in this configuration the entry is not seen to bind, and the 470 ps
budget is held only by the revision's own SDC. The cause was not found
in this run. A run of the same check with the SDC at 470 ps was started
from a copy of the worktree, and passed in the same way (21 of 21 items).

The floorplan check in its revision mode (``CHECK_REVISION=eco``) fails on
run 11's database and passes on the revision, except for the die aspect,
which is that of run 11's old outline in both::

   FAIL  pins_east        0 of 131 temporal_out pins on the east edge, 0 in its south half
   FAIL  pins_misplaced   131 ports off their side: temporal_out_tdata[0] on north; ...
   PASS  macro_base       20 of 20 macros at the base's place and orientation (20 here)

   PASS  pins_east        131 of 131 temporal_out pins on the east edge, 0 in its south half
   PASS  pins_north       332 of 332 pins on the north edge
   PASS  macro_base       20 of 20 macros at the base's place and orientation (20 here)

Without a base database, ``macro_base`` fails (``cannot be read: no base
database given by CHECK_BASE_DB``). In its base mode the check still passes
run 11's pins as before.

6. Not checked
==============

Detailed routing of the touched nets was not run, so no slack here is from
extracted wires, and the DRC, LVS, antenna, IR and whole timing checks of
sign-off were not run on the revision. TT was not in the script's view.
Sign-off's equiv and rtl checks were not run on the revision, so its
equivalence to the frozen RTL is not shown yet. The configuration's entry
of 470 ps was not seen to bind (section 5). The trial starts from run 11,
whose outline is older than the fixed 4:1 outline and whose base carries
no timing ECO, so the figures will move on the new base. ``make revision``
and ``make signoff-revision`` were not run end to end, because their
detailed route and GDS steps were not run.
