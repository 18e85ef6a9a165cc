.. ============================================================================
.. late_samples.rst - replaced late samples and the end of the accumulation
.. ============================================================================

=============================
Replaced Late Samples
=============================

1. Cause
========

Below 137 MHz a decimated sample can reach a partition's correlator
while the previous window is still being read. It then waits, and a
newer sample replaces a waiting one, so the hypothesis of the replaced
sample is never computed and the combined stream skips its index.

``energy_accumulator`` raised ``final_done`` only on the final of
hypothesis 9,599 of the last half frame, wrote a word back and loaded
the next only after a lane-3 hypothesis, and took the half frame from
``energy_combiner``, which steps it only after sending hypothesis 9,599.
A replaced 9,599 of the last half frame therefore left the search busy
until ``rst_n``. A replaced 9,599 of an earlier half frame made every
later hypothesis count as half frame 0, so no final came either. A
replaced lane-3 hypothesis left its word unwritten, and the next group
was added onto it.

2. Fix
======

The accumulator counts the half frames itself, and starts a new one when
an index falls below the one before it. A hypothesis that arrives for
another word than the one held is held at the input stage while the held
word is written back and its own is loaded, and is then added. Words of
half frame 0 that this passes over are written with 0, and a lane of
half frame 0 without a hypothesis is written as 0. The accumulation ends
on the final of 9,599 as before, or when the long-lag position of the
lowest enabled partition reaches 9,600 N + 8, which ``cell_search`` now
wires from ``lag_combiner`` to the accumulator. The RTL is commit 341f4fd.

3. Results
==========

3.1 Unit test
-------------

The unit test of commit 0ca2d1f drops hypotheses as a replaced sample
does (a lane-3 hypothesis, a run of ten, 9,599 of half frame 0 and of the
last half frame, the first group, the last groups of half frame 0, the
last group of the last half frame, and random losses at every N from 1
to 8). On release 1.0's RTL it fails::

    ERROR: 1 half frames: 9588 finals of 9588 and 0 final_done
    ERROR: 2 half frames: 0 finals of 9599 and 0 final_done
    search of 7 half frames, kind 0: 66611 hypotheses sent, 9520 finals (828 wrong), 0 final_done
    FAIL energy_accumulator_tb: 61734 errors

On the mended RTL every search ends with one ``final_done``::

    search of 8 half frames, kind 1: 76192 hypotheses sent, 9505 finals (0 wrong), 1 final_done
    PASS energy_accumulator_tb
    energy_accumulator: Icarus four-state run passed

Spoiled copies of the mended RTL, each run once, fail the test: without
the zero lanes of half frame 0 (2,228 errors), without the zero words
passed over (302 errors), with the end at 9,600 N (10 errors), and with
the half frame stepped after 9,599 (assertion ``move_ahead``).

3.2 Equality without losses
---------------------------

``tests/units/energy_accumulator/compare_release.sh`` takes release
1.0's ``energy_accumulator`` from commit 83b1911, runs it beside the
mended one on the unit test's searches without losses, eight more at
N = 1 to 8, and five restarted in mid-group, in a write-back, a read and
a load, and compares every output and every SRAM access in every cycle::

    compared 4575233 cycles, 630177 SRAM accesses, 134404 finals, 14 final_done
    PASS energy_accumulator_compare_tb

With one lost hypothesis (``+lost``) the outputs differ, as they must.
The 12 testbench runs, built with Verilator from ``tb/cell_search_tb.sv``
with assertions on, pass with and without the change, on main at
commits ebe590b and 0cb4163. A trace of every change of the
accumulator's outputs and of every decision is the same with and
without the change in all 12.

3.3 Top level below 137 MHz
---------------------------

The testbench was also built with its clk_core period changed and with
assertions off. With the period set to 8.0587 ns (124.09 MHz), which the
bench's 1 ps precision turns into 8.058 ns, every case with N = 1 loses
55 hypotheses (HYPOTHESES reads 9,545), the last of them 9,534, and ends
on both RTLs. Built with 10 fs precision and a period of 8.05763 ns
(124.106 MHz), case ``fullscale8`` (N = 8) loses 431 hypotheses, among
them 9,599 of the last half frame. The following table gives the two
RTLs on that run.

=========================  =======================  =============================
Figure                     Release 1.0 RTL          Commit 341f4fd
=========================  =======================  =============================
end of the accumulation    none                     long-lag position 76,808
report                     none within 1,715,840    received at 55,458 us
                           samples (bench timeout)
STATUS.late in word 0      not sent                 0xF (word 0 0xA5703FF8)
HYPOTHESES                 not read                 76,369 (76,800 less 431)
=========================  =======================  =============================

The report then differs from the model's in word 0 (the late bits) and
in two root-25 candidates, because the model computes every hypothesis.
With assertions on, the same run fails ``energy_combiner``'s check that
no word is missed (1,720 times) and ``pss_correlator``'s 80-cycle energy
latency check (71,028 times in each partition). The accumulator's own
checks hold.

4. Open
=======

- ``energy_combiner``'s half-frame count, and so its ``sum_half_frame``
  output, still steps only after hypothesis 9,599. That output is now
  unread. Commit c186678 changed its capture check to forbid a repeated
  word, and ``pss_correlator``'s latency check to skip a hypothesis that
  waited, so the testbench's late run (8.059 ns) passes with assertions
  on (runs/bench_cases.rst, Section 6).
- The margin of the end (at most 1 + 80 / m positions of delay, with m
  clk_core cycles per decimated sample) was measured at 124.09 MHz only,
  where the energies came at most one position after their long-lag
  metric.
- Not run: sign-off of either level, synthesis of the top, gate-level
  simulation and timing. Generic Yosys synthesis of the unit alone gives
  3,063 cells and 318 flops against 2,506 and 291.
- The unit test now takes 161 s in ``tests/units/run_all.sh``, most of
  it in the Icarus four-state run, against about 30 s before.
