.. ============================================================================
.. prefix_passes.rst - pass-2 rules for four-path cells
.. ============================================================================

=============================
Prefix Passes on Four Paths
=============================

1. Cause
========

The residual timing comes from two cyclic-prefix passes (specification
4.8). Pass 1 sums 70 prefixes at offsets -128 to +120 in steps of 8, and
pass 2 sums the next 70 prefixes, about a half frame later, at 32
offsets in steps of 1 from o_1 - 16. The two passes therefore see
different data and noise. A single path gives a sharp triangle, so both
passes peak on the same offset. Through the four-path channel of DR-10
(paths at 0, 28, 63 and 96 samples, the last strongest, the others 0.3
to 0.6 of it, 72 subcarriers) the metric is a sum of four triangles with
corners at the path delays, and it is nearly flat from the third path to
the fourth. The data of each half frame decides which corner is highest.

Over the eight prefix sets of every cell of Section 2, the full-range
maximum (offsets -144 to 135) lay at the strongest path in 3,037 of
4,000 sets, at +80 in 225 (a corner from the longer prefix of the first
symbol of each slot), at the third path in 133, and elsewhere from +34
to +96 after the first path in the rest. The third and fourth paths lie
33 samples apart. A step-1 pass reports a valid result only from its 30
inner offsets, so no pass-2 window can hold both corners. Two released
misses of the sweep in Section 2 show both outcomes, with the window's
first offset and the maximum after the first path::

    DR-10, noiseless  seed 160028  released 0  pass 2 from +66 k 30 maximum +63  distance -22
    DR-10, noiseless  seed 160045  released 0  pass 2 from +79 k 0 maximum +63  distance -33

In the first, pass 2 ends inside its window on the strongest path (+96)
with timing_valid 1. In the second it ends on its first offset.

With the released rule, 70 of the 500 four-path searches are missed.
In 64 of them pass 2 ends on an edge offset (timing_valid 0), and in 6
it ends inside its window on another corner than the maximum.

2. Method
=========

The figures come from ``model/sweep_prefix_passes.py --cells 250
--seed 1`` at commit 571c0a7, with four processes (473 s). The script
searches the 2,000 cells of ``sweep_decision.py --cells 250 --seed 1``
on the bit-exact model (N = 1, channel_enable 0xF, the decision window
of runs/decision_window.rst), and then applies every rule to the same
prefix sums. Passes 1 and 2 see exactly the samples of
``sweep_decision.py`` and give its 70 four-path misses. The script
requires its own pass sums to equal those of ``run_search`` on every
cell, and with the pass-2 base moved by one sample that check failed
(seed 160000). Passes after pass 2 use samples from a longer draw of the
same seed, whose cell is the same and whose noise is drawn afresh.

A cell is found when agree = 1, the root is right, the final pass
reports timing_valid = 1 and T equals the expected timing. For a
four-path cell the expected timing is the full-range maximum (offsets
-144 to 135, step 1) of the prefixes that the final pass summed, so a
rule that moves the reported timing to another half frame is judged
against that half frame's own maximum. For a single-path cell it is the
planted timing.

3. Attempts
===========

3.1 Oracle bound
----------------

The first attempt asks what any function of pass 1's data could reach.
Once the channel is fixed, pass 2's data and noise are independent of
pass 1's (apart from the prefix of the PSS symbol, one of 70), so no
such rule does better than one that knows the channel and places one
fixed pass-2 window for it. The script searched eight prefix
sets of every cell, one per later pass start (9,600 N + 256 +
10,000 j), and for each cell chose the base offset that finds the most
of the eight. This choice is fitted to the same sets and is therefore
optimistic. The results are given in the following table.

=================================================  ===========================
Measure                                            500 four-path cells
=================================================  ===========================
Distance of the two passes' maxima (samples)       median 0, mean 4.9, max 33
Cells where it exceeds 14 samples                  81
Pass 2 from the pass-1 maximum - 16 (step 1)       78 missed
Best fixed window per cell over eight sets         120 of 4,000 missed
=================================================  ===========================

Even with pass 1's own full-range maximum known to the sample, pass 2
would miss 78 cells, more than the released rule. A channel-aware window
misses about 15 of 500 searches in expectation, in 86 cells, and the
fit makes even that figure low. No two-pass rule that places pass 2 from
pass 1's data can therefore meet "every search".

3.2 Upper edge of the plateau
-----------------------------

The second attempt places pass 2 from the upper end of pass 1's plateau
instead of its maximum, because the strongest path of DR-10 is the last
one and a flat metric moves the maximum anywhere along the plateau. With
k_u the highest pass-1 offset whose metric is at least 7/8 of the
largest, pass 2 starts at o_0 = -128 + 8 k_u - 24, so its window ends at
k_u's offset + 7, the last sample that k_u's step can stand for. The
thresholds 3/4 and 15/16 were measured with the same base.

The rule misses 34 four-path cells (6 with timing_valid 1) and no
single-path cell. At 15/16 it misses 29 and again no single-path cell.
At 3/4 it misses 67, and 18 single-path cells of 72 subcarriers, where
a side lobe of pass 1 above 3/4 moves the window off the cell.

In the RTL this would take a 5-bit register in ``cp_combiner`` that
takes the offset whenever 8 times its power is at least 7 times the
larger of it and the best so far. The offsets arrive in order, so this
ends on the same offset as a test against the final maximum.
``search_control`` would form pass 2's base as 8 k_u - 152 instead of
8 k_1 - 144.

3.3 Conditional passes
----------------------

The third attempt adds step-1 passes only when a pass ends on an edge.
The window moves by 8 samples towards that edge, and the new pass starts
10,000 positions after the one before (9,600 N + 20,256 and 9,600 N +
30,256), which keeps the request margin of specification 4.8. At most one or two
such passes follow pass 2, started from either the released base or the
base of Section 3.2. The misses are given in the following table.

====================  ===========  ===========  =======================  ===============
Pass-2 base           Extra        Four-path    Of them timing_valid 1   Added passes
                      passes       missed                                (cells)
====================  ===========  ===========  =======================  ===============
o_1 - 16 (released)   up to 1      19           7                        64 (64)
o_1 - 16 (released)   up to 2      13           7                        76 (64)
Upper edge, 7/8       up to 1      14           8                        28 (28)
Upper edge, 7/8       up to 2      10           8                        34 (28)
====================  ===========  ===========  =======================  ===============

No single-path cell was missed or took an extra pass. An edge result
triggers the pass, so the remaining misses are mostly those that end
inside the window on another corner, which the top cannot tell from a
true maximum. Every added pass lengthens the search by 10,000 decimated
samples (5.21 ms), against about 20 ms for the whole search at N = 1
(runs/bench_time.rst). With two extra passes at N = 8, the last window
ends by full-rate sample 2,029,100 (the model's bound), just below the
2,097,152 that the partition's 21-bit sample number holds, so a third
extra pass would run past it.

4. Results
==========

The before-and-after table gives the misses of seed 1 for each group,
with the number among them whose final pass reported timing_valid 1 in
parentheses.

====================  =====  ===========  ===========  ===========  ===========
Group                 Cells  Released     Upper edge   Released,    Upper edge,
                                          7/8          up to 2      up to 2
====================  =====  ===========  ===========  ===========  ===========
DR-10, no noise       250    33 (5)       18 (6)       5 (5)        7 (6)
DR-10, 25 dB          250    37 (1)       16 (0)       8 (2)        3 (2)
DR-10, both           500    70 (6)       34 (6)       13 (7)       10 (8)
Single path           1,500  0            0            0            0
====================  =====  ===========  ===========  ===========  ===========

No attempt meets the requirement of 0 misses. The best, the upper edge
with up to two conditional passes, misses 10 of 500 and adds a pass in
28 searches. The oracle bound of Section 3.1 shows that two passes
alone cannot reach zero, and the conditional passes leave the silent
misses of Section 3.3. No RTL was changed.

The same command with ``--seed 2`` searched 2,000 other cells at the
same commit, as a check that the threshold, the bases and the move were
not fitted to seed 1. Of its 500 four-path cells the released rule
missed 71, the upper edge 36 (26 at 15/16), and the upper edge with up
to two conditional passes 14, with 40 added passes in 30 cells. The
oracle window missed 17.2 of 500 in expectation. No single-path cell was
missed by these rules, and the threshold 3/4 missed 22.

5. One pass of 64 offsets
=========================

5.1 Rule
--------

Pass 2 now has 64 offsets at step 1 from o_0 = o_u - 56, with
o_u = -128 + 8 k_u and k_u the highest pass-1 offset whose power is at
least 7/8 of the largest (the threshold of Section 3.2). Its window ends
where that of Section 3.2 ends, at o_u + 7, and reaches 32 samples lower.
The result is valid for 0 < k_2 < 63. The model has the rule since
commit bc828c5, and ``sweep_prefix_passes.py`` checks its pass 2 against
``run_search`` on every cell. The column ``o_1 - 16`` keeps the rule of
release 1.0.2 on the same sums.

5.2 Results
-----------

The figures come from ``model/sweep_prefix_passes.py --cells 250
--seed 1`` and ``--seed 2`` at commit bc828c5 (848 s and 812 s with
three processes), on the cells of Section 2. The following table gives
the misses, with those whose final pass reported timing_valid 1 in
parentheses.

====================  =====  ===========  ===========  ===========  ===========
Group                 Cells  o_1 - 16,    64 offsets,  o_1 - 16,    64 offsets,
                             seed 1       seed 1       seed 2       seed 2
====================  =====  ===========  ===========  ===========  ===========
DR-10, no noise       250    33 (5)       0            33 (5)       0
DR-10, 25 dB          250    37 (1)       0            38 (4)       0
Single path           1,500  0            0            0            0
====================  =====  ===========  ===========  ===========  ===========

The earlier paths of these cells have amplitudes 0.3 to 0.6 of the last.
DR-10 asks for any amplitude below the last, so ``--amplitudes`` was
added to the script and ``sweep_prefix_passes.py --cells 250 --seed 3
--four-path-only --amplitudes 0.6 0.99`` was run with the script of
commit 90d0f10 (184 s), on 500 four-path cells whose
earlier paths have amplitudes 0.6 to 0.99. The 64-offset rule missed
24 of them (3 with timing_valid 1), and the rule of release 1.0.2
missed 122 (21). With such paths the full-range maximum lay on the
second path (+28 after the first) in 638 of the 4,000 prefix sets. The
64 offsets reach only 56 samples below o_u, and o_u lies on the third or
fourth path, so pass 2 ends on k_2 = 0 in 21 of the misses::

    DR-10, noiseless  seed 360054  released 0  pass 2 from +41 k 0 maximum +28
    DR-10, 25 dB      seed 370080  released 0  pass 2 from +43 k 0 maximum +35

The misses by the largest earlier amplitude were 2 of 49 cells from 0.6
to 0.8, 10 of 165 from 0.8 to 0.9 and 12 of 286 from 0.9 to 0.99.

5.3 Top RTL
-----------

``cp_combiner`` keeps k_u beside the maximum and takes offset k whenever
8 P_k >= 7 max(P_k, best so far), against a registered 7 best formed by
a subtraction one cycle after each new maximum. It counts the words of
each partition for the upper bit of k, since ``cp_offset`` carries
k mod 32. ``search_control`` forms pass 2's base as 8 k_u - 184 (commit
4616212). ``cp_combiner`` alone, read by Yosys (``read_slang
--ignore-assertions``, ``abc -D 14600``) and repaired by OpenROAD at
14.5986 ns at the slow corner without wires, gave the figures in the
following table.

=================  ==================  ===================
Figure             Commit 1365a40      Commit 4616212
=================  ==================  ===================
Area               72,434 um2          82,637 um2
Flip-flops         680                 767
Worst setup slack  1.52 ns             2.25 ns
=================  ==================  ===================

``make synth-cell_search`` at commit 4616212 gave 7,305 cells for
``u_cp_combiner`` (6,814 without buffers) and 23,065 for the top's own
logic.

6. Open and not run
===================

The 64-offset rule does not meet DR-10 for earlier paths above about
0.6 of the last (Section 5.2). A pass 2 that also reaches the second
path was measured in the model alone, with the columns ``wide 80`` and
``wide 96`` of commit bc759be: passes of 80 and 96 offsets ending at
o_u + 7. Each missed 1 of the 500 cells with earlier paths 0.6 to 0.99
(timing_valid 0, same command as in Section 5.2, 183 s), and none of
the 2,000 cells of ``--cells 250 --seed 1`` (830 s). Such a pass needs
more sums in the partition than its 64 words. A DR-10 criterion that
does not depend on which corner one half frame's data lifts, for
example a timing within the span of the paths, was not measured.

The partition's 64-word pass 2 is not in this branch, where
``cp_correlator`` still sends 32 words, so ``cp_combiner`` waits for
word 63 and a search never ends pass 2. ``signoff run
signoff/cell_search.toml --only design,bench`` at commit 10d30c2 passed
the design check and the run ``divider``, and the 11 runs that search
ended with no report (STATUS busy), with no assertion failed. The
reports of ``tests/cases`` were not regenerated, since the cases belong
to the testbench. ``make test-model`` at commit b366b46 passed 14 checks and
failed two, ``test_four_path_cells_are_found``, which passes but is
still listed in ``tb/pending``, and ``test_committed_files_match_generator``,
whose committed reports hold word 2 in its former layout.

The rules were measured only at N = 1, with frequency offsets within
0.4 subcarrier and noise of 25 dB or none. The oracle bound is fitted to
the eight sets it counts. The conditional passes reuse the pass-2 report
fields, and the report would need the number of passes.
``doc/design_review.rst`` still gives the figures of
runs/decision_window.rst for DR-10.

7. One pass of 128 offsets
==========================

7.1 Rule
--------

The partition now sends 128 step-1 words (specification 4.7), so pass 2
has 128 offsets from o_0 = o_u - 104 = 8 k_u - 232 and ends at o_u + 23.
It reaches the second path (+28 after the first) even when o_u lies on
the fourth, which the 64 offsets of Section 5 could not. The result is
valid for 0 < k_2 < 127, and ``timing_valid`` is pass 2's validity
alone. Pass 1 only places pass 2, and with its own 0 < k_1 < 31 rule a
plateau that reached pass 1's edge was reported invalid although pass 2
had found it. The column ``64 o_u-56`` of the script keeps the rule of
Section 5 on the same sums.

7.2 Results
-----------

The figures come from ``model/sweep_prefix_passes.py --cells 100
--seed 1`` (earlier paths 0.3 to 0.6 of the last, 248 s with four
processes) and ``--cells 100 --seed 3 --amplitudes 0.05 0.99``, at
commit ccf85ea. The following table gives the misses, with those whose
final pass reported timing_valid 1 in parentheses.

====================  =====  ===========  ===========  ===========  ===========
Group                 Cells  128 offsets  64 offsets   128 offsets  64 offsets
                             seed 1       seed 1       seed 3       seed 3
====================  =====  ===========  ===========  ===========  ===========
DR-10, no noise       100    0            0            0            4 (1)
DR-10, 25 dB          100    0            0            0            7 (2)
Single path           600    0            0            0            0
====================  =====  ===========  ===========  ===========  ===========

The rule of release 1.0.2 (``o_1 - 16``) missed 24 (4) and 53 (8) of
the 200 four-path cells of seeds 1 and 3 in the same runs.

7.3 Not run
-----------

The sweeps ran at N = 1 only. With the cases regenerated (commit
bd7e444), ``signoff run signoff/cell_search.toml --only design,bench``
passed every bench run, among them ``fourpath`` (tests/cases), the cell
of DR-10's review case, reported at its full-range maximum (-26) with
timing_valid 1. ``test_prefix_sets_have_margin`` of
``model/test_model.py`` fails on ``fullscale8``, whose pass-2 first
window now lies 56 samples after 16 g_s against the check's 64, and is
listed in ``tb/pending``.
