..
   ==========================================================================
   14_grid.rst
   Power grid trials against the static drop
   ==========================================================================

======================================
Run 14: power grid and the static drop
======================================

1. Run
======

Run 11 missed the 2% static drop on both rails. Run 14 measures the run 11
grid again with the locked limits, which add no macro power, and then four
trial grids on the same placement. Each trial database is the routed run
11 database with its grid ripped up (``pdngen -ripup``) and the trial's
``flow/pdn.tcl`` built by ``pdngen``. Rebuilt this way, the run 11 grid
had the same via count on every layer as the run 11 database. The
landings of each trial were written by ``scripts/power_sources.tcl``, one
a rail about every 50 um, and each trial was judged by sign-off's ``ir``
check alone, with a scratch configuration that includes the locked
limits::

   signoff run CONFIG --only ir -j 1 --out OUT -D db=TRIAL.odb -D trial=NAME

The workload draws 101 mW in every trial. A run took 20 min alone and
33 to 38 min with three side by side. The placed database of the new outline (``3_place.odb`` of run 12)
cannot be measured, because sign-off's power check needs routed
nets. It was checked with the adopted grid for the warnings of
``pdngen`` and by sign-off's ``grid`` check.

2. Cause
========

The worst VDD pins lay on one followpin, the first row above the CAND
macros at y 51.03 um, and the last row below TIN and TOUT at y 91.53 um is
built the same way. The core M5 straps stop at the SRAM grid's 2 um halo,
which ends on that rail, so ``pdngen`` removed its stacks (53 warnings
PDN-0195) and left 75.6 um of the rail, from x 386 to 462 um, fed only
from its ends. The drop along it rose from 14 mV at the stack at x 386 um
to 25.3 mV in the middle. The neighbouring VSS rail stayed near 5.7 mV,
which is why VSS was 1.2 points better. The drop at the worst pin of each
rail is given by layer in the following table (mV). It is rebuilt from
the currents of sign-off's segments, with the resistances of its script
and the widths of the database, along the path from a landing with the
least sum of current times resistance.

==================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======== =====
Pin                  M9   V8   M8   V7   M7   V6   M6   V5   M5   below M5 total
==================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======== =====
VDD (419.63, 51.03)  1.82 0.56 1.22 0.14 1.52 0.24 2.92 0.38 0.00 16.46    25.25
VSS (462.08, 129.60) 0.75 0.14 0.69 0.04 1.67 0.17 1.86 0.31 0.14 11.22    16.98
==================== ==== ==== ==== ==== ==== ==== ==== ==== ==== ======== =====

The column below M5 is the pin's figure less that of the M5 node above
it, so it holds the M2-M5 stack and the followpins. The worst VSS pin is
``clkbuf_leaf_287``, a BUFx12 of 71 uA at the west end of a 6 um row in
the channel between TOUT0 and TOUT1. Only one VSS strap of the 5.4 um
pitch lands on that row, at its east end, so 73 uA runs 4.5 um along M1
and M2 (28.8 and 43.9 uA) and loses 9.3 mV, which makes 28 ohm/um for
the pair. Once the rail was repaired, the worst VDD pins lay around the
BASE macros in the north-west, a clock buffer in their channel at
17.2 mV and BASE0 at 17.1 mV. Each macro's 4.5 mA enters through
twelve 2-cut V5 vias of 5.9 ohm, and the M7 straps above run 10.8 um
between M8 straps.

3. Fix
======

The SRAM grid's halo is 1 um above and below a macro, so that the core
M5 straps reach past the first followpin. M8 and M9 have straps at 5.4 um
pitch in place of 10.8 um, 1.1 um apart, which keeps the 1.0 um spacing
of wide metal on both sides of each strap. The core M5 pitch is 2.7 um,
so that every cell has a stack within 2.7 um. The SRAM M5 straps start
0.9 um into the macro, where every strap lands on the M4 rails in both
orientations. From 0.3 um, the last strap of a 16.72 um macro missed
them (616 warnings PDN-0110). The V6 and V8 cut pitches are kept. The
landings in the sign-off configuration lie on M9 straps of the old
pitch, so they must be written again from the new grid by
``scripts/power_sources.tcl``.

4. Results
==========

The trials are given in the following table, each adding to the one
above, except that trial D takes the SRAM M5 pitch back to 5.4 um. The
M5 track loss is the share of the core's M5 tracks that the supply straps
cover, with a signal wire's spacing to a wide strap. M6 and M7 stay at
about 16% and 13%, and M8 and M9 carry no signals.

===== ================================ =============== =============== =========
Trial Grid                             VDD             VSS             M5 tracks
===== ================================ =============== =============== =========
old   run 11 grid                      3.61% (25.3 mV) 2.43% (17.0 mV) 8.5%
A     SRAM halo 1 um above and below   2.46% (17.2 mV) 2.43% (17.0 mV) 8.5%
B     M8, M9 and SRAM M5 at half pitch 1.54% (10.8 mV) 2.00% (14.0 mV) 11.4%
C     core M5 at 2.7 um                1.11% (7.74 mV) 1.19% (8.35 mV) 16.5%
D     SRAM M5 at 5.4 um from 0.9 um    1.33% (9.28 mV) 1.36% (9.54 mV) 13.2%
===== ================================ =============== =============== =========

The worst pins are given in the following table, with the instance names
shortened.

===== ================================ ================================
Trial Worst VDD pin                    Worst VSS pin
===== ================================ ================================
old   place23410 (419.63, 51.03)       clkbuf_leaf_287 (462.08, 129.60)
A     clkbuf_leaf_225 (124.74, 128.25) clkbuf_leaf_287 (462.08, 129.60)
B     clkbuf_leaf_225 (124.74, 128.25) clkbuf_leaf_287 (462.08, 129.60)
C     BASE0 (110.58, 129.60)           clkbuf_leaf_287 (462.08, 129.60)
D     BASE0 (110.58, 129.60)           BASE0 (110.58, 129.22)
===== ================================ ================================

Trial D is the grid of ``flow/pdn.tcl``, whose header gives its drop by
layer at the two worst kinds of pin. Trial C has 1.2 mV more margin for
3.3 points more of M5. Some lines of the reports::

   fail drop/VDD: 3.6079 % (at most 2), 25.3 mV at u_back/u_candidates/place23410 (419.634, 51.03)
   fail drop/VSS: 2.4257 % (at most 2), 17 mV at clkbuf_leaf_287_clk_regs (462.078, 129.6)
   fail drop/VSS: 2.0036 % (at most 2), 14 mV at clkbuf_leaf_287_clk_regs (462.078, 129.6)
   PASS  ir           2 of 2 items passed, 2295 s
   drop/VDD: 1.326 % (at most 2), 9.28 mV at u_front/u_base_fifo/g_bank[0].u_bank/u_macro (110.579, 129.6)
   drop/VSS: 1.3631 % (at most 2), 9.54 mV at u_front/u_base_fifo/g_bank[0].u_bank/u_macro (110.579, 129.216)

On the new outline's placement, the adopted grid gave no PDN-0195 or
PDN-0110 warning, where the run 11 grid gave 26 and 616. No followpin
has more than 5.6 um between a stack and its end (counted double) or
between two stacks, against 75.6 um with the run 11 grid, and the M5
track loss is the same 13.2%. Sign-off's ``grid`` check passed::

   PASS  grid         7 of 7 items passed, 374 s

5. Not checked
==============

The static drop of the new outline is not measured, since its database
is not routed yet. The trial databases carry the run 11 signal wires,
which the new M5 straps and stacks cross, so neither the DRC deck nor
the router's check was run on the new grid alone. Sign-off's ``routing``
check refuses an unrouted database. On trial D its rule check found
12,928 markers west of x 166.6 um, the two strips that it finished, every
one between a supply shape and a run 11 signal wire (mostly M3 shorts
and spacing at the new stacks) and none between supply shapes. The third
strip was stopped at the memory limit of the scratch run. The same run
found 8,849 shorts, and the five that it names join VSS to signal nets
on M3. The routing of the signal nets is not tried, with 4.7 points more
of M5 covered and twice the M2-M5 stacks (64,057 against 31,903 on the
new outline), whose M3 and M4 pads also take routing room.
