.. ============================================================================
.. channel_reset_retiming.rst - partition resets registered at the clock entry
.. ============================================================================

===============================
Partition Reset Retiming
===============================

1. Cause
========

The first placed partition (channel_place.rst) missed setup only on reset
pins. Each synchronized reset came from a top register through the port
budget of 3.65 ns, and then fanned out inside the partition through a
chain of small buffers that ``repair_design`` built::

    Startpoint: rst_div4_n (input port clocked by clk_core)
    Endpoint: u_cp_correlator/search_position[8]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk_div4)

``rst_div4_n`` reached 3,153 flip-flops through 7 to 14 levels of
``sg13g2_buf_1`` and needed about 5 to 6.5 ns against the 3.43 ns left
inside the partition.

2. Fix
======

``channel`` registers ``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n``
once more at its clock entry, one flip-flop for each on its own gated
clock, with asynchronous assertion. The tree behind each register then
has a whole period of its own clock. Every partition releases one edge of
each clock later than before, all on the same edge, so the relations of
the specification still hold. In scan shift the ports drive the resets
directly. The bench passed all 12 runs after the change.

3. Result
=========

Setup at placement, slow corner, ``func``, ideal clocks, 5% derates and
uncertainty in, before and after (``make channel-place`` at commits
5f62b68 and a6cc273):

=========  ===========================  ==================
Clock      Before WNS / TNS (failing)   After WNS
=========  ===========================  ==================
clk_core   -0.632 / -15.9 (114)         +1.283
clk_div2   -0.006 / -0.04 (8)           +2.718
clk_div4   -3.065 / -2,907.9 (2,927)    +1.528
clk_adc    +12.859                      +12.491
=========  ===========================  ==================

The worst path is now the reset port into its retiming register::

    Startpoint: rst_div4_n (input port clocked by clk_core)
    Endpoint: div4_reset_q$_DFF_PN0_
              (recovery check against rising-edge clock clk_div4)

Two crossing bounds of the partition's SDC and one of the top's, which
bounded ``rst_div4_n`` into the FIFO's write side, matched no path after
the change and were removed. Early sign-off then passed ``lock``, ``sdc``,
``constrained`` and ``exceptions`` at both levels.
