..
   ==========================================================================
   runs.rst
   Table of implementation runs
   ==========================================================================

===================
Implementation runs
===================

Every run that decided something is listed in the following table. Timing
is at the slow corner with placement parasitics, and with ideal clocks
before the clock tree, unless the record says otherwise. Hold is at the
fast corner unless marked SS. The global-route slack is the flow's own,
after its repair. Run 07 was stopped in placement repair (run 08, section
1) and has no row. The area column holds cells and taps without macros.
The DRC figure of run 08 is the detailed router's count after its first
pass, which the run did not get past, and that of run 09 the router's
final count. Run 09 is timed by sign-off with extracted parasitics (hold
-20.7 ps at SS), and the global-route figures of run 10 are the flow's own
two-corner report. Run 11 is run 10 detailed-routed and timed by the whole
sign-off (hold -12.1 ps at SS), without the ECO that it tried. Run 16 is
the I/O revision on run 11's database up to its global route, timed by the
revision script with run 11's extracted parasitics and placement estimates
on the touched nets, under the revision's constraints. Run 12 is the first
build by ``make signoff`` from a clean checkout, timed by its whole
sign-off (hold -42.0 ps at SS). Runs 13 and 17 start from run 12's placed
database with the flow of later commits, and their slacks are the flow's
own against its margins of 15 ps (setup) and 10 ps (hold). Run 14 measured
only the static drop of trial grids on run 11's placement, and run 15 the
routing of the timing ECO, which did not finish on the whole block; they
have no row. Run 18 is ``make signoff`` with the designed tree and the new
grid, whose detailed route stopped on markers of the tree's wide wires;
its figures are the flow's own after global-route repair, and its DRC
figure is the router's count at its last iteration. Run 19 is the I/O
revision's edits on run 12, timed like run 16, whose routing did not
finish. Runs 20 to 22 compare the reach of the clock-gate step up to
global route, with the flow's own figures. Run 21 is then routed and timed
by the whole sign-off (first row), and built again from the fill step on
with the timing ECO of commit ``1cf984d`` as the density fill step's hook
(second row: slacks from the ECO's own report after its route, DRC from
the sign-off deck in 171 of 855 windows). Its third row is the I/O
revision built on its final database, timed by the revision's whole
sign-off, with the DRC figure of the routing check. Run 23 is the ECO's edits on run 21's routed
database, timed by the ECO's own report, whose routing was stopped after
its first pass. Run 24 is run 21's clone rebuilt from the tree step with
the scan-enable repair and the port hold of the global-route step (first
row, the flow's own figures), routed and timed by the whole sign-off
(second row, DRC from the deck), and built again from the fill step with
the timing ECO and its plain route (third row, timed by the whole
sign-off). Its fourth row is the I/O revision built on that database and
routed with one plain detailed route, timed by the revision's whole
sign-off, with the DRC figure of the deck. Run 25 is ``make signoff`` of a
clean clone, whose base (first row) and revision (second row) equal run
24's final databases byte for byte, timed by their whole sign-offs. Run
26 is run 25's build folder built again from the tree step with the
reworked scan-enable tree, clock rule and ECO route (first row, the flow's
own figures at global route), then through the timing ECO and timed by
the whole sign-off (second row, DRC from the deck). Its third row is the
I/O revision built on that database, timed by the revision's whole
sign-off. Run 27 is that revision built again with the repair judged on
the base's extraction, timed by its whole sign-off. Run 28 is ``make
release`` of a clean clone, the build of release 1.0.1, whose base (first
row) and revision (second row) equal the final databases of runs 26 and
27 byte for byte, timed by their whole sign-offs. Run 29 measured the
workload's enable duties and run 28's power by part only, and has no row.
Run 30 is the first build of the clock-gated RTL from synthesis (first row,
the flow's own figures at global route), through the timing ECO and timed
by the whole sign-off (second row, DRC from the deck), and its third row
is the I/O revision built on that database, timed by the revision's whole
sign-off. Run 31 is the same build of commit ``9bcf22b``, whose temporal in
port keeps ``CTRL.ENABLE``, with the rows of run 30.

=== ===================== =========== ========== ============ ========= ================== ======= =============
Run RTL                   Stage       WNS (ps)   TNS (ps)     Hold (ps) Overflow           DRC     Cell area um2
=== ===================== =========== ========== ============ ========= ================== ======= =============
01  before c08fc63, 8 ln  synthesis   not run    not run      not run   not run            -       16,181
02  d2351f8, 4 lanes      placement   -595.7     -58,000      -1.55     1.49% tiles (est.) -       16,918
03  dd6e98c, 4 lanes      placement   -634.4     -33,957      not run   not run            -       13,967
04  956c3e0, 4 lanes      placement   -188.3     -9,820       not run   not run            -       14,197
05  e1ad06d, 4 lanes      placement   -283.9     -9,534       not run   not run            -       14,241
06  e1ad06d, 4 lanes      placement   -217.6     -9,869       not run   not run            -       not read
08  e1ad06d, 4 lanes      placement   -43.7      -107         5.5 (SS)  not run            -       14,225
08  e1ad06d, 4 lanes      clock tree  -8.6       -17          -42.1     not run            -       15,154
08  e1ad06d, 4 lanes      global rt.  -9.0       not read     not read  0                  36,240  not read
09  e1ad06d, 4 lanes      routed      -56.3      -921         -20.0     0                  0       14,866
10  e1ad06d, 4 lanes      global rt.  -13.9      not read     8.0       0                  -       not read
11  e1ad06d, 4 lanes      routed      -10.1      -21          -13.1     0                  0       15,077
12  37ac40b, 4 lanes      routed      +1.3       0            -40.1     0                  0       15,010
13  37ac40b, 4 lanes      clock tree  +15.1      0            +10.0     not run            -       not read
16  e1ad06d, 4 lanes      revision    5.1        0            4.9       not read           -       not read
17  37ac40b, 4 lanes      global rt.  not read   not read     not read  0                  -       not read
18  5f13cbe, 4 lanes      global rt.  +15.0      0            +10.0     0                  26      not read
19  37ac40b, 4 lanes      revision    5.7        0            10.0      not read           -       not read
20  5f13cbe, 4 lanes      global rt.  +15.0      0            +10.0     0                  -       not read
21  5f13cbe, 4 lanes      global rt.  +15.0      0            +10.0     0                  -       not read
21  5f13cbe, 4 lanes      routed      +10.1      0            -0.5      0                  0       14,303
21  5f13cbe, 4 lanes      routed, ECO +7.0       0            -2.0      0                  43,788  not read
21  5f13cbe, 4 lanes      revision    +10.1      0            -1.5      0                  29      not read
22  5f13cbe, 4 lanes      global rt.  +15.0      0            +10.0     0                  -       not read
23  5f13cbe, 4 lanes      ECO edits   +10.1      0            +3.0      not read           -       not read
24  5f13cbe, 4 lanes      global rt.  +15.0      0            +10.0     0                  -       not read
24  5f13cbe, 4 lanes      routed      +6.0       0            -1.9      0                  2       14,333
24  5f13cbe, 4 lanes      routed, ECO +5.2       0            +5.2      0                  0       14,339
24  5f13cbe, 4 lanes      revision    +5.9       0            +5.1      0                  0       14,355
25  5f13cbe, 4 lanes      routed, ECO +5.2       0            +5.2      0                  0       14,339
25  5f13cbe, 4 lanes      revision    +5.9       0            +5.1      0                  0       14,355
26  5f13cbe, 4 lanes      global rt.  +14.6      0            +10.0     0                  -       not read
26  5f13cbe, 4 lanes      routed, ECO +8.4       0            +1.9      0                  0       14,337
26  5f13cbe, 4 lanes      revision    -11.8      -98.1        +3.3      0                  0       14,353
27  5f13cbe, 4 lanes      revision    +8.1       0            +3.3      0                  0       14,353
28  5f13cbe, 4 lanes      routed, ECO +8.4       0            +1.9      0                  0       14,337
28  5f13cbe, 4 lanes      revision    +8.1       0            +3.3      0                  0       14,353
30  d9bdf89, 4 lanes      global rt.  +15.1      0            +10.0     0                  -       not read
30  d9bdf89, 4 lanes      routed, ECO +10.4      0            -9.0      0                  0       14,077
30  d9bdf89, 4 lanes      revision    +10.3      0            +4.5      0                  0       14,092
31  9bcf22b, 4 lanes      global rt.  +15.1      0            +10.0     0                  -       not read
31  9bcf22b, 4 lanes      routed, ECO +10.5      0            +4.1      0                  0       13,945
31  9bcf22b, 4 lanes      revision    +10.3      0            +5.4      0                  0       13,960
=== ===================== =========== ========== ============ ========= ================== ======= =============
