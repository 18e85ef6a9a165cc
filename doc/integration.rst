.. ============================================================================
.. integration.rst - notes for integrating the block into a SoC
.. ============================================================================

==========================
Integration of cell_search
==========================

1. Overview
===========

``cell_search`` is a hard block that searches four receive antennas for
the LTE primary synchronization signal. The SoC connects four ADC sample
streams with their clock, a core clock, an APB bus, a report receiver
and one supply. The ports and registers are
specified in "Interface of cell_search" and the behaviour in "LTE Cell
Searcher (cell_search)". These notes give what the SoC must provide and
expect at the block's boundary.

2. Clocks
=========

The block takes three clocks and drives one. They are listed in the
following table.

=========  =========  ==========  ===================  ==============================
Port       Direction  Frequency   Source               Relation
=========  =========  ==========  ===================  ==============================
clk_core   in         137 MHz     SoC clock generator  root of clk_div2, clk_div4 and
                                                       rpt_clk, test_clk in scan shift
clk_adc    in         30.72 MHz   ADC, with the        asynchronous to the others
                                  samples
pclk       in         50 MHz      APB clock            asynchronous to the others
rpt_clk    out        68.5 MHz    clk_div2 forwarded   half of clk_core, made on the
                                                       block
=========  =========  ==========  ===================  ==============================

The block makes ``clk_div2`` and ``clk_div4`` itself by gating
``clk_core``, so the SoC provides no divided clock. No phase relation is
assumed between ``clk_core``, ``clk_adc`` and ``pclk``. The frequency
ratio does matter, because the correlators need at least 68 ``clk_core``
cycles per decimated sample. ``clk_core`` must therefore not run slower
than 137 MHz while the ADC delivers 30.72 Msps.

No port is timed against ``clk_core``. The SoC therefore does not need
to balance its ``clk_core`` tree with the block's internal insertion
delay.

3. Resets
=========

The three reset ports are asserted low. Assertion takes effect at once,
and release is synchronized inside the block on the second edge of each
clock, so each clock must run for its reset to be released. The resets
can be asserted and released in any order. At power-on, the SoC holds
all three asserted until the clocks run and then releases them. START
may be written as soon as the resets are released, because a search
waits for its own history of samples. An access that still finds the
search logic in reset ends with ``pslverr`` (Section 5).

The effect of each reset alone is summarized in the following table.
"LTE Cell Searcher (cell_search)", Section 3.2, gives the full rules.

=========  ==================================================================
Reset      Effect when asserted alone
=========  ==================================================================
rst_n      Every clk_core, clk_div2 and clk_div4 register is reset, a
           running search ends without a report, and ``rpt_valid`` falls. ``rpt_clk`` stops. ADC samples
           are dropped. APB accesses to registers behind the ``clk_div2``
           crossing end with ``pslverr``, and CONFIG keeps its value.
rst_adc_n  ADC capture and both sides of every sample FIFO are reset. A
           running search ends, and its report is streamed with the
           ``adc_reset`` flag.
presetn    The APB registers return to their reset values. A running search
           continues with the configuration that it took at START.
=========  ==================================================================

While ``rst_n`` is asserted the divider counter is held, so ``rpt_clk``
stops. After release, its first edge falls on a fixed ``clk_core`` edge.

4. ADC Interface
================

4.1 Timing
----------

Each channel has 12-bit I, 12-bit Q and a valid, sampled on the rising
edge of ``clk_adc``. The inputs may change from a ``clk_adc`` edge on and
must be stable at the pins no later than 14.6 ns after it. ``clk_adc``
and ``rst_adc_n`` enter in the middle of the south edge, and each
channel's ports lie under its partition on the south edge.

The ADC delivers one valid sample per ``clk_adc`` cycle. The block
combines the four channels by sample number, so the four valid inputs
must carry the same pattern. Samples are dropped while ``rst_adc_n`` or
``rst_n`` is asserted.

4.2 Sample zero
---------------

A search counts its samples from sample zero, the first valid sample
after the start reaches the ``clk_adc`` domain. The reported timing T is
a full-rate sample number counted from sample zero, modulo a half frame
of 153,600 samples. The start crosses two asynchronous boundaries, so
sample zero follows the completion of the START write by a few
``clk_adc`` cycles, and the exact number varies.

To relate T to its own sample count, the SoC can hold every
``adcC_valid`` low from before the START write until some time after it
has completed, and then resume. Sample zero is then the first sample
that it sends. The testbench waits 10 us.

4.3 Search duration
-------------------

A search over N half frames reads 9,728 decimated samples of history,
N half frames of hypotheses and two prefix passes. The second pass
begins 10,256 positions after the accumulation and spans one half frame.
At 1.92 Msps this makes about 15.5 ms plus 5 ms for each half frame,
counted from sample zero to the report.

5. APB
======

The APB slave uses 32-bit data and a 12-bit byte address. Its inputs
must be stable at the pins no later than 9 ns after the rising edge of
``pclk``, and its outputs are valid at the pins 11 ns after that edge,
which leaves 9 ns to the SoC. The responses are given in the following
table.

========================================  =====================================
Access                                    Response
========================================  =====================================
ID, CONFIG                                no wait state
CONTROL, STATUS, HYPOTHESES, REPORT       wait for the clk_div2 handshake,
                                          typically 12 to 16 pclk cycles
any of those while rst_n is asserted      ``pslverr``, no effect
unknown address, or write to a read-only  ``pslverr``, reads 0, no effect
any access while presetn is asserted      not accepted
========================================  =====================================

A typical search writes CONFIG, then START in CONTROL, and polls
STATUS until ``busy`` is 0 and ``done`` is 1. The report can then be
read from REPORT[0] to REPORT[28].

6. Report Stream
================

Every search ends with a report of 29 words on ``rpt_data``, with
``rpt_last`` on the last word. The SoC receives ``rpt_data``,
``rpt_valid`` and ``rpt_last`` in registers clocked by ``rpt_clk`` and
drives ``rpt_ready`` from registers on the same clock. The block's
outputs are stable at the pins from 7.3 ns after a rising edge of
``rpt_clk`` until the next rising edge. ``rpt_ready`` must be stable at
the pin no later than 7.3 ns after a rising edge.

In its constraints the SoC defines ``rpt_clk`` as a clock on the block's
output pin. It takes the words into its own clock domain through an
asynchronous FIFO or a handshake, because ``rpt_clk`` stops while
``rst_n`` is asserted.

STATUS.busy stays 1 until the stream has ended, and START is ignored
while busy is 1. A SoC that reads reports only through APB therefore
ties ``rpt_ready`` high.

7. Scan
=======

The block has 20 scan chains on ``scan_in[19:0]`` and ``scan_out[19:0]``
with one shared ``scan_en``. "LTE Cell Searcher (cell_search)",
Section 11, gives the assignment of chains to ports. The block is
constrained in the two modes in the following table.

=====  =========  =======  ==================================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ==================================================
func   0          0        clk_core, clk_adc and pclk at their frequencies
shift  1          1        test_clk at 25 MHz on clk_core, dividers bypassed,
                           clk_adc and pclk unused
=====  =========  =======  ==================================================

In shift the synchronized resets follow their ports, so the tester holds
``rst_n``, ``rst_adc_n`` and ``presetn`` high. ``rpt_clk`` then carries
``test_clk``. ``test_mode`` is held at 0 in functional operation. After
scan, all three resets are asserted before the block is used, because
the registers hold scan data.

8. Power and Pins
=================

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins
are the TopMetal2 straps that run over the whole die. The block uses
Metal1 to TopMetal1 for its own signals over its whole area and
TopMetal2 for power, so the SoC routes no signal over it. The block's
static IR-drop limit of 3% is counted from its TopMetal2 pins, and the
drop in the SoC's grid up to those pins comes on top.

The die is about 4,480 um by 2,500 um ("LTE Cell Searcher (cell_search)",
Section 7.4). The outline is derived again from the first placed
netlist. The signal pins lie on the edges given in the following table.

==============================================  =====  ===================
Ports                                           Pins   Edge
==============================================  =====  ===================
adc0_* to adc3_*                                100    south
clk_adc, rst_adc_n                              2      south, centre
rpt_*                                           36     north
APB, with pclk and presetn                      83     north
test_mode, scan_en, scan_in, scan_out           42     north, east half
clk_core, rst_n                                 2      northeast corner
==============================================  =====  ===================

Port timing assumes a ``sg13g2_buf_4`` driving every input and a load of
20 fF on every output.

9. Hand-off Views
=================

The views for integration are given in the following table. Each is
written into the build folder of its level, ``build/channel/`` or
``build/cell_search/``.

=======  =====================================================  ============
View     Contents                                               Status
=======  =====================================================  ============
GDS      layout of each level                                   not built
LEF      abstract of each level                                 not built
Liberty  timing model of each level at slow_1p08V_125C,         not built
         typ_1p20V_25C and fast_1p32V_m40C
Netlist  final Verilog netlist of each level                    not built
SPEF     parasitics of each level, one file per corner          not built
SDC      constraints of each level for func and shift, in       being written
         ``constraints/``
=======  =====================================================  ============

At this revision the repository has no Makefile, so no view is built
and no make target exists yet. The kit characterizes its SRAMs at the
fast corner at -55 C rather than -40 C, so the block's fast Liberty
combines the two temperatures.
