..
   ==========================================================================
   views.rst
   Hand-off views of the block and their read-back
   ==========================================================================

==============
Hand-off views
==============

.. sectnum::

Views
=====

The block is handed to the top level as the set of views in the following
table. Every view is written from the final database of one build, and every
file name begins with the top module's name, ``geoduck_res``.

========================= ============================================ ==========================
File                      Content                                      Written by
========================= ============================================ ==========================
``geoduck_res.odb``       routed database                              copy of ``6_final.odb``
``geoduck_res.gds``       layout, standard cells merged                copy of ``6_final.gds``
``geoduck_res.v``         flat gate netlist, physical cells left out   copy of ``6_final.v``
``geoduck_res.lef``       abstract, CLASS BLOCK                        ``write_abstract_lef``
``geoduck_res_slow.lib``  timing model, slow corner, func mode         ``write_timing_model``
``geoduck_res_fast.lib``  timing model, fast corner, func mode         ``write_timing_model``
``geoduck_res_slow.spef`` parasitics                                   ``extract_parasitics``
``geoduck_res_fast.spef`` parasitics, same extraction as the slow one  copy
``geoduck_res_func.sdc``  functional mode constraints                  ``write_sdc``
``geoduck_res_shift.sdc`` scan shift mode constraints                  ``write_sdc``
``pin_order.txt``         side, layer, position and name of each port  floorplan step of the flow
``README.txt``            index with sizes and read-back results       the make target
========================= ============================================ ==========================

Timing models
-------------

Each model is written in an OpenROAD session that has only its own corner
loaded, because with both corners loaded the fast model takes the slow
clock-to-output and hides hold misses at the top. The session reads the
functional constraints with ``OMIT_PORT_DRIVER=1``, since
``write_timing_model`` adds the clock port's driving cell to every arc, and
it reads the parasitics of that corner after the constraints.

The models are estimates. The SRAM timing inside them rests on the
typical-only fakeram views, which sign-off derates by 10%. The models carry
no derate of their own, so the top applies its derates to the block as to
any cell. Their clock-to-output arcs hold the late delay only, so a hold
check at the top on a path from a block output sees the late value.

Parasitics
----------

The parasitics are extracted from the database with the platform's
extraction rules. Those rules hold one density model, so one extraction
serves the slow and the fast corner, and the fast file is a copy. Sign-off
extracts its own parasitics in each run and they are not taken here.

Constraints
-----------

Each mode's constraints are read on the final layout with both corners and
their parasitics loaded and written out again by ``write_sdc``. Every port
budget then names the register whose clock pin is nearest the mean clock
arrival at both corners as its ``-reference_pin``. The port drivers stay in,
because they are part of the budgets. The base's coefficient outputs keep
their 355 ps budget and the revision's take its 470 ps from
``constraints/func_revision.sdc``. The flow's repair target
(``COEFFICIENT_OUTPUT_DELAY``) never enters a hand-off file. Every exception
in a written file carries its reason as a comment, and a mode whose
constraints gain an exception without a reason in
``scripts/views/constraints.tcl`` is not written.

Building the views
==================

The views are built by ``make views`` from the results folder of a finished
build. The target is defined in ``flow/views.mk``, which the Makefile
includes on its last line::

    include flow/views.mk

The parameters of the target are given in the following table.

=========================== ==================================================== =====================================================
Variable                    Meaning                                              Default
=========================== ==================================================== =====================================================
``VIEWS_RESULTS``           results folder holding ``6_final.*``                 ``build/geoduck_res/results/asap7/geoduck_res/base``
``VIEWS_OUT``               folder of the views                                  ``build/views/base``
``VIEWS_PIN_ORDER``         pin order file of the same build                     ``pin_order.txt`` four levels above ``VIEWS_RESULTS``
``VIEWS_THREADS``           threads of each OpenROAD or OpenSTA session          2
``VIEWS_FUNC_SDC``          SDC of the ``func`` mode                             ``constraints/func.sdc``
``VIEWS_COEFFICIENT_DELAY`` coefficient output budget that the SDC check expects 355
=========================== ==================================================== =====================================================

A revision is built into a folder of its own, for example::

    make -j2 views VIEWS_RESULTS=<results folder> VIEWS_OUT=build/views/<revision>

``make handoff`` builds the base's views into ``build/views/base`` and the
I/O revision's into ``build/views/revision``, with the revision's pin order,
``constraints/func_revision.sdc`` and 470 ps.

The target needs the database, GDS and netlist of the results folder. It
never starts the base's flow, but the revision's database is a file target
(``eco/revision.mk``), so the views of the revision's folder first rebuild
the revision when one of its inputs has changed. Each step writes a log under ``VIEWS_OUT/logs``, and a
view is left in place only when its step succeeds. With ``-j2`` and two
threads a session, the two constraint sessions of about 3 GB each run
together. The memory group of these runs peaked at 7.3 GB over all of
them, file cache included.

Read-back
=========

Each view is read back once by the tool that uses it at the top level, and
the target stops with a non-zero exit on any failure or warning of the read.
The checks are given in the following table.

=================== ================ ===============================================================
View                Read by          Checked
=================== ================ ===============================================================
database            OpenROAD         block name, every net of two or more pins routed
LEF                 OpenROAD         read without warning, CLASS BLOCK, each pin of the pin order
                                     on its layer at its position, pin count
GDS                 KLayout          one top cell, outline equal to the LEF size, no empty cell
                                     other than the fakeram macros, which have no layout in the kit
Liberty             OpenSTA          read without warning, every port of the pin order, clock to
                                     ``l1_valid`` through a probe instance, fast model earlier
                                     than the slow one
SPEF                OpenSTA          read on the netlist without warning, every driver of a loaded
                                     net annotated, worst setup and hold slack reported
SDC                 OpenSTA          read on the netlist without warning, netlist ports equal to
                                     the pin order, clocks ``clk`` and ``reg_clk``, every
                                     coefficient output budget at ``VIEWS_COEFFICIENT_DELAY`` in
                                     the func mode
=================== ================ ===============================================================

Run 28 (release 1.0.1)
======================

``make handoff`` was run in the release build of run 28
(``runs/28_release.rst``), on two threads a session beside the base's
release run, and every read-back passed. The results are given in the
following table.

========================= =============================== ===============================
View                      Base                            Revision
========================= =============================== ===============================
``geoduck_res.odb``       313,369 instances, 108,781      313,668 instances, 108,912
                          nets, all routed                nets, all routed
``geoduck_res.gds``       258 cells, 43 layers            258 cells, 43 layers
``geoduck_res.lef``       775 pins at their positions     775 pins at their positions
``geoduck_res_slow.lib``  clock to ``l1_valid`` 657.1 to  clock to ``l1_valid`` 655.9 to
                          668.2 ps                        667.0 ps
``geoduck_res_fast.lib``  clock to ``l1_valid`` 405.0 to  clock to ``l1_valid`` 403.8 to
                          406.3 ps                        405.1 ps
``geoduck_res_slow.spef`` setup 8.6 ps, hold 22.1 ps      setup 8.9 ps, hold 22.2 ps
``geoduck_res_fast.spef`` setup 198.7 ps, hold 1.9 ps     setup 193.8 ps, hold 3.3 ps
``geoduck_res_func.sdc``  197 coefficient budgets at      197 coefficient budgets at
                          355 ps                          470 ps
``geoduck_res_shift.sdc`` read without warning            read without warning
========================= =============================== ===============================

The SPEF read-backs' slacks come from the views' own extraction and the
func view's SDC in OpenSTA; they are reported and not judged, and lie
within 1.2 ps of run 28's sign-off figures.

Run 24
======

``make handoff`` was run on run 24's base after its timing ECO and on its
I/O revision, on two threads a session beside a detailed route of another
build. The revision's views were written again after two fixes of the
read-backs (a sixth field in its pin order, and the coefficient budget
reaching the shift mode), and every read-back then passed. The results are
given in the following table.

========================= =============================== ===============================
View                      Base                            Revision
========================= =============================== ===============================
``geoduck_res.odb``       313,346 instances, 108,788      313,645 instances, 108,919
                          nets, all routed                nets, all routed
``geoduck_res.gds``       258 cells, 43 layers            261 cells, 43 layers
``geoduck_res.lef``       775 pins at their positions     775 pins at their positions
``geoduck_res_slow.lib``  clock to ``l1_valid`` 655.4 to  clock to ``l1_valid`` 655.2 to
                          666.4 ps                        666.2 ps
``geoduck_res_fast.lib``  clock to ``l1_valid`` 403.5 to  clock to ``l1_valid`` 403.3 to
                          404.8 ps                        404.6 ps
``geoduck_res_slow.spef`` setup 5.1 ps, hold 25.1 ps      setup 5.4 ps, hold 25.1 ps
``geoduck_res_fast.spef`` setup 200.1 ps, hold 5.2 ps     setup 185.0 ps, hold 5.1 ps
``geoduck_res_func.sdc``  197 coefficient budgets at      197 coefficient budgets at
                          355 ps                          470 ps
``geoduck_res_shift.sdc`` read without warning            read without warning
``pin_order.txt``         775 ports                       775 ports, 131 on the east edge
========================= =============================== ===============================

The four fakeram cells are empty in both GDS files, because the kit has no
layout for them. The revision's pin order of run 24 gives the pin shapes'
centres, where later builds give the points on the die edge as the base
does.

Run 11
======

The target was run on a copy of run 11's final database (old outline,
557.28 x 142.56 um). From an empty folder with ``-j2`` it took 757 s, and
every read-back passed. The results are given in the following table.

========================= ============= ===========================================================
View                      Size (bytes)  Read-back
========================= ============= ===========================================================
``geoduck_res.odb``       226,492,052   322,384 instances, 116,665 nets, all routed
``geoduck_res.gds``       171,490,814   255 cells, 43 layers, four empty fakeram cells
``geoduck_res.v``         27,482,927    113,952 instances, 775 ports
``geoduck_res.lef``       130,339       775 signal pins at their pin order positions
``geoduck_res_slow.lib``  607,330       clock to ``l1_valid`` 810.8 to 820.8 ps
``geoduck_res_fast.lib``  605,132       clock to ``l1_valid`` 447.7 to 448.9 ps
``geoduck_res_slow.spef`` 169,819,074   setup -10.1 ps, hold -11.2 ps (func)
``geoduck_res_fast.spef`` 169,819,074   setup 222.3 ps, hold -12.6 ps (func)
``geoduck_res_func.sdc``  354,765       197 coefficient output budgets at 355 ps
``geoduck_res_shift.sdc`` 352,484       read without warning
``pin_order.txt``         37,803        775 ports
========================= ============= ===========================================================

The extraction equals the flow's ``6_final.spef`` except for its date line.
The worst setup slack at the slow corner equals sign-off's (-10.1 ps), and
the hold slacks lie within 1 ps of sign-off's (-12.1 ps slow, -13.1 ps
fast), since sign-off picks each corner's reference register on its own.

The timing models were compared with flat timing of the netlist on one path,
from ``clk`` to ``l1_valid`` at 5 fF. The models' late clock-to-output equals
the flat delay without derates (820.8 against 821.1 ps slow, 448.9 against
449.2 ps fast). The flat early delay with the 0.95 derate is 409.1 ps at the
fast corner, and the fast model less 5% gives 425.3 ps, so hold at the top
across the block's outputs reads about 16 ps optimistic there.

The target was seen to fail on three bad inputs: a Liberty file cut at
200,000 bytes (syntax error), a fast model that gave the slow
clock-to-output, and a func constraint file with 470 ps on
``l1_data[0]``.

Not checked
-----------

The following were not checked.

* The top's own reading of the views, such as linking a top netlist,
  timing it with the models and comparing with flat timing.
* The ``VDD`` and ``VSS`` pins of the models, which are written as plain
  inputs, and whether a top netlist that leaves them open passes its own
  checks.
* A shift mode timing model, which is not written.
* Whether the models' setup and hold arcs agree with flat timing on paths
  other than the one above, and whether the SRAM derate of 10% reaches them.
* The LEF abstract against the layout beyond size and pins, for example
  obstructions against routing.
