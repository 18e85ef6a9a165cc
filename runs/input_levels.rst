.. ============================================================================
.. input_levels.rst - clean LTE cells over input level and bandwidth
.. ============================================================================

=====================
Input Level Sweep
=====================

1. Cause
========

The long-lag correlator took x6 = y >> 6, rounded towards minus infinity
(formed as x8 >> 2 in ``halfband_decimator``). A 20 MHz cell at 250 LSB
rms leaves y / 64 only about 1.06 LSB rms, and in the model the rounding
gave x6 a mean of -0.51 LSB on I and Q (-0.007 when rounded to nearest).
Every long-lag product then carries a constant of
about 0.5, which sums to about 64 over the 128 products of a window at
every position, against a PSS term of the same order. The metric's
maximum fell anywhere in the half frame, and the decision took whatever
candidate lay around it. The energies and the prefix passes were not at
fault, since with only x6 changed every cell of the sweeps was found.

The 20 MHz cell of the model check ``test_cells_found_over_input_levels``
(1,200 subcarriers at 213.6 LSB rms, root 34, PSS useful part at
T = 123,911, 0.355 subcarrier, no noise, energy_shift 6, lag_shift 0,
``lte_signal.received`` seed 8) shows it. With x6 = y >> 6 the long-lag
peak lies at h_lag = 8,888, the decision takes a root-29 candidate with
agree = 1 and both passes valid, and T = 145,014 is reported. With the
rounded x6 the peak lies at 7,608 and the cell is found at T = 123,911.
Seeds 1 to 15 of the same cell were all missed before and all found after.

2. Fix
======

x6 is now rounded to the nearest integer, halves upwards, and saturated:
x6 = min(31, (y + 32) >> 6). ``halfband_decimator`` forms it from the x8
register as min(31, (x8 + 2) >> 2), which equals it for every y (checked
over all 4,096 values), so no flop is added. The model
(``long_lag_samples`` in ``model/channel_model.py``), the specification
(Sections 4.2 and 4.9) and the shift rule of "Interface of cell_search",
Section 2.2, were changed with it. No register, CONFIG field or port
changed.

The sweep scales the shifts of interface 2.2 to each level r and
bandwidth of K subcarriers: energy_shift = round(E_K + 2 log2(r / 500))
and lag_shift = round(L_K + 4 log2(r / 500)), at least 0, with E_K and
L_K 12 and 11 for 72 subcarriers and 10 + log2(600 / K) and
6 + 2 log2(600 / K) from 200 subcarriers up. A model measurement at
500 LSB rms over 12 channels of each bandwidth, with the rounded x6, put
the median largest energy at 2^14 times 2^12.3, 2^10.8, 2^9.2 and 2^8.2
for 72, 200, 600 and 1,200 subcarriers, and the median largest metric at
2^14 times 2^11.3, 2^8.3, 2^5.3 and 2^3.1. From 200 subcarriers up the
steps between bandwidths follow the 1 / K and 1 / K^2 of the rule within
0.2.

3. Results
==========

The sweep ``python3 model/sweep_levels.py --cells 25 --seed 1`` and the
same with ``--seed 2``, at commit 45e2e0a with four processes, searched
2,000 cells each (25 for each bandwidth, level and noise, 25 dB SNR or
none), once with the old x6 (floor) and once with the rounded one
(nearest). Each cell has a random root, position, carrier phase per
channel and a frequency offset within 0.4 subcarrier, N = 1 and
channel_enable 0xF. A cell is found when agree = 1, the root is right,
timing_valid = 1 and T equals the planted timing. The sweep prints::

    group                          shifts cells  E max  L max clip %   floor miss/valid nearest miss/valid
    1200 sc   200 LSB     25 dB      6  0    25  12505  21521   0.00           15    11            0     0
    1200 sc   250 LSB noiseless      7  0    25   9778  42370   0.00           12     8            0     0
    all                                    2000                               131    78            0     0
    2000 cells, seed 1, 229 s with 4 processes
    all                                    2000                               137    83            0     0
    2000 cells, seed 2, 247 s with 4 processes

The misses of both seeds are given, before and after, in the following
table, with 100 cells in each entry (50 at 25 dB, 50 without noise).
The figure in parentheses counts the misses that still reported
timing_valid = 1.

=============  ============  ============  ============  ============
Level LSB rms  72 sc         200 sc        600 sc        1,200 sc
=============  ============  ============  ============  ============
150            0 / 0         4 (1) / 0     47 (31) / 0   54 (27) / 0
200            0 / 0         0 / 0         30 (16) / 0   51 (36) / 0
250            0 / 0         0 / 0         8 (5) / 0     52 (34) / 0
300            0 / 0         0 / 0         0 / 0         22 (11) / 0
400 to 2,000   0 / 0         0 / 0         0 / 0         0 / 0
All            0 / 0         4 (1) / 0     85 (52) / 0   179 (108) / 0
=============  ============  ============  ============  ============

Before, 268 of 4,000 cells were missed, 161 of them with timing_valid = 1,
and noise made no difference (133 misses at 25 dB, 135 without). After,
none was missed. Two cells of seed 1, before and after::

    1200 sc   200 LSB noiseless  seed 31401008  root 29  T 144066  offset +0.257  shifts 6 0  clipped 0.0000
      [floor] found 0 h_lag 2062 h_pss 8877 L 29768 E 11660 agree 0 valid 1 error +44612
      [nearest] found 1 h_lag 8869 h_pss 8877 L 17703 E 11660 agree 1 valid 1 error +0
     600 sc   150 LSB     25 dB  seed 21300005  root 34  T 82380  offset +0.302  shifts 7 0  clipped 0.0000
      [floor] found 0 h_lag 6883 h_pss 5022 L 31223 E 6889 agree 0 valid 1 error +29727
      [nearest] found 1 h_lag 5021 h_pss 5022 L 20403 E 6889 agree 1 valid 1 error +0

With the rounded x6, h_lag - h_P over the 2,000 cells of seed 1 ranged
from -30 to +14 (72 sc -16 to +6, 1,200 sc -30 to +11), well inside the
decision window. With the old x6 it ranged over the whole half frame for
200 to 1,200 subcarriers.

The ADC clipped 0.4% of the samples at 1,000 LSB rms, 3.9% at 1,400 and
15% at 2,000, and no cell was missed there.

3.1 Edges of the range
----------------------

Two more sweeps measured the edges, at the same commit:
``sweep_levels.py --cells 100 --seed 4 --bandwidths 600 1200 --levels 150``
(400 cells) and ``sweep_levels.py --cells 25 --seed 3 --levels 100 120
130 2800 4000`` (1,000 cells). Their misses with the rounded x6 are given
in the following table, out of the cells in each entry.

=============  =========  =========  =========  =========
Level LSB rms  72 sc      200 sc     600 sc     1,200 sc
=============  =========  =========  =========  =========
100            0 of 50    0 of 50    0 of 50    41 of 50
120            0 of 50    0 of 50    0 of 50    11 of 50
130            0 of 50    0 of 50    0 of 50    0 of 50
150            \-         \-         0 of 200   0 of 200
2,800          0 of 50    0 of 50    0 of 50    0 of 50
4,000          0 of 50    0 of 50    0 of 50    0 of 50
=============  =========  =========  =========  =========

Below 130 LSB rms, a 20 MHz cell's x6 has well under 1 LSB rms and the
PSS repetition is lost in its quantization. The margin below the stated
150 LSB rms is therefore small: 130 LSB rms (1.2 dB lower) had no miss,
and 120 LSB rms (1.9 dB lower) missed 11 of 50 cells of 20 MHz. At
2,800 and 4,000 LSB rms the ADC clips 30% and 47% of the samples and
every cell is still found. The specification states 150 to 2,000 LSB
rms, the range of the main sweep.

3.2 Decision window at 500 LSB rms
----------------------------------

The sweeps of runs/decision_window.rst were repeated with the rounded x6
at commit 45e2e0a. ``sweep_decision.py --cells 250 --seed 1`` (2,000
cells) gave h_lag - h_P from -30 to +16 (-32 to +16 before). The window
h_lag - 127 to h_lag + 145 missed no single-path cell, and the four-path
cells of DR-10 missed 33 and 37 of 250 as before. The old window
h_lag - 2 to h_lag + 11 would have missed 222 of the 2,000 (231 before).
``sweep_decision.py --cells 1000 --seed 2 --spread-only`` (8,000 cells)
gave -28 to +27 (-31 to +23 before), with the counts still falling off
slowly::

    h_lag - h_pss: -28: 1, -26: 1, -24: 2, -23: 1, -22: 4, -21: 3, -20: 2,
    -19: 8, ... +12: 6, +13: 1, +14: 1, +15: 1, +16: 1, +17: 1, +23: 1, +27: 1

Over the 10,000 cells h_lag - h_P ranged from -30 to +27, and the +27 is
a single four-path cell of DR-10 without noise. Specification 4.8 quotes
these figures.

4. Checks
=========

``test_cells_found_over_input_levels`` in ``model/test_model.py``
searches the 20 MHz cell of Section 1 and the first draw of
``sweep_levels.py`` seed 1 for every bandwidth at 150, 200, 250, 300,
1,000 and 2,000 LSB rms, with and without noise (49 cells). With the
channel model of commit 1365a40 (x6 = y >> 6) it failed on the first
cell::

    FAIL test_cells_found_over_input_levels: (1200, 213.6, None, 123911, 145014, 29, 1, 1, 8888)

and 5 of the other 48 cells were missed too. With the rounded x6 it
passes. ``python3 model/test_model.py`` then ends with 15 passed, the
listed miss ``test_four_path_cells_are_found`` failed as before, and
``test_committed_files_match_generator`` failed. The last fails because
word 4 (long-lag metric and h_lag) of every ``tests/cases/*.report``
holds the old x6. ``make_cases.py`` writes all 12 reports with only
word 4 changed, and every other word, the timing and the root are the
same. The case files are not part of this change and were not written.

The bad-input check of the old decision window now runs that window with
the old x6, with which its nine cells were listed. With the rounded x6
the old window finds two of them (600 sc noiseless draw 15, DR-10
noiseless draw 24).

``tests/units/decimators/run.sh`` passes, and fails as required with one
expected bit flipped and with x6 = y >> 6 expected (first mismatch at
n = 4, where x8 Q = -18 gives x6 Q = -4 and the old rule expects -5).
Its stimulus reaches 889 rounded-up and 84 saturated x6 values.
``tests/units/lag_correlator/run.sh`` passes unchanged, since the
correlator's own arithmetic is the same, and fails with ``--corrupt``.
``tests/formal/mutants/run.sh`` passes (three proofs, three spoiled
variants fail), since mutant 92's harness reads ``halfband_decimator``.

``make synth-channel`` gives ``halfband_decimator`` 1,693 cells without
buffers (1,656 before) and 277 flops, as before, and the partition
35,323 (35,255 before). ``signoff run signoff/channel.toml --only
lock,design`` passes its design check (lock not applicable).

5. Not run
==========

The top-level testbench, the signoff bench, coverage and mutants, the
other unit tests, timing and layout were not run. The bench compares
word 4 of the report with ``tests/cases``, so it will fail on every run
until the cases are written again with ``model/make_cases.py``. The
cyclic-prefix samples v = x >> 4 and the PSS samples x8 = y >> 4 still
round towards minus infinity. Their offsets were not measured apart, but
no cell of the sweeps was missed by the energies or the passes. Levels
were swept only with one path, with four channels of equal level, and
with frequency offsets within 0.4 subcarrier.
