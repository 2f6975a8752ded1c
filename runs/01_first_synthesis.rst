..
   ==========================================================================
   01_first_synthesis.rst
   First synthesis of the engine RTL at eight lanes
   ==========================================================================

=======================================
Run 01: first synthesis at eight lanes
=======================================

1. Run
======

The RTL with ``LANES`` = 8, as it stood before the change to four lanes
(commit c08fc63), was synthesized by ``make synth`` with the settings of
``flow/config.mk``: slang front end, hierarchical synthesis with
``SYNTH_MINIMUM_KEEP_SIZE`` = 0, the WC (SS, 0.63 V, 100 C) libraries in RVT
and LVT, an empty adder map and DFFHQx4 barred. Synthesis took 5 min 40 s on
one core. The report lines that matter are::

   === design hierarchy ===
      124336 4.14E+04 geoduck_res
       14241 4.15E+03   DFFHQNx1_ASAP7_75t_R
          20    5.249   ICGx1_ASAP7_75t_R

2. Cells by unit
================

The cells of each unit, summed over its submodules from the hierarchical
statistics, are given in the following table. Areas exclude the macros.

=========================== ================== ======= ========== ======
Instance                    Module             Cells   Area um2   Flops
=========================== ================== ======= ========== ======
``u_back/u_l2_output``      l2_output          28,536    3,822.5  2,718
``u_back/u_update``         temporal_update    21,733    2,935.7  1,168
``u_front/u_l1_stage``      l1_stage           13,852    1,861.9  1,000
``u_front/u_window``        upsampler_window   12,391    1,563.9  2,070
``u_front/u_filter``        upsampler_filter   10,932    1,449.1  1,141
``u_front/u_source_delay``  source_delay        7,129      880.2  1,276
``u_back/u_temporal_out``   temporal_out_port   4,866      588.1    825
``u_back/u_staging``        temporal_staging    4,800      592.4    926
``u_back/u_candidates``     candidate_buffer    3,183      324.1    271
``u_back/u_l2_stage``       l2_stage            2,860      434.5    673
``u_back/u_costs``          cost_accumulator    2,416      330.0     84
``u_front/u_line_buffer``   line_buffer         2,242      207.8    227
``u_front/u_l1_output``     l1_output           2,071      262.5    404
``u_front/u_source_port``   source_port         1,936      249.4    410
``u_registers``             register_block      1,860      235.4    360
``u_front/u_sequencer``     plane_sequencer     1,810      235.7    399
``u_front/u_base_fifo``     base_fifo           1,666      204.3    283
top, reset synchronizers    various                33        3.7      6
total                                          124,316   16,181.4 14,241
=========================== ================== ======= ========== ======

3. Figures against the plan
===========================

The totals are compared with the planning estimates in the following table.

===================== ========== ==========
Figure                Plan       Run 01
===================== ========== ==========
standard cells        50,000     124,316
flops                 7,000      14,241
cell area um2         10,000     16,181
clock gates           a group    20 kept
SLVT share            under 25%  0 %
LVT share                        29.0 %
===================== ========== ==========

The quantizers (eight in ``l2_output``), the eight dequantizers of
``temporal_update`` and the two pairs in ``l1_stage`` hold about 46,000 cells
between them, and the upsampler about 23,000. At 14,241 flops, twelve chains
of at most 1,000 flops are not enough. Every ICG instance of
``rtl/clock_gate.sv`` survived synthesis.

4. Decision
===========

``LANES`` was set to 4, the value in the accepted range nearest to the
planned 50,000 cells. The source gate takes one beat every second cycle, the
back end quantizes and dequantizes each beat over two cycles with four
multipliers of each kind, and the multipliers take radix-4 Booth rows. The
L-1 stage and the upsampler keep one block every two cycles, because they
lie on the decision latency path. The scan ports grew from 12 to 16 chains
(15 on clk, one on reg_clk). With the gate alone changed, the testbench
measured 4.002 samples a cycle and a worst decision latency of 30 cycles on
all twelve runs.

5. Not checked
==============

No timing was run on this netlist. Equivalence with the RTL was not checked.
