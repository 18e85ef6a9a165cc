.. ============================================================================
.. bench_cases.rst - testbench cases downlink and late, before and after
.. ============================================================================

==========================================
Testbench Cases for Decision and Late End
==========================================

1. Cases
========

Two cases were added to ``tb/cell_search_tb.sv`` and folded into existing
runs, because design.json already holds the twelve runs that the
sign-off command allows. Each run first makes all of its former checks,
then stops its stream and searches the case named by ``+next`` from
sample 0 (tests/cases/README.rst, Sections 2 and 3). The cases are listed
in the following table.

==========  ===================================  ==================================================
Case        Run                                  Checks
==========  ===================================  ==================================================
downlink    ``+test=cfo07 +next=downlink``       all 29 report words against the model, the
                                                 decision against the report's own candidates
                                                 and h_lag, timing 126,351 with timing_valid,
                                                 agree and root 34, STATUS, HYPOTHESES 9,600,
                                                 REPORT registers equal to the stream
late        ``+test=registers +next=late``       a report within 640,640 samples of sample zero,
            ``+next_period_ns=8.059``            all 29 words against the model with late = 0xF
                                                 in word 0, the decision, timing 71,111 with
                                                 timing_valid, busy low and done, STATUS equal to
                                                 the header, HYPOTHESES within 2 of 9,545.0 and
                                                 below 9,600, REPORT registers
==========  ===================================  ==================================================

2. Case downlink
================

The cell is an LTE downlink from ``model/lte_signal.py`` (seed 34,063,
root 34, 600 subcarriers), two half frames of which are committed as
tests/cases/downlink.memh (2,150,452 bytes). The bench repeats the table
every 10 ms and adds a frequency offset of 0.3043 subcarrier, a random
carrier phase on each channel and hash noise 25.1 dB below the cell's
500 LSB rms, with energy_shift 10 and lag_shift 6, and START is written
with every adcC_valid low. One half frame repeated every 5 ms does not
serve: on the model the long-lag metric then correlates the data
symbols too, its median rises from 893 to 87,469 and h_lag moves to
444, 7,326 positions from the PSS peak.

A table of a single seed fixes the data around the PSS, so the search
for a failing cell ran over table seeds. Over 90 seeds with random
position, offset, phases and noise, the model with the window h_lag - 2
to h_lag + 11 missed four cells, all with h_lag 12 to 14 positions before
the PSS peak. The chosen cell has h_lag = 7,756 and the PSS peak at
7,770, and the old window takes a side lobe at 7,760 with agree 1, as in
the failing case of the fault. Its report comes from the model with the
window h_lag - 127 to h_lag + 145 of Section 4.8.

Before the mend (commit 7fb50d1) the run gives::

    ERROR cfo07 at 41021.449 us: downlink: report word 1 is 0x7941ed73, expected 0x7969ed8f
    ERROR cfo07 at 41021.449 us: downlink: root 2, agree 1, coarse 7760 in the report; its candidates and h_lag 7756 give 2, 1, 7770
    ERROR cfo07 at 41027.503 us: downlink: timing 126323, timing_valid 0, agree 1, root code 2; the cell is at 126351, root code 2
    BENCH FAIL cfo07: 6 errors

The other three errors are report words 0, 2 and 3 (both passes end on
offset 31). With the decision mend merged (commit 5aca059) it gives::

    cfo07: downlink: 29 of 29 report words as expected (header a5b003c0 timing 7969ed8f pass 0e13b21b)
    BENCH PASS

The stimulus was checked against the model on the unmended RTL: with a
report from the model's old window, the same run gave 29 of 29 words.

3. Case late
============

At clk_core 8.059 ns a decimated sample reaches the correlators 64 or 68
cycles after the one before, while a hypothesis takes 65, so samples
wait and one in about 172 is replaced. The bench generates the clock
from two constant half periods (4.030 and 4.029 ns), because delays
resolve to 1 ps and 8.0587 ns would become 8.058 ns. The setting was
found by simulation with a probe on the partitions' queue, kept out of
the repository. The queue starts empty at decimated sample 0, since
search_run rises there, so neither s_pause nor the phase of START moves
the replaced samples. The clock period does, as the following table
shows.

===========  ============================  ==========================================
Period       Replaced samples near 19,454  Clock phase (restart delay, release cycle)
===========  ============================  ==========================================
8.058 ns     19,389 and 19,565             19,388 to 19,393 over 6 settings
8.059 ns     19,282, 19,454 and 19,626     19,451 to 19,457 over 6 settings
8.060 ns     19,447 and 19,615             not tried
===========  ============================  ==========================================

The bench therefore parks clk_core with rst_n asserted, restarts it at
8.059 ns 3.1 ns after a clk_adc rise, releases rst_n 41 cycles later and
sends sample zero on the 500th clk_adc rise after the restart. The
replaced sample is then 19,454, the last of hypothesis 9,599, in the run
registers as well as in a run without earlier steps, and 56 hypotheses
of the accumulation are replaced.

On the unmended RTL the sign-off run stops at 5.2 ms, on the first
waiting hypothesis::

    [5203010000] %Error: pss_correlator.sv:711: Assertion failed in cell_search_tb.dut.u_channel0.u_pss_correlator: 'assert' failed.

With ``+verilator+noassert`` the fault itself shows::

    ERROR registers at 20923.023 us: late: no report within 640640 samples; STATUS 0x00000f01, HYPOTHESES 9544

With the accumulator mend merged, the run with ``+verilator+noassert``
passes::

    registers: late: 29 of 29 report words as expected (header a5703fc0 timing 437915c7 pass 0df30000)
    registers: late: HYPOTHESES 9544, 9545.0 expected from the clock ratio
    BENCH PASS

With assertions on, as the sign-off command runs it, the run still stops
on the same ``pss_correlator`` check, and ``energy_combiner``'s check
that no word is missed (line 210) fails next. Both checks assume the
137 MHz clock. With only those two lines removed from a copy of the
merged RTL, the run passed with assertions on.

4. Results
==========

The bench was run with ``signoff run signoff/cell_search.toml --only
design,bench -j 3`` before the mends (commit 7fb50d1, output
build/signoff-pre) and after them (commit 5aca059, build/signoff-final).
The results are given in the following table.

====================================  =================  ==================================
Run                                   Before the mends   After the mends
====================================  =================  ==================================
cfo07 +next=downlink                  FAIL, 6 errors     PASS
registers +next=late                  FAIL, assertion    FAIL, assertion
registers +next=late, noassert        FAIL, no report    PASS
other ten runs                        PASS               PASS
make test-model                       1 failed           15 passed
====================================  =================  ==================================

Before the mends ``make test-model`` fails only
``test_committed_files_match_generator`` on downlink, because the old
model's report misses the cell.

5. Run Time
===========

The CPU time of each run is given in the following table, from the
runs' own reports, before the cases (commit 8404777) and after them
(commit 5aca059). The machine carried a layout run, and the figures of
unchanged runs moved by up to 11 s between the two, so the simulated
time is the firmer figure.

=============  ==========  =========  ==========  =========
Run            Before sim  CPU        After sim   CPU
=============  ==========  =========  ==========  =========
workload       26 ms       16.7 s     26 ms       14.4 s
reset_core     21 ms       15.4 s     21 ms       9.4 s
reset_adc      33 ms       16.7 s     33 ms       15.3 s
reset_apb      21 ms       11.6 s     21 ms       9.6 s
backpressure   21 ms       12.5 s     21 ms       9.6 s
cfo07          21 ms       12.8 s     41 ms       20.9 s
cfo10          21 ms       12.2 s     21 ms       11.6 s
prefix         20 ms       13.2 s     20 ms       12.6 s
multipath      20 ms       12.3 s     20 ms       11.8 s
fullscale8     55 ms       41.0 s     55 ms       29.7 s
divider        13 us       0.0 s      13 us       0.0 s
registers      52 us       0.0 s      21 ms       11.8 s
=============  ==========  =========  ==========  =========

The registers figure after is the run with ``+verilator+noassert``; with
assertions on it stops at 5.2 ms. Each case adds one search of N = 1,
about 20.5 ms of simulated time and about 10 s of CPU, which is the
shortest that reaches the report, since pass 2 starts at 9,600 N +
10,256 hypotheses. The runs took 165 s in all before and 145 s after,
with registers stopped at 5.2 ms. Once the late case passes they will
take about 155 s at this load, against the 40 s goal.

6. With the Assertions Changed
==============================

Commit c186678 bounds the ``pss_correlator`` latency only for the
hypotheses that did not wait, and makes ``energy_combiner``'s capture
check forbid a repeated word instead of a missed one. On that commit
``signoff run signoff/cell_search.toml --only design,bench -j 6``
passed every one of the 12 runs, late among them, with assertions on,
in 166 s of run time (build/so-bench)::

    PASS  bench
            note: the runs took 166 s in all; over 40 s makes gatesim and mutants slow

7. Late Case over Two Half Frames
=================================

The late case was also searched with N = 2 (``half_frames = 2`` in
model/make_cases.py, with the files regenerated). Sample 19,454 then
completes hypothesis 9,599 of half frame 0, so word 2,399 of half frame
0 is written with a zero lane when hypothesis 0 of half frame 1
arrives, and it is read again for half frame 1. The report still equals
the model's with the late field set::

    registers: late: 29 of 29 report words as expected (header a5703fc8 timing 437915c7 pass 0df30000)
    registers: late: HYPOTHESES 19089, 19090.0 expected from the clock ratio

With that case all 12 runs passed ``signoff run signoff/cell_search.toml
--only design,bench -j 3`` in 153 s of run time (build/so-bench). Two
survivors of the sign-off mutant run in ``energy_accumulator`` were run
on it with the mutant bench of that run (its netlist mutated.v with
``+signoff_mutant``). The case also ran on a copy of the RTL without the
end at the long-lag position. The following table gives the results of
the late run.

===================================  =======  =======  ==========  =========
Design                               N        Result   Simulated   CPU
===================================  =======  =======  ==========  =========
RTL                                  2        PASS     25.5 ms     13.1 s
mutant 106, ``pass_zero``            2        PASS     25.5 ms     25.0 s
mutant 108, ``next_frame`` bit 2     2        PASS     25.5 ms     24.5 s
no end at the long-lag position      2        PASS     25.5 ms     13.5 s
no end at the long-lag position      1        FAIL     21 ms       12.6 s
===================================  =======  =======  ==========  =========

The N = 1 run fails with::

    ERROR registers at 20923.023 us: late: no report within 640640 samples; STATUS 0x00000f01, HYPOTHESES 9544

At N = 2 hypothesis 9,599 of the last half frame is computed and the
accumulation ends on it. The case therefore stays at N = 1, where it
checks the end at the long-lag position.

Mutant 106 changes ``pass_zero`` only in a move that passes over a
whole word, which needs hypotheses 4j to 4j + 3 all replaced. A
hypothesis takes 65 ``clk_core`` cycles, and decimated samples arrive at
least 64 cycles apart while ``clk_div4`` stays above the 30.72 Msps of
the FIFO read side (``clk_core`` above 122.88 MHz). No two samples in a
row are then replaced, and every partition replaces the same samples,
since they share their sample timing. Mutant 108 sets ``group_frame``
4 too high after the write of word 2,399 in half frames 0 to 2. The
first hypothesis of the next half frame then moves the buffer, which
writes back the word it has just loaded and loads it again, so that
hypothesis is added a few cycles later. With it the runs workload (N = 2)
and fullscale8 (N = 8) make that move in every search and pass. A replaced
hypothesis changes no step of it, because a move takes the half frame
from the held hypothesis. Neither mutant was found to change an output
of ``cell_search`` for any stream that the design accepts. This comes
from reading the RTL, and no proof was run.

8. Open
=======

- The clock setting of the late case holds for the partition's present
  sample path. A change of the FIFO, the filters or the correlator queue
  moves the replaced samples, and the setting must be found again. The
  report check does not show which hypothesis was replaced.
- The bench's noise is uniform hash noise, not Gaussian, and the table
  repeats its data every 10 ms.
- Not run: coverage, mutants and gate-level simulation of the new runs.
  The partition's configuration (designs/channel.json) lists neither
  changed run.
- Mutants 106 and 108 of ``energy_accumulator`` survive every run of the
  bench (Section 7). The unit test, whose losses include a run of ten
  hypotheses, was not run on them. A skew between the channels' samples,
  which could make the partitions replace neighbouring hypotheses, was
  not tried.
