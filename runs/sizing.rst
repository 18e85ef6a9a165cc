.. ============================================================================
.. sizing.rst - cell counts at first synthesis and the choice of LANES
.. ============================================================================

==================
Sizing and LANES
==================

1. Counts
=========

The first complete RTL of each level was synthesized by ORFS
(``make synth-channel``, ``make synth-cell_search``) with ``LANES`` = 2.
The counts per unit are in channel_outline.rst. In summary, without ABC's
buffers:

==============================  ========  =========
Level                           Planned   Measured
==============================  ========  =========
channel (each of four)          17,000    35,153
cell_search, own logic          14,000    19,959
whole design                    82,000    160,571
==============================  ========  =========

2. Choice of LANES
==================

``LANES`` sets the correlator lanes per root of ``pss_correlator``. Its
unit synthesis (Yosys ``synth; stat``, generic cells, assertion logic
removed) gave 8,822 cells at 2 lanes and 12,985 at 4. Mapped to the kit's
cells with the area script, the correlator and window buffer came to about
10,300 cells at 2 lanes and 14,550 at 4. Three lanes are not supported,
because 128 taps do not divide by 3.

The partition is already twice its estimate at 2 lanes, so the smallest
value comes nearest 17,000 and ``LANES`` stays at 2. A hypothesis then
takes 65 ``clk_core`` cycles of the 68 available, and its energies leave
76 cycles after the last sample's write, within the 80-cycle limit.

3. Where the size comes from
============================

``cp_correlator`` alone is 15,823 cells (14,454 without buffers). Its 32
offsets each hold a 30-bit complex sum, 1,920 flip-flops, and the kit has
no flip-flop with an enable, so each bit also needs a hold multiplexer,
and a 32-way read multiplexer serves the adder and the output. These are
the sums of review finding SR-5 (all 70 prefixes accumulated in the
partition at 30 bits), which the first estimate did not contain. The
planned size is therefore corrected to the measured one, and the design is
neither padded nor cut. The partition's size limit of 34,000 is its
planned 17,000 doubled; the synthesized netlist may hold 1.5 times that
(51,000 cells, buffers and ties aside), so 35,153 is within the limit.

A clock gate for each offset's sum would remove the hold multiplexers,
about 3,800 cells per partition, at the cost of 32 more gated clock
branches. It has not been tried.
