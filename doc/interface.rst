.. ============================================================================
.. interface.rst - ports, registers and report format
.. ============================================================================

========================
Interface of cell_search
========================

1. Top-Level Ports
==================

1.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
clk_core       in     1      137 MHz core clock, test_clk in scan shift
rst_n          in     1      reset of clk_core, clk_div2 and clk_div4, low
clk_adc        in     1      30.72 MHz sample clock
rst_adc_n      in     1      reset of clk_adc, low
pclk           in     1      50 MHz APB clock
presetn        in     1      reset of pclk, low
test_mode      in     1      1 in scan shift, which opens the gates, puts
                             the clock muxes on clk_core and takes the
                             resets from their ports
scan_en        in     1      scan shift enable
scan_in        in     20     scan chain inputs
scan_out       out    20     scan chain outputs
=============  =====  =====  ============================================

1.2 ADC
-------

Each channel c (0 to 3) has the ports below, sampled on the rising edge
of ``clk_adc``.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
adcC_i         in     12     I, two's complement
adcC_q         in     12     Q, two's complement
adcC_valid     in     1      the sample on adcC_i and adcC_q is valid
=============  =====  =====  ============================================

A sample is taken on every edge with ``adcC_valid`` high. The sample
rate is 30.72 Msps, one valid sample per ``clk_adc`` cycle. While
``rst_adc_n`` or ``rst_n`` is asserted, or until the FIFO read side has
left reset, samples are dropped.

1.3 Report stream
-----------------

The report stream runs on ``rpt_clk``, which is ``clk_div2`` forwarded.
Outputs change after the rising edge of ``rpt_clk`` and the receiver
samples them on its next rising edge. The ports are listed in the
following table.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
rpt_clk        out    1      clk_div2 forwarded
rpt_data       out    32     report word
rpt_valid      out    1      rpt_data holds a word
rpt_last       out    1      the word is the last of the report
rpt_ready      in     1      the receiver takes the word
=============  =====  =====  ============================================

A word is transferred on each rising edge of ``rpt_clk`` with both
``rpt_valid`` and ``rpt_ready`` high. Once ``rpt_valid`` is high, it and
``rpt_data`` hold until the transfer. ``rpt_valid`` is low while
``rst_n`` is asserted.

1.4 APB
-------

The APB slave follows the AMBA APB protocol with wait states and error
response, 32-bit data and a 12-bit byte address. The ports are listed in
the following table.

=============  =====  =====  ============================================
Port           Dir    Width  Description
=============  =====  =====  ============================================
paddr          in     12     byte address, bits 1:0 ignored
psel           in     1      select
penable        in     1      access phase
pwrite         in     1      1 for write
pwdata         in     32     write data
prdata         out    32     read data, valid with pready
pready         out    1      end of the access phase
pslverr        out    1      error, valid with pready
=============  =====  =====  ============================================

2. Registers
============

2.1 Register map
----------------

The registers are listed in the following table. Registers marked pclk
answer in the first access cycle (no wait state). Registers marked div2
lie behind the ``clk_div2`` crossing. An access to one of them waits for
the request and acknowledge handshake, 7 to 9 ``pclk`` wait states
(up to 12 for the first access after ``presetn``). It ends at once with
``pslverr`` while the search logic is in reset and for 4 to 7 ``pclk``
cycles after ``rst_n`` is released, and within 4 ``pclk`` cycles of the
assertion with ``pslverr``, or in its first access cycle, when ``rst_n``
is asserted during its wait or in the 4 ``pclk`` cycles before its setup
phase. An access that begins within 10 ``pclk`` cycles of that release
can take up to 12 wait states. Software that writes START right after
reset reads STATUS.busy and repeats a write that ended with ``pslverr``.

===========  ===========  ====  ======  ========================================
Offset       Name         Dom   Access  Description
===========  ===========  ====  ======  ========================================
0x000        ID           pclk  RO      0x4C435331
0x004        CONTROL      div2  WO      bit 0 START
0x008        CONFIG       pclk  RW      search configuration
0x00C        STATUS       div2  RO      search status
0x010        HYPOTHESES   div2  RO      completed hypotheses since START
0x100 + 4i   REPORT[i]    div2  RO      report word i, for i = 0 to 28
                                        (0x100 to 0x170)
===========  ===========  ====  ======  ========================================

Any other address, and a write to a read-only register, ends at once
with ``pslverr``, reads 0 and has no effect. A read of CONTROL returns 0.
The transfer is taken in its first selected cycle, so an access whose
setup phase fell inside ``presetn`` is still answered. An access to ID
or CONFIG then completes on the fourth ``pclk`` edge after ``presetn`` is
released, and one to a div2 register by the fifteenth.

2.2 CONFIG
----------

The fields of CONFIG are given in the following table.

=======  ==============  =====  ===========================================
Bits     Field           Reset  Description
=======  ==============  =====  ===========================================
2:0      half_frames     0      N - 1, half frames accumulated (1 to 8)
7:4      channel_enable  0xF    partitions taking part
12:8     energy_shift    14     right shift of the PSS energy
20:16    lag_shift       16     right shift of the long-lag metric
=======  ==============  =====  ===========================================

Other bits read 0. CONFIG is copied to the ``clk_div2`` side at START,
and writing it later does not affect a running search.

Each shift puts the largest energy or metric expected near 2^14. An
energy scales with the square of the input level and a metric with its
fourth power, so 6 dB more input takes energy_shift 2 higher and
lag_shift 4 higher. For a cell of K data subcarriers at r LSB rms (the
complex rms of one channel's ADC samples) the shifts are

  energy_shift = round(E_K + 2 log2(r / 500))

  lag_shift = round(L_K + 4 log2(r / 500))

with round() to the nearest integer, and each is taken as 0 where the
rule gives less. E_K and L_K are the shifts at 500 LSB rms, given in the
following table. For 72 and 600 subcarriers they are the reference
model's values.
For 200 and 1,200 they are the 600-subcarrier values scaled by the PSS's
share of the power, which takes an energy as 1 / K and a metric as
1 / K^2, so E_K = 10 + log2(600 / K) and L_K = 6 + 2 log2(600 / K).

=========  ===========  =====  =====
Bandwidth  Subcarriers  E_K    L_K
=========  ===========  =====  =====
1.4 MHz    72           12     11
3 MHz      200          11.58  9.17
10 MHz     600          10     6
20 MHz     1,200        9      4
=========  ===========  =====  =====

With these shifts a clean cell of each of these bandwidths is found from
150 to 2,000 LSB rms (specification, Section 4.9). The reset values suit
none of them, and with them such a cell is not found.

2.3 CONTROL
-----------

Writing 1 to START starts a search when STATUS.busy is 0. While busy is
1, the write is taken and ignored. When a START write and the end of a
search fall in the same ``clk_div2`` cycle, the search ends first and the
new search then starts. START with channel_enable = 0 starts nothing and
changes no register.

2.4 STATUS
----------

The fields of STATUS are given in the following table. Bits 2 to 11 are
cleared at START and then held until the next START.

=======  ===========  ===============================================
Bits     Field        Description
=======  ===========  ===============================================
0        busy         a search or its report stream is running,
                      cleared when the last word is taken
1        done         set when the report stream starts, cleared at
                      START
2        saturation   an accumulation add saturated (reads 0, see the
                      specification, Section 4.8)
3        adc_reset    rst_adc_n ended the search
7:4      overflow     FIFO overflow, one bit per channel
11:8     late         late hypothesis, one bit per channel
=======  ===========  ===============================================

The overflow and late bits record only enabled partitions, from START
until pass 2 ends or ``rst_adc_n`` ends the search. A partition sends
each FIFO overflow and late hypothesis as a pulse on its
``status_overflow`` and ``status_late`` ports and holds nothing, so an
event of one search never appears in the next one's status. REPORT holds the
words of the last report while done is 1. During a search it shows the
result registers as they fill.

2.5 HYPOTHESES
--------------

HYPOTHESES counts the hypotheses that the top has combined since the
last START, one for each global hypothesis number g of the accumulation.
It reaches 9,600 N, less the hypotheses that a newer sample replaced in
any enabled partition, at the end of the accumulation and then holds. A
hypothesis is counted within 1.5 us after the last full-rate sample that
it reads.

3. Report
=========

3.1 Words
---------

A report has 29 words, streamed in order and held in REPORT[0] to
REPORT[28]. It is sent at the end of every search, also when
``rst_adc_n`` ended it. The words are listed in the following table.

=====  ==========================================================
Word   Contents
=====  ==========================================================
0      header
1      timing
2      pass results
3      offsets
4      long-lag peak
5-12   root 25 candidates, rank 0 (largest) to 7
13-20  root 29 candidates, rank 0 to 7
21-28  root 34 candidates, rank 0 to 7
=====  ==========================================================

3.2 Fields
----------

The fields of each word are given in the following table. Root codes
are 0 for 25, 1 for 29 and 2 for 34. Unused bits are 0.

=====  =======  ==============  ===============================================
Word   Bits     Field           Description
=====  =======  ==============  ===============================================
0      31:24    sync            0xA5
0      23:22    root            root of the decision
0      21       agree           a candidate lies in the decision window
                                around the long-lag peak
0      20       timing_valid    pass2_valid, pass 2's peak lies inside
                                its offsets
0      19       saturation      as STATUS
0      18       adc_reset       as STATUS
0      17:14    overflow        as STATUS
0      13:10    late            as STATUS
0      9:6      channel_enable  from CONFIG at START
0      5:3      half_frames     N - 1
1      31:18    coarse          h_c
1      17:0     timing          T, 0 to 153,599
2      29       pass2_valid     0 < k_2 < 127
2      28       pass1_valid     0 < k_1 < 31
2      27:23    k1              peak offset of pass 1, 0 to 31
2      22:16    k2              peak offset of pass 2, 0 to 127
2      15:0     phase           phi at the peak of pass 2
3      24:16    offset1         o_1, signed
3      8:0      offset2         o_2, signed, -232 to +143
4      31:14    lag_metric      largest summed long-lag metric
4      13:0     lag_index       h_lag
5-28   31:30    root            root code
5-28   29:16    index           hypothesis h
5-28   15:0     energy          accumulated energy
=====  =======  ==============  ===============================================

When ``rst_adc_n`` ended the search, words 1 to 28 are 0 and so are
root, agree and timing_valid in word 0. The status and configuration
fields of word 0 keep their values. ``rst_adc_n`` asserted after pass 2
has ended, or during the stream, has no effect on the report.
A START whose setup phase begins more than one ``pclk`` cycle before
``rst_adc_n`` is released ends at once with adc_reset, and one that
begins more than 3 ``pclk`` cycles after the release runs; in between
either can happen.
