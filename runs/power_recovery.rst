.. ============================================================================
.. power_recovery.rst - where the workload power of release 1.0 goes
.. ============================================================================

=========================
Workload Power Recovery
=========================

Release 1.0 spends 172.65 mW at the workload, 37.43 mW in each of the
four partitions and 22.91 mW in the top's own cells and SRAMs. Almost
three quarters of it is clock. The tree, the gates and the flops' own
clock pins take 125.83 mW of the die, the SRAMs 13.84 mW and the logic
19.86 mW. Release 1.1 must bring the partition to 33.7 mW and the die to
155.4 mW at most. Every figure here comes from the release 1.0 build of
commit 83b1911, from its whole runs with ``--record``
(``build/signoff-channel`` and ``build/signoff-cell_search`` of that
build), unless a row says otherwise. The clock gates chosen from this
breakdown, their design review and the first gated partition are
recorded with their RTL on branch power-1.1; none of them is in the
design on this branch.

1. Breakdown by Unit and Kind
=============================

1.1 Method
----------

``make power-breakdown`` runs ``flow/power_breakdown.tcl`` in OpenROAD
on each level's whole run and then ``flow/register_banks.py``
(Section 2). The Tcl script reads what the run's power group read: its
Liberty files, the final database as the run exported it
(``layout/final.odb``), the typical-corner SPEF, ``power/ports.sdc`` and
the gate-level activity of ``+test=workload`` (``activity/activity.tcl``).
It takes each instance's power from the run's own table,
``power/instances.tsv``, so the breakdown adds up to the run's total
exactly, and it fails if the two differ by more than one part in a
million. The release runs were read with::

    make power-breakdown POWER_CHANNEL_RUN=/var/cache/osumilite-cs/release/signoff-channel \
                         POWER_TOP_RUN=/var/cache/osumilite-cs/release/signoff-cell_search

It took 81 to 108 s for both levels on four threads.

The kinds are defined as follows. The tree is every buffer, inverter and
delay cell that the trace from the clock ports (``clk_core``,
``clk_adc``, ``pclk``) passes, through the gate sets and through the
clock multiplexers' ``A0`` inputs, which carry the clock in ``func``. A
tree cell carries the switching of the clock net that it drives. The
gates are the three ``sg13g2_slgcp_1`` of each gate set. A flop's power
is split into its clock pin's internal power, its other internal power
with its leakage, and the switching of its output net. The clock pin's
share is found in the same session by setting every other pin of each
flop and SRAM to zero toggles at its own duty and asking the timer for
the instance's internal power again. For an SRAM that share is the access
energy that the Liberty charges at the clock edge. Everything else is
logic.

Tree cells carry no unit in their names, so each tree cell's power is
shared among the units and clocks by the sinks below it in the final
database: flop clock pins, SRAM clock pins, ports, and at the top the
partitions' clock pins. A partition pin weighs as many sinks as the
partition's own trace finds behind its port (4,708 behind ``clk_core``,
477 behind ``clk_adc``). A tree builder's dummy load, which drives
nothing, is shared like the net that it loads. Each sink also gets its
own share of the tree, in full and for the cells below its last gate or
multiplexer (the branch, used in Section 3).

The script ends in a ``power-breakdown:`` line and exits non-zero on a
missing file, an unparsed line, an empty table or result, a flop or SRAM
that no traced clock reaches, or a sum that differs from the run's. It
was seen to fail on three bad inputs, a copy of the run folder
(``build/bad-run``) with one value of its table spoiled, a run folder
that does not exist, and the same copy with a table of the header
alone::

    FAIL build/bad-run/power/instances.tsv, line 1000 unparsed: u_cic_decimator/_3893_  sg13g2_inv_1  2.79e-8  n/a  ...
    FAIL no file build/no-such-run/layout/final.odb
    FAIL build/bad-run/power/instances.tsv holds no instance

Each ended in ``power-breakdown: FAIL`` and ``make`` stopped with an
error.

1.2 By kind
-----------

The two levels and the die add up by kind as the following table shows,
in mW. The die is four partitions and the top. The partition's tree and
gates (15.134 mW) equal the run's own clock group (15.134 mW), its flops
(13.955 mW) its sequential group (13.954 mW), and likewise at the top.

==================  =========  =========  =========
Kind                Partition  Top        Die
==================  =========  =========  =========
tree                15.111     13.435     73.879
gates               0.024      0.024      0.120
flop clock pins     10.741     8.865      51.829
flop other          2.410      0.155      9.795
flop switching      0.804      0.111      3.327
logic               4.887      0.314      19.862
SRAM                3.457      0.009      13.837
total               37.433     22.914     172.647
==================  =========  =========  =========

1.3 Partition by unit
---------------------

The partition's units hold their power as the following table shows, in
mW (``build/power_breakdown/channel/units.tsv``). The PSS correlator
alone takes 48% of the partition, and of its 17.84 mW, 11.85 mW is
clock.

=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======
Unit                   Tree    Gates  Flop clock  Flop other  Flop sw.    Logic  SRAM   Total
=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======
u_pss_correlator       6.846   0.008  4.995       1.816       0.589       3.580  0      17.835
u_cp_correlator        4.102   0.004  2.934       0.104       0.032       0.498  1.324  8.998
u_lag_correlator       1.118   0.007  0.776       0.043       0.014       0.116  0.841  2.916
u_window_buffer        0.862   0.001  0.457       0.135       0.075       0.052  1.292  2.873
u_cic_decimator        0.697   0.001  0.465       0.180       0.056       0.250  0      1.649
u_sample_fifo          0.701   0      0.534       0.085       0.022       0.285  0      1.628
u_halfband_decimator   0.465   0.001  0.312       0.028       0.006       0.039  0      0.851
u_channel_control      0.270   0.002  0.229       0.001       0           0      0      0.501
glue                   0.014   0      0.011       0.001       0           0.067  0      0.092
u_adc_capture          0.035   0      0.028       0.018       0.009       0      0      0.090
total                  15.111  0.024  10.741      2.410       0.804       4.887  3.457  37.433
=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======

``u_clock_gates`` holds nothing once its gates and their pad buffers are
shared out, apart from two tie cells. The glue row is the three reset
retiming flops and the port buffers.

The partition's tree and gates split by clock as the following table
shows, in mW (``clocks.tsv``). The cells between the ``clk_core`` port
and the gate set are shared among the three synchronous clocks by their
sinks.

=====================  ========  ========  ========  =======  ======
Unit                   clk_core  clk_div2  clk_div4  clk_adc  Total
=====================  ========  ========  ========  =======  ======
u_pss_correlator       6.854     0         0         0        6.854
u_cp_correlator        0         0         4.106     0        4.106
u_lag_correlator       0         1.126     0         0        1.126
u_window_buffer        0.863     0         0         0        0.863
u_cic_decimator        0         0         0.698     0        0.698
u_sample_fifo          0         0         0.092     0.610    0.701
u_halfband_decimator   0         0         0.466     0        0.466
u_channel_control      0         0.272     0         0        0.272
glue                   0.006     0.003     0.005     0        0.014
u_adc_capture          0         0         0         0.035    0.035
total                  7.723     1.401     5.367     0.644    15.134
=====================  ========  ========  ========  =======  ======

The trace finds 1,153 sinks on ``clk_core``, 400 on ``clk_div2``, 3,155
on ``clk_div4`` and 477 on ``clk_adc``. Each SRAM's clock pin hangs from
its own chain of ``sg13g2_buf_16`` cells, which the tree builder added
to balance it with the flops. The window SRAM's chain of ten cells costs
0.240 mW, as much as the clock of 22 of the correlator's flops, and
the other two SRAMs' chains 0.089 mW (long-lag) and 0.075 mW (prefix).

1.4 Top by unit
---------------

The top's own units hold their power as the following table shows, in
mW. The rows ``u_channel0`` to ``u_channel3`` are the top's tree cells
that serve each partition's clock pins. Each partition's own power is
the 37.43 mW of its own run.

=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======
Unit                   Tree    Gates  Flop clock  Flop other  Flop sw.    Logic  SRAM   Total
=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======
u_peak_sorter          2.986   0.003  2.603       0.049       0.021       0.032  0      5.694
u_cp_combiner          2.383   0.002  1.879       0.001       0           0.001  0      4.267
u_energy_combiner      2.134   0.002  1.874       0.007       0.004       0.016  0      4.037
u_energy_accumulator   1.659   0.001  0.795       0.001       0.001       0.017  0.009  2.484
u_lag_combiner         0.842   0.001  0.757       0.004       0.002       0.015  0      1.620
u_clock_divider        0.605   0.007  0.065       0.091       0.084       0.040  0      0.892
u_search_control       0.431   0.001  0.413       0           0           0      0      0.845
u_apb_regs             0.443   0      0.319       0           0           0      0      0.763
glue                   0.219   0      0           0           0           0.187  0      0.406
u_channel0 to 3        0.992   0      0           0           0           0      0      0.992
u_report_stream        0.147   0      0.115       0           0           0.005  0      0.267
u_adc_clock_mux        0.189   0      0           0           0           0      0      0.189
u_div4_reset           0.163   0.006  0.003       0           0           0      0      0.173
u_adc_start_sync       0.102   0      0.016       0           0           0      0      0.118
other synchronizers    0.141   0.001  0.025       0.001       0           0      0      0.169
total                  13.435  0.024  8.865       0.155       0.112       0.314  0.009  22.914
=====================  ======  =====  ==========  ==========  ==========  =====  =====  ======

The row of other synchronizers holds ``u_core_reset``,
``u_adc_reset``, ``u_div2_reset`` and ``u_apb_reset``, and also the
scan-shift branch of ``u_apb_clock_mux`` (0.025 mW). The glue's tree is the forwarded ``rpt_clk`` (0.219 mW on
``clk_div2``), and its logic the port buffers.

By clock, the top's tree and gates are 1.829 mW on ``clk_core``,
10.994 mW on ``clk_div2``, 0.170 mW on ``clk_div4``, 0.195 mW on
``clk_adc`` and 0.272 mW on ``pclk``. Every unit except the following
lies on one clock: ``u_apb_regs`` (0.177 mW ``clk_div2``, 0.266 mW
``pclk``) and each ``u_channelN`` (0.185 to 0.273 mW ``clk_core``, 0.018
to 0.020 mW ``clk_adc``).

Three rows serve few sinks. The top's ``clk_div4`` gate and its pad
buffers feed only the two flops of ``u_div4_reset``, for 0.170 mW. The
scan-shift branch of ``clk_core`` to the two clock multiplexers' ``A1``
inputs, seven ``sg13g2_buf_16`` and five delay cells, toggles at 137 MHz
in ``func`` and costs 0.214 mW (``u_adc_clock_mux`` and
``u_apb_clock_mux``). Each of the four accumulator SRAMs' clock pins has
a chain of its own, 0.148 to 0.163 mW each, 0.608 mW in all, while the
SRAMs themselves take 9 uW together.

2. Registers with Enables and SRAM Accesses
===========================================

2.1 Load fractions
------------------

The kit has no flop with an enable, so synthesis builds every register
written under a condition as scan flops with a hold multiplexer, and
Yosys names each such flop ``NAME[bit]$_DFFE_...``. Of the partition's
5,182 flops, 4,217 in 121 registers have an enable, and of the top's
3,325, 2,284 in 105 registers.

``flow/register_banks.py`` counts each register's flops, and their clock,
from the sinks of the breakdown, and takes how often it loads from the
run's Verilator line coverage of the workload
(``coverage/line0/test=workload.dat``). In each ``always_ff`` block it
finds the assignments outside the reset branch, takes the count of the
innermost coverage point that holds each one, and divides by the count
of the block itself, which is the number of clock edges. The arms of a
``?:`` count outcomes, not statements, and are passed over. A register
with several branches loads on their sum, capped at the edge count. An
unpacked array's count is shared over its elements, so its fraction is
that of one element on average. Where synthesis named the flops after
the port or wire that a register drives (``candidate_energy`` for the
peak sorter's ``ring_energy``), the register that drives it is used. The
script fails on a missing file, an unparsed line, a sinks table without
flops and a result without a fraction. It was seen to fail on a copy of
the coverage file with one broken line (``FAIL ..., line 101
unparsed``) and on a sinks table without flops (``FAIL ... holds no
flop``).

The coverage file holds counts summed over instances. Every point of the
partition's modules names its hierarchy ``cell_search_tb.dut.u_channel*``,
one point for all four copies, and the ``clk_core`` block of
``channel.sv`` counts 13,996,212 edges, four times the 3,499,053
``clk_core`` cycles of one channel over the 25.54 ms run (25,543,083 ns
at 7.2993 ns, less the cycles before the clock starts). Ratios of counts
are therefore those of one channel. The partition's and the top's whole
runs wrote the same file. The sync cells, reset synchronizers and reset
bridges share points across instances of different clocks
(``cell_search_tb.dut.u_*``), so their registers get no fraction. None
of them has an enable.

2.2 Unit activity over the workload
-----------------------------------

The top's sequence gives the workload's phases. Of the 1,749,508
``clk_div2`` edges, the search is idle before START for 0.36%, in
``SEARCH`` for 59.29%, in ``PASS1`` for 19.95% and in ``PASS2`` for
20.40%. ``SEARCH`` holds the history of 9,728 decimated samples (about
20.1% of the run) and the accumulation of two half frames, 19,200
hypotheses at 1.92 Msps, which is 10.00 ms or 39.15% of the run. The
last half frame is 19.6%.

Each unit works as the following table shows. Busy is the fraction of
its own clock's cycles in which its control is not idle, from the
coverage counts. Used is the fraction of the run in which its results
are taken.

=====================  ========  ==========================================  ===============================
Unit                   Clock     Busy                                        Used
=====================  ========  ==========================================  ===============================
u_adc_capture          clk_adc   0.9995 (valid samples)                      whole run
u_sample_fifo          clk_adc,  writes 0.9995, reads 0.897                  whole run
                       clk_div4
u_cic_decimator        clk_div4  integrators 0.897, combs 0.112              whole run
u_halfband_decimator   clk_div4  inputs 0.112, outputs 0.056                 whole run
u_window_buffer        clk_core  writes 0.014, reads 0.461                   while the correlator reads
u_pss_correlator       clk_core  taps 0.907, from START to the end of the    accumulation, 0.393 (19,200 of
                                 run                                         48,842 hypotheses)
u_lag_correlator       clk_div2  sequence 0.420, every sample                metrics of the accumulation,
                                                                             0.39 (sent for 0.80)
u_cp_correlator        clk_div4  ring 0.897, passes 0.407 (windows 0.050,      the two passes, 0.40
                                 offset sums 0.010)
u_channel_control      clk_div2  copies every cycle                          whole run
u_energy_combiner      clk_div2  captures every cycle, takes 0.011           accumulation, 0.39
u_energy_accumulator   clk_div2  0.0055 (read, write, load)                  accumulation, 0.39
u_peak_sorter          clk_div2  0.044 (insertion)                           last half frame, 0.196
u_lag_combiner         clk_div2  captures 0.089                              accumulation, 0.39 (fed 0.80)
u_cp_combiner          clk_div2  0.403 waiting for words, 0.0008 working     end of each pass
u_report_stream        clk_div2  29 words, 0.00002                           end of the run
u_apb_regs             pclk      54 requests                                 configuration and START
u_search_control       clk_div2  every cycle from START                      whole search
u_clock_divider        clk_core  every cycle                                 whole run
=====================  ========  ==========================================  ===============================

The PSS correlator computes a hypothesis for every decimated sample while
``ctl_search`` is high, which the top holds from START to the end of
pass 2, as the specification states in Section 4.5 (the window is read
for every sample, also before the first hypothesis of the
accumulation). It therefore computes 48,842 hypotheses in a channel, of
which the 19,200 of the accumulation are sent. Gating the whole unit
outside the accumulation would change that stated behavior.

2.3 Partition registers with enables
------------------------------------

The partition's registers with an enable are grouped by unit into
families that load on the same condition in the following table. The
fraction is that of one element for arrays (the 32 offset sums, the
FIFO's 16 entries) and of the register otherwise, and the family's own
fraction follows in parentheses where it differs. Clock pin and branch
are the family's clock-pin internal power and its share of the tree
below its gate, in mW. The complete table, register by register, is
``build/power_breakdown/channel/banks.tsv``.

======================================================  =====  ========  ===================  ==========  ======
Unit and registers                                      Flops  Clock     Load fraction        Clock pin   Branch
======================================================  =====  ========  ===================  ==========  ======
u_cp_correlator
  accumulator_real, accumulator_imag (32 offsets)       1,920  clk_div4  0.00032 (0.0102)     2.330       3.158
  old_word                                              64     clk_div4  0.224                0.072       0.123
  region_count, running_real, running_imag              59     clk_div4  0.045                0.072       0.095
  write_buffer (three lanes)                            48     clk_div4  0.224 each (0.672)   0.054       0.100
  cp_real, cp_imag, cp_offset, cp_valid, output_offset  71     clk_div4  0.00007              0.094       0.124
  search_position, symbol, prefix_count, output_wait    36     clk_div4  0.00016 to 0.0012    0.047       0.067
  ring_pointer                                          10     clk_div4  0.897                0.011       0.017
u_pss_correlator
  upper, middle, lower, square (real and imag)          146    clk_core  0.168                0.736       0.988
  chain_real, chain_imag (3 roots)                      96     clk_core  0.130 (0.168)        0.430       0.604
  energy_ring (3 roots)                                 99     clk_core  0.168                0.504       0.546
  low_word                                              64     clk_core  0.461                0.287       0.422
  energy_root25, 29, 34, energy_index                   62     clk_core  0.0055               0.331       0.327
  read_number, tap_index, out_index and flags           53     clk_core  0.014                0.243       0.287
  pending_number                                        18     clk_core  0 (never late)       0.107       0.102
  sum_real25 to sum_imag34                              96     clk_core  0.893                0.430       0.628
  read_address, slot_step, tap_step, sum_segment        21     clk_core  0.056 to 0.921       0.095       0.114
u_sample_fifo
  memory (16 entries of 26 bits)                        416    clk_adc   0.0625 (0.9995)      0.428       0.563
  read side pointers and data                           33     clk_div4  0.897                0.037       0.046
  write pointers, overflow_pending                      10     clk_adc   0.9995               0.010       0.015
u_lag_correlator
  lag_metric, magnitude_real, magnitude_imag            54     clk_div2  0.022                0.150       0.151
  sum_real, sum_imag                                    40     clk_div2  0.134                0.097       0.107
  square_sum, square_bit                                42     clk_div2  0.446                0.114       0.107
  first, second (I and Q)                               24     clk_div2  0.056                0.054       0.059
  lag_index, write_word, write_lane, sram_address,      42     clk_div2  0.0056 to 0.664      0.096       0.106
  step
u_halfband_decimator
  delay_i, delay_q (six taps)                           144    clk_div4  0.112                0.161       0.227
  sums, centre, filter, dec outputs and flags           131    clk_div4  0.056                0.148       0.230
u_cic_decimator
  combs, comb delays, cic outputs                       236    clk_div4  0.112                0.265       0.395
  integrators, full-rate outputs, phase                 168    clk_div4  0.894 to 0.897       0.190       0.281
u_channel_control
  half_frames, energy_shift, lag_shift                  13     clk_div2  0.0036               0.039       0.035
u_adc_capture
  sample_zero                                           1      clk_adc   0.9995               0.001       0.002
======================================================  =====  ========  ===================  ==========  ======

Each offset sum loads 280 times in a channel over the run, twice for
each of the 70 prefixes of both passes, so the 32 offsets load alike.
The write buffer's three 16-bit lanes load on one sample in four each,
so its 0.672 is that of any lane. ``u_window_buffer`` has no register
with an enable: its capture registers load on every edge.

2.4 Top registers with enables
------------------------------

The top's registers with an enable are grouped in the same way in the
following table (``build/power_breakdown/cell_search/banks.tsv``).

======================================================  =====  ========  ===================  ==========  ======
Unit and registers                                      Flops  Clock     Load fraction        Clock pin   Branch
======================================================  =====  ========  ===================  ==========  ======
u_peak_sorter
  ring (candidate_energy, candidate_index, ring_valid)  744    clk_div2  0.044 (24 ranks)     1.924       2.201
  carry_energy, carry_index, carry_valid                93     clk_div2  0.0058               0.240       0.273
  best, overall and decision registers                  67     clk_div2  0.000001             0.173       0.199
  window_low, scan_root, found flags, done_pending,     22     clk_div2  0.0057 and 0.95      0.060       0.063
  pending
u_cp_combiner
  best, cordic, peak and sign registers                 229    clk_div2  0.00003              0.648       0.907
  product_high, product_low, multiplier_imag, step      101    clk_div2  0.0006               0.289       0.375
  sum_real, sum_imag, sum_offset, added                 73     clk_div2  0.0002               0.214       0.240
u_energy_combiner
  held_energy, held_index (4 channels)                  248    clk_div2  0.011                0.663       0.765
  held, half_frame, active                              8      clk_div2  0.088 and 0.000001   0.022       0.025
u_energy_accumulator
  word (named word and sram_write_data, 12 lanes)       192    clk_div2  0.0041               0.535       0.746
  group, group_read, group_write                        14     clk_div2  0.0055               0.035       0.040
u_lag_combiner
  capture_index, capture_metric (4 channels)            120    clk_div2  0.089                0.317       0.349
  last_index, position                                  31     clk_div2  0.022                0.072       0.088
  peak, base, half_frame, accumulating, held            50     clk_div2  0.000001 to 0.088    0.131       0.143
u_search_control
  configuration, decision, pass and timing registers    111    clk_div2  0.000001             0.312       0.319
  hypotheses, state                                     20     clk_div2  0.011 and 0.0036     0.050       0.060
  late, overflow                                        8      clk_div2  0.996                0.024       0.023
u_apb_regs
  configuration, request and prdata                     77     pclk      0.000002 to 0.00008  0.159       0.219
  response, acknowledge_toggle                          33     clk_div2  0.00003              0.092       0.132
u_report_stream
  rpt_data, rpt_valid, rpt_last, word_count             39     clk_div2  0.00002              0.115       0.146
======================================================  =====  ========  ===================  ==========  ======

The accumulator's ``word`` register (3 roots by 4 lanes of 16 bits)
appears as 64 flops named ``word`` and 128 named ``sram_write_data``.
The script resolves only the first, and the table gives the 192 flops
with the fraction of ``word``. ``u_cp_combiner``'s ``toggle_taken``
loads on every edge.

2.5 SRAM accesses
-----------------

Each SRAM's select and enables are high for the fractions of its own
clock's cycles that the following table gives, from the duties of the
macros' pins in the run's gate-level activity. Every wrapper asserts
``A_MEN`` only in cycles that read or write, so select is never held
without an access. Access is the clock-pin internal power that the run
charges, and tree the SRAM's own clock chain, in mW.

==========================  ========  ========  ========  ========  =======  =====
SRAM                        Clock     A_MEN     A_REN     A_WEN     Access   Tree
==========================  ========  ========  ========  ========  =======  =====
window, 64x64               clk_core  0.4746    0.4606    0.0140    1.214    0.240
prefix, 1024x64             clk_div4  0.4483    0.5002    0.4998    1.245    0.075
long-lag, 2048x64           clk_div2  0.0955    0.9720    0.0280    0.817    0.089
accumulator 0 to 2, each    clk_div2  0.00234   0.00137   0.00274   0.00026  0.148 to 0.163
accumulator 3               clk_div2  0.00121   0.00137   0.00274   0.00022  0.150
==========================  ========  ========  ========  ========  =======  =====

The kit's typical Liberty charges the energies of the following table at
each rising ``A_CLK`` edge, in pJ, by the state of the three enables
(``power/macro0.lib`` to ``macro2.lib`` of the partition's run, which
differ from the kit's files only in two lines of the ``A_DOUT`` bus, so
their power tables are the kit's).

=========  ======  ======  ============  =================  =================  ==============
Macro      Read    Write   Read, write   No select, REN     No select, WEN     Select only
=========  ======  ======  ============  =================  =================  ==============
64x64      39.05   50.50   56.80         0.25               2.59               0
1024x64    91.83   110.92  118.11        0.44               0.50               0
2048x64    122.39  155.37  156.43        0.56               0.68               0
=========  ======  ======  ============  =================  =================  ==============

A cycle with no enable high costs nothing, and a cycle with both REN and
WEN high but no select 2.09 to 2.11 pJ. The long-lag wrapper drives
``A_REN`` as the inverse of the write, so the SRAM sees REN without
select in 90% of its cycles, 34 uW a channel at 0.56 pJ. The prefix SRAM
sees REN or WEN without select in 55% of its cycles, about 9 uW. The
window SRAM holds both low while not selected, and the accumulator's
banks see REN or WEN without select in at most 0.3% of their cycles. Holding REN and WEN low outside selected cycles would save
about 43 uW a channel, 0.17 mW on the die (estimate). Deasserting select
itself saves nothing more, since it is never high without an access.

The timer weighs each of the Liberty's states by the product of the
three pins' duties, as if they were independent. That product
reproduces the access figures above to within 0.5% (1.2124, 1.2458 and
0.8208 mW). The enables are not independent. Every read of the window
SRAM lies inside a select, so the Liberty's own energies at the RTL's
access counts give 2.56 mW for it, 1.57 mW for the prefix SRAM and
0.90 mW for the long-lag SRAM, 1.75 mW more per channel than the run
charges, and about 0.08 mW for the four accumulator banks instead of
0.001 mW (estimates). The sign-off figure, and so the 10% target, counts
the timer's way.

3. Candidates
=============

3.1 Estimate
------------

For a register family, gating saves its flops' clock-pin internal power
and its branch of the tree in every cycle in which it does not load:
(clock pin + branch) x (1 - fraction), with the fraction of one element
for arrays, which needs a gate for each element. For a whole unit the
same sum over all its flops is taken with the fraction of the run in
which it is used (Section 2.2). Every figure in this section is an
estimate. It leaves out the new gates' own power, about 5 uW each as the
partition's three gates show (4.2 to 6.9 uW of internal power at
``clk_core``), the tree between the gate set and a new gate, which goes
on toggling, and any change the tree builder makes to the tree. It also
leaves out the hold multiplexers that the gates replace, whose logic
power would fall as well.

3.2 Partition
-------------

The partition's candidates rank as the following table shows, in mW for
one partition. Idle is one less the load fraction, or for a whole unit
the fraction of the run in which its results are not used.

====  ====================================================  ==========  =============  =======
Rank  Candidate                                             Flops       Idle           Saving
====  ====================================================  ==========  =============  =======
1     u_pss_correlator, whole unit outside the              1,050       0.607          7.07
      accumulation (changes Section 4.5)
2     u_cp_correlator offset sums, one gate per offset      1,920       0.9997         5.49
      (5.43 with one gate for all)
3     u_pss_correlator families of Section 2.3              655         0.08 to 1      5.12
4     u_sample_fifo memory, one gate per entry              416         0.938          0.93
5     u_lag_correlator families                             202         0.34 to 0.99   0.86
6     u_halfband_decimator families                         275         0.89 to 0.94   0.70
7     u_cp_correlator other families                        288         0.10 to 1      0.70
8     u_cic_decimator families                              404         0.10 to 0.89   0.64
9     SRAM clock chains, gated with select                  3 SRAMs     0.53 to 0.90   0.25
10    u_channel_control configuration copy                  13          0.996          0.07
====  ====================================================  ==========  =============  =======

Ranks 1 and 3 overlap. Without rank 1 the candidates add up to
14.75 mW, and with it, the families of rank 3 counting only inside the
accumulation, to 18.72 mW. The offset sums alone bring the partition to
31.95 mW, below the 33.7 mW target with 1.75 mW to spare.

3.3 Top
-------

The top's candidates rank as the following table shows, in mW. Where
both a whole unit and its families are listed, the larger is taken.

====  ====================================================  ==========  =============  =======
Rank  Candidate                                             Flops       Idle           Saving
====  ====================================================  ==========  =============  =======
1     u_peak_sorter, whole unit except while inserting      1,004       0.956          5.32
      (4.85 by its families)
2     u_cp_combiner families (2.53 as a unit outside the    407         0.9993 to 1    2.67
      passes)
3     u_energy_combiner, whole unit outside the             700         0.608          2.43
      accumulation (1.46 by its families)
4     u_energy_accumulator families                         206         0.995          1.35
5     u_lag_combiner families (0.97 as a unit outside the   201         0.91 to 1      1.04
      accumulation)
6     u_search_control families                             139         0.004 to 1     0.74
7     accumulator SRAM clock chains, gated with select      4 SRAMs     0.998          0.61
8     u_apb_regs families                                   110         1              0.60
9     u_report_stream families                              39          1              0.26
10    scan-shift branch to the clock multiplexers, gated    12 cells    1              0.21
      with the test enable
====  ====================================================  ==========  =============  =======

The top's candidates add up to 15.23 mW of its 22.91 mW.

3.4 Against the targets
-----------------------

The targets and the estimates compare as the following table shows, in
mW.

=========  ===========  ======  ==================  =============================
Level      Release 1.0  Target  Offset sums alone   All candidates without rank 1
                                                    of Section 3.2
=========  ===========  ======  ==================  =============================
partition  37.43        33.7    31.95               22.68
die        172.65       155.4   150.70              98.40
=========  ===========  ======  ==================  =============================

The offset sums of ``u_cp_correlator`` alone meet both targets by the
estimate, with 1.75 mW to spare in the partition and 4.70 mW on the die.
The PSS correlator's families and the top's peak sorter, energy combiner
and cp combiner come next, and none of them needs a change of behavior.

3.5 Not determined
------------------

The per-element fractions of arrays written in loops (the halfband
delays, the peak sorter's ring, the combiners' held registers) are
averages over the elements, since the coverage does not give each
element's count. Registers assigned in several branches load on the sum of the
branches' counts, which is exact only where the branches exclude each
other. The activity comes from a simulation without cell delays, so
glitch power is left out of every figure, as the run's own note says.
The saving of whole-unit gating assumes that the unit's data power stays
as it is. The tree share of a sink is its share of the release 1.0
tree, not of a tree built around new gates, and no gate was placed or
timed.
