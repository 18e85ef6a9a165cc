.. ============================================================================
.. decision_window.rst - decision window over clean LTE cells
.. ============================================================================

=======================
Decision Window Sweep
=======================

1. Cause
========

The decision took the best PSS candidate from h_lag - 2 to h_lag + 11,
on the grounds that the long-lag metric is flat over the PSS symbol and
its prefix (T - 9 to T). That plateau exists only without noise and
without data on the other subcarriers. Outside the 137 repeated products
the metric falls by only about 1.5% per position, so the data
subcarriers inside the decimated band and the 6-bit samples of the
long-lag correlator move its maximum by many positions. When the PSS
peak h_P lay outside the window, a side lobe was taken with agree = 1,
or no candidate was found and h_c = h_lag. Pass 1 then covered only
plus or minus 8 positions around the wrong centre, so the passes ended
at an edge offset or on the wrong prefix. Two cells of the sweep in
Section 3.1, with the old window and then the new one::

    600 sc, 25 dB  seed 100057  root 34  T 19867  offset +0.181  diff +4  h_lag 1119  h_pss 1115
      [2,11] decided 0 found 0 h_c 1125 agree 1 valid 0 error +17
      [127,145] decided 1 found 1 h_c 1115 agree 1 valid 1 error +0
    DR-10, noiseless  seed 160018  root 34  T 31  offset +0.323  diff -15  h_lag 9466  h_pss 9481
      [2,11] decided 0 found 0 h_c 9471 agree 1 valid 0 error +0
      [127,145] decided 1 found 1 h_c 9481 agree 1 valid 1 error +0

The same happens without noise through the four-path channel of DR-10,
where the long-lag plateau starts at the first path and the PSS peak sits
at the strongest path, six positions later.

2. Fix
======

The window is now h_lag - 127 to h_lag + 145 (``WINDOW_BEFORE`` = 127,
``WINDOW_SPAN`` = 273 in ``peak_sorter``, the same in
``model/search_model.py``). A long-lag window of 128 products shares one
of the 137 repeated products of the PSS symbol and its prefix only if it
starts from h_P - 136 to h_P + 127, and a strongest path up to one
prefix after the first moves h_P 9 positions later. The window therefore
holds every position at which a cell's long-lag metric can peak. A
window fitted to the measured spread was rejected because the tails fall
off slowly (Section 3.2). The scan, its 24 steps and its latency are
unchanged, and so are the prefix passes and every port.

3. Results
==========

All figures come from ``model/sweep_decision.py`` at commit 5f6b881 on
the bit-exact model (N = 1, channel_enable 0xF, 500 LSB rms, random
root, position and carrier phase per channel), with three processes. The 600-subcarrier cells use energy_shift 10
and lag_shift 6. The 72-subcarrier cells use 12 and 11, which put one
channel's largest energy and long-lag metric nearest 2^14 (2^14.1 and
2^14.3). The four-path cells of DR-10 have 72 subcarriers, paths at 0,
28, 63 and 96 samples with amplitudes 0.3 to 0.6 at random phases
against 1.0, and shifts 14 and 14. A cell is found when agree = 1, the
root is right, timing_valid = 1 and T equals the planted timing (for
the four-path cells, the largest prefix metric over offsets -144 to
135 of the pass-2 prefixes).

3.1 Before and after
--------------------

The sweep ``sweep_decision.py --cells 250 --seed 1`` searched 2,000
cells with frequency offsets within 0.4 subcarrier, once with each
window. The table gives, before and after, the decision misses (h_c not
the PSS peak), the search misses (cell not found) and the timing misses
(T other than expected or timing_valid 0, agree and root aside).

====================  =====  ============  ================  ============
Group                 Cells  h_lag - h_P   Before            After
====================  =====  ============  ================  ============
600 sc, 25 dB         250    -27 to +12    48 / 28 / 15      0 / 0 / 0
600 sc, 60 dB         250    -22 to +15    45 / 27 / 15      0 / 0 / 0
600 sc, no noise      250    -18 to +6     41 / 27 / 14      0 / 0 / 0
72 sc, 25 dB          250    -14 to +13    25 / 10 / 6       0 / 0 / 0
72 sc, 60 dB          250    -16 to +6     26 / 20 / 12      0 / 0 / 0
72 sc, no noise       250    -18 to +6     33 / 15 / 10      0 / 0 / 0
DR-10, no noise       250    -22 to +7     42 / 48 / 44      0 / 33 / 33
DR-10, 25 dB          250    -32 to +16    42 / 56 / 51      0 / 37 / 37
All                   2,000  -32 to +16    302 / 231 / 167   0 / 70 / 70
====================  =====  ============  ================  ============

The old window missed 72 of the 1,500 single-path cells on timing alone,
with T 8 to 431 samples off or timing_valid 0, and 79 had agree = 0.
With the new window every single-path cell is found with T exactly at
its planted timing, and no cell that the old window found is missed.

3.2 Spread
----------

The sweep ``sweep_decision.py --cells 1000 --seed 2 --spread-only``
measured h_lag - h_P alone over 8,000 other cells of the same groups.
The ranges are given in the following table.

====================  =====  ============
Group                 Cells  h_lag - h_P
====================  =====  ============
600 sc, 25 dB         1,000  -21 to +16
600 sc, 60 dB         1,000  -22 to +15
600 sc, no noise      1,000  -31 to +15
72 sc, 25 dB          1,000  -15 to +9
72 sc, 60 dB          1,000  -15 to +14
72 sc, no noise       1,000  -21 to +7
DR-10, no noise       1,000  -26 to +15
DR-10, 25 dB          1,000  -24 to +23
All                   8,000  -31 to +23
====================  =====  ============

Two thirds of the cells lie from -9 to +0, but 37 lie below -17 and 28
above +9, and the largest differences in both sweeps (-32, +23) come from
single cells. The counts fall off slowly and show no edge that a
narrower window could rest on::

    h_lag - h_pss: -31: 1, -26: 1, -24: 2, -23: 1, -22: 4, -21: 5, -20: 4,
    -19: 11, -18: 8, ... +12: 9, +13: 1, +14: 1, +15: 3, +16: 1, +17: 1, +23: 1

3.3 Larger frequency offsets
----------------------------

The sweep ``sweep_decision.py --cells 60 --seed 3 --offset 0.6 1.0``
searched 480 cells with offsets of 0.6 to 1.0 subcarrier, which lie
outside the fault but inside DR-1. The old window missed 74 decisions
and 56 searches, and the new one no decision and 11 searches. Ten of
these are four-path cells of Section 5. In the eleventh (600 sc, 25 dB,
offset +0.978, seed 300011), the PSS energy itself peaks 10 positions
before the cell (h_P = 4,384, cell at 4,394.5), and pass 1 around it
misses the prefixes (T 33 samples early, timing_valid 0). The old window
happened to exclude that peak and found the cell.

4. Tests
========

``test_lte_cells_are_found`` in ``model/test_model.py`` searches 89
cells of seed 4: the first ten of every group and nine that the old
window missed. It runs in about 30 s. ``test_checks_fail_on_bad_input``
runs each of the nine with the old window and requires the check to
fail. With ``WINDOW_BEFORE`` = 2 and ``WINDOW_AFTER`` = 11 set back in
the model, ``make test-model`` failed::

    FAIL test_lte_cells_are_found: ((600, 60), 2, 50563, 50563, 0, 1, 3038, 3038)
    14 passed, 1 failed

The ``peak_sorter`` unit test draws hypotheses on both sides of both
window edges for lags at both wraps (0, 1, 126, 127, 128, 9,453 to
9,455, 9,599). Against the old RTL it failed with 568 errors, and with
the span at 272 or 274, the lead at 126 or 128, or the wrap bound one
lower, with 77 to 212. The new RTL passed, and in both runs
decision_valid followed final_done by 36 ``clk_div2`` cycles, so the
margin of the pass requests (Section 4.8 of the specification) is
unchanged.

5. Open and not run
===================

The four-path cells still miss 70 of 500 searches with the decision on
the PSS peak: 64 with timing_valid 0 and 6 with a timing other than the
full-range maximum. The two passes sum different sets of 70 prefixes,
about a half frame apart. With earlier paths this strong, the prefix
metric rises only slowly towards the strongest path (over the 32
offsets of pass 2, the smallest metric is 0.68 to 0.99 of the largest),
so the data moves its maximum. Over the 70 misses, the largest prefix
metric of the pass-2 prefixes lies a median 21 samples from that of the
pass-1 prefixes, and more than 16 samples in 44 of them, beyond what
pass 2 reaches. In one
of them (seed 160000), pass 1 peaks at o_1 = -24 and the pass-2
prefixes peak at +3, so pass 2 (-40 to -9) ends on its last offset.
The misses rise with the power of the three earlier paths against the
strongest one: none of 87 cells below 0.5, 26 of 249 from 0.5 to 0.7,
34 of 149 from 0.7 to 0.9, 10 of 15 above 0.9. The committed case
``multipath`` has 0.5. This is a limit of the prefix passes, whose
offsets and steps live in the partition, and the decision window cannot
remove it.

The top-level testbench and ``tests/units/run_all.sh`` were not run,
only the ``peak_sorter`` unit, ``make test-model`` and a Verilator lint
of the whole top (``-Wall``, 15 warnings, the same as before the change
and none in ``peak_sorter``). The testbench's own copy of the window
(``WINDOW_BEFORE`` and ``WINDOW_SPAN`` in ``tb/cell_search_tb.sv``)
still holds 2 and 14. Every committed case gives the same report words
with the old and the new window, and their candidates lie within 78
positions of h_c, so the run with the cell half a frame from
h_lag = 0 still has no candidate in the window. Neither synthesis nor layout was run, and the
wider window was not measured below 25 dB.
