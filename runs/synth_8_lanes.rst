..
   ==========================================================================
   synth_8_lanes.rst
   First synthesis at eight lanes and the lane decision
   ==========================================================================

=====================================
Run: first synthesis at eight lanes
=====================================

The first synthesis of the full RTL was run at ``LANES`` = 8 on commit
``24eeb52`` with ``flow/config.mk`` (Yosys through ``read_slang``,
hierarchical, RVT and LVT, slow corner, no adder map). Yosys reported the
following, from ``synth_stat.txt``::

   124218 4.14E+04 cells
   Chip area for top module '\geoduck_res': 41400 (macros included)

The cells of each unit, counted with their submodules, are given in the
following table.

=========================== ======== ===========================================
Unit                        Cells    Largest part
=========================== ======== ===========================================
``u_front.u_window``        12,110   window storage and its read multiplexers
``u_front.u_filter``        10,932   4-tap filters and predicted average
``u_front.u_l1_stage``      13,975   two quantizers, two dequantizers
``u_front.u_source_delay``   7,131   48-entry register ring
other front-end units        9,780   ports, base FIFO, sequencer, line buffer
``u_back.u_l2_output``      28,536   eight quantizers (2,365 cells each)
``u_back.u_update``         21,733   eight dequantizers (2,404 cells each)
other back-end units        18,136   staging, L-2 stage, costs, candidates, ports
``u_registers`` and resets   1,872
total                       124,218
=========================== ======== ===========================================

The flip-flop count was 14,287, against about 7,000 in the plan.

Diagnosis
=========

The twenty 15x16 multipliers take 48,000 cells, because each full adder of
the carry-save tree maps to two XNOR gates and a majority gate without the
adder map, and each multiplier has 16 partial-product rows. The sixteen L-2
multipliers are sized for one beat a cycle. The flip-flop count also breaks
the scan plan: eleven clk-domain chains of at most 1,000 hold 11,000 flops.

Decision
========

``LANES`` was set to 4, which is the value in the accepted range nearest to
the planned 50,000 cells. The source gate takes one beat every second cycle,
so the back end quantizes and dequantizes each beat over two cycles with
four multipliers of each kind, and the multipliers move to radix-4 Booth
partial products. The L-1 stage and the upsampler keep one block every two
cycles, because they lie on the decision latency path. The scan ports grow
from 12 to 16 chains (15 on clk, one on reg_clk).

With only the source gate changed, the testbench measured 4.002 samples a
cycle and a worst decision latency of 30 cycles on all twelve runs.
