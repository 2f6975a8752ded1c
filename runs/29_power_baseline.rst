..
   ==========================================================================
   29_power_baseline.rst
   Workload duty and power by part before clock gating
   ==========================================================================

=====================================================
Run 29: workload duty and power by part
=====================================================

1. Run
======

Release 1.0.1 clocks all 20 SRAM macros on every ``clk`` edge, and the
view of each macro charges 1.345 pJ per clock edge, so the macros take
63.6 mW of the block's 100.8 mW whether they are accessed or not. Run 29
measures how often each macro and each register group is used on the
workload, and splits run 28's sign-off power into parts, as the baseline
for gating the macro clocks and the idle register groups.

The duties come from RTL simulation of commit ``56f3a23`` (RTL unchanged
since release 1.0.1), on the locked workload run (``+test=workload
+case=workload``, 9,745 ``clk`` cycles) with the locked testbench::

   scripts/workload_duty.sh /var/cache/geoduck/h_duty/run

The script is that of commit ``6432ad7``. It builds the bench with the
flags of sign-off's line coverage build, binds a counter of enabled
``clk`` edges into the four SRAM wrappers, and probes the clock edges and
parameters of every module that holds registers. It ended with::

   FIGURE cycles 9745
   BENCH PASS
   WORKLOAD DUTY PASS

The power figures are run 28's sign-off ``power`` (release 1.0.1, commit
``5c6e6e9``, TT, on the workload), grouped by::

   scripts/power_parts.py .../signoff/full/power/instances.tsv .../signoff/full/activity/activity.tcl

which ended with ``POWER PARTS PASS``.

The kit's ``fakeram_256x128`` and ``fakeram_256x64`` models OR the write
data into the old word. With them as shipped the workload gave ``BENCH
FAIL (6049 errors)``, starting at L-2 beat 48, because a word written a
second time reads back wrong. Sign-off's own models write the word
plainly, so the script simulates copies of the kit's models with that
write, and it fails when the line to change is not found.

2. Macro duty and power
=======================

The enable of each macro (the wrapper's ``enable``, which drives
``ce_in``) was high on the number of ``clk`` edges given in the following
table, beside run 28's power of the macro. The ``ce_in`` duty in run 28's
activity file equals the RTL duty to four places for every macro. The
internal power is almost the same for every macro whatever its duty, so it
is nearly all clock charge, and the switching and leakage are small.

=============================================== ======== ======= ========== ===========
Macro                                           Enabled  Duty    Run 28     With gated
                                                cycles           (mW)       clock (mW)
=============================================== ======== ======= ========== ===========
``u_front/u_source_delay/g_bank[0..1]``         3,072    0.3152  3.176      1.094
``u_front/u_base_fifo/g_bank[0..1]``            1,944    0.1995  3.165      0.735
``u_front/u_line_buffer/g_bank[0..1]``          30       0.0031  3.159      0.139
``u_front/u_line_buffer/g_bank[2..3]``          28       0.0029  3.159      0.139
``u_front/u_line_buffer/g_bank[4..5]``          32       0.0033  3.159      0.140
``u_front/u_line_buffer/g_bank[6..7]``          28       0.0029  3.159      0.138
``u_back/u_staging/g_bank[0..1]`` (TIN)         1,536    0.1576  3.198      0.640
``u_back/u_candidates/g_bank[0..3]``            1,536    0.1576  3.240      0.684
``u_back/u_temporal_out/g_bank[0..1]`` (TOUT)   1,536    0.1576  3.172      0.616
=============================================== ======== ======= ========== ===========

Each row holds two or four macros with the same count, and the power
columns give the first of them (``power_parts.py`` prints every macro).
The mean duty of the 20 macros is 0.1157. The last column is the expected
power with the macro's clock gated by its enable: its internal power
scaled by its duty, with its switching and leakage unchanged.

3. Power by part
================

Run 28's 100.839 mW split into the parts of the following table. The
parts add up to the file's total to within 0.01 mW. The clock network is
every buffer and inverter named ``clkbuf*``, ``clkload*``, ``clock_*`` or
``*_pad_*``, including the branches of the register groups' clock gates.
No other buffer or inverter has an input at the ``clk`` rate or at the
activity of a clock gate's output.

================ ======= ========== =========== ========= ==========
Part             Cells   Internal   Switching   Leakage   Total
                         (mW)       (mW)        (mW)      (mW)
================ ======= ========== =========== ========= ==========
SRAM macros      20      60.660     0.365       2.578     63.603
Clock gates      20      0.019      0.006       0.000     0.025
Clock network    2,470   6.542      5.651       0.006     12.199
Sequential       12,952  12.959     0.831       0.015     13.805
Combinational    297,907 4.365      6.802       0.040     11.207
Block                                                     100.839
================ ======= ========== =========== ========= ==========

The sequential cells split into gated flops (``CLK`` toggling under
2.2e9 a second) and ungated ones as in the following table.

============================== ====== ========== ===============
Flops                          Cells  Total (mW) Per flop (uW)
============================== ====== ========== ===============
Ungated                        5,874  8.373      1.425
Gated                          7,078  5.432      0.767
Gated, ``u_front/u_window``    1,836  0.577      0.314
============================== ====== ========== ===============

The flops of ``u_front/u_window`` are gated at load duties of 0.02 to
0.18. The difference from an ungated flop, 1.1 uW, is the saving assumed
below for a flop gated at a low duty.

4. Register groups
==================

Every ``always_ff`` branch of the RTL is listed by ``workload_duty.py``
with its taken count on the workload, its load duty, its clock and the
register bits that it loads. The ungated groups with the most flops and
the lowest duties are given in the following table. The flops are
counted in run 28's ``instances.tsv``. The duty is that of one entry
where the group loads one entry at a time.

====================================================== ====== ========= ==============================
Group                                                  Flops  Load duty Loads on the workload
====================================================== ====== ========= ==============================
``source_delay`` ``upper_ring``                        768    0.0066    3,072 over 48 entries
``temporal_staging`` ``entry_q[2]``                    512    0.0788    1,536 over 2 entries
``temporal_staging`` ``low_half_q``                    120    0.1576    1,536
``temporal_staging`` ``head_beat_q``                   128    0.3152    3,072
``temporal_out_port`` ``entry_q``, ``entry_last_q``    257    0.1576    1,536
``l1_output`` ``entry[4]``                             260    0.0394    1,536 over 4 entries
``candidate_buffer`` write registers                   265    0.3152    3,072
``line_buffer`` ``gather``                             160    0.0049    192, each 4 of 16 entries
``register_file`` registers                            232    0.0025    at most 24 (``tile_count``)
====================================================== ====== ========= ==============================

The write registers of ``candidate_buffer`` are ``last_q``,
``write_bank_q``, ``write_address_q`` and ``write_word_q``. The registers
of ``register_file`` are its control, quantizer, counter and
``read_hold`` registers.
The RTL declares 128 bits of ``low_half_q``, and synthesis keeps 120.
The ``gather`` flops carry the name of the line buffer's ``write_data``
in the netlist. The flops of ``source_port``, ``plane_sequencer`` and the
stream ports load on most cycles or are few, so they are left out.

Note that the registers of ``register_file`` also load in the reset
branch, so a gate on them must be enabled during reset.

5. Expected power with clock gating
===================================

With every macro clock gated by its enable, the macros take 9.970 mW in
place of 63.603 mW, and the block 47.2 mW in place of 100.8 mW. This
assumes that the view's internal power is the clock charge alone, and it
leaves out the 20 clock gates and their branches (about 1.25 uW a clock
gate in run 28).

Gating the groups of section 4 is estimated in the following table at
1.1 uW a flop times one less the load duty, less 1.25 uW a clock gate.
This is an estimate from run 28's power per flop, not a measurement.
The ring and buffers of entries take one gate an entry, ``gather`` one
for each of its four column pairs, and ``register_file`` one for each of
its seven written registers, its two counters and ``read_hold``.

====================================================== ====== ======= ============
Group                                                  Flops  Gates   Saved (mW)
====================================================== ====== ======= ============
``source_delay`` ``upper_ring``                        768    48      0.779
``temporal_staging`` ``entry_q[2]``                    512    2       0.516
``temporal_staging`` ``low_half_q``                    120    1       0.110
``temporal_staging`` ``head_beat_q``                   128    1       0.095
``temporal_out_port`` ``entry_q``, ``entry_last_q``    257    1       0.237
``l1_output`` ``entry[4]``                             260    4       0.270
``candidate_buffer`` write registers                   265    1       0.198
``line_buffer`` ``gather``                             160    4       0.170
``register_file`` registers                            232    10      0.242
Total                                                  2,702  72      2.618
====================================================== ====== ======= ============

With both, the block is expected at about 44.6 mW on the workload at TT.

6. Not measured
===============

* The gated power is computed from run 28's figures and was not measured
  by sign-off on a gated netlist. The clock gates, their tree branches,
  the changed insertion delay of the macro clocks and the timing of the
  enables to the gates were not analysed.
* The register estimate rests on one figure per flop. The real saving
  depends on each flop's cell, its data activity and the tree that the
  gate takes over.
* Only the workload and the TT corner were used. The line buffer's duty
  depends on the plane sizes of the run, and the I/O revision was not
  split into parts.
* ``verilator_coverage --annotate`` shows the largest point of a line, so
  for ``stream_skid``, whose five instances are four specialized copies,
  the annotated count is not the sum. ``workload_duty.py`` sums the points
  of the coverage file and checks that the largest equals the annotated
  count. Its counts equal those of run 28's sign-off coverage of the
  workload on all 1,251 statement lines of the RTL (compared once with
  its ``read_points`` on both coverage files).
* The failure of each check was shown once and is not a test. The duty
  report failed with ``19 macro lines, 20 expected`` on a log without one
  macro line, with ``annotated count None, coverage file 3072`` on an
  annotated file with one count removed, and with ``no BENCH PASS`` on a
  log without the pass line. ``power_parts.py`` failed with ``no activity
  for u_front.u_line_buffer.g_bank[2].u_bank.u_macro.ce_in`` on an
  activity file without that pin.
