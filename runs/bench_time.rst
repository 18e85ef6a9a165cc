.. ============================================================================
.. bench_time.rst - CPU time of the testbench runs
.. ============================================================================

===================
Testbench Run Time
===================

1. Target and Figure
====================

The sign-off command asks that all runs of a bench take under 40 s
together, because gate simulation and mutant analysis repeat them many
times. The twelve runs of ``tb/cell_search_tb.sv`` take several times
that. The bench check still passes and only notes the excess::

    PASS  bench        17 of 17 items passed, 157 s
            note: the runs took 267 s in all; over 40 s makes gatesim and mutants slow

This was ``signoff run signoff/cell_search.toml --only design,bench -j 4
--out build/h-bench/bench-top-base`` at commit 6f0357e, with the machine at
a load of 12 to 15. The final run at commit e572f35 gave 263 s for the
top's twelve runs and 172 s for the seven that the partition lists,
among them ``backpressure``, added for a surviving mutant. The runs' own
reports give the following simulated and CPU times.

============  =========  =======
Run           Simulated  CPU
============  =========  =======
fullscale8    55 ms      55.2 s
reset_adc     33 ms      33.6 s
workload      26 ms      27.0 s
cfo10         21 ms      22.5 s
multipath     20 ms      22.2 s
prefix        20 ms      21.9 s
backpressure  21 ms      21.3 s
reset_core    21 ms      21.3 s
reset_apb     21 ms      21.2 s
cfo07         21 ms      21.1 s
registers     52 us      0.1 s
divider       13 us      0.0 s
============  =========  =======

2. Attempt 1: Constant Delays and One Wait Event
================================================

Delays computed at run time (the clk_core half period from
``+period_ns``, the watchdog, the divider's release phases) made
Verilator evaluate most of the design in its active region, and every
event that a suspended process waited on cost work in every time step.
Commit 0b4b070 made every delay a constant, let the run wait on one
event that each source raises only when asked, and moved the falling
edge of pclk onto a clk_core edge. The run logs stayed identical line
for line. On the same RTL the first 3 ms of the run ``prefix`` took
7.69 G instructions instead of 14.30 G (-46%), and the twelve runs took
172 s instead of 310 s side by side on the loaded machine.

3. Attempt 2: Work of the Bench Itself
======================================

The second attempt looked for what the bench still adds. A profile of
the run ``prefix`` (``perf record`` on the sign-off build) puts the time
in the design, as the following table shows.

===================================================  =====
Part                                                 Share
===================================================  =====
sequential blocks of the four partitions             42%
sequential blocks of the top level and the bench     22%
trigger evaluation of the scheduler                  13%
sampled values and enable checks of the assertions   6%
scheduler queues, memory and the rest                17%
===================================================  =====

Two changes were then built with the sign-off flags and run side by side
with the unchanged bench on the run ``prefix`` (20 ms simulated), each on
one core, as the following table shows.

=====================================================  ========
Bench                                                  CPU
=====================================================  ========
unchanged (6f0357e)                                    19.34 s
stimulus replaced by constants                         19.34 s
clk_adc falling on a clk_core edge, as pclk does       19.42 s
=====================================================  ========

Neither the computation of the ADC samples (the cell, four noise hashes
and the frequency offset on every clk_adc edge) nor the time steps of the
clk_adc falling edge cost a measurable share, so neither change was
kept. What remains is the design's own evaluation, about 1 ms of
simulated time per CPU second on this machine, over a simulated time
that the specification fixes. A search runs from sample zero through
9,728 decimated samples of history, N half frames of 9,600, and pass 2
from 9,600 N + 10,256 over one more half frame of prefixes, about 20 ms
for N = 1. The twelve runs make a full search for each of their ten
cases, ``reset_adc`` a further one up to its decision, and ``fullscale8``
needs eight half frames (DR-12), 259 ms in all. The stream before START
(``s_pause`` of each case) is under 2 ms of it.

The goal is therefore missed by about a factor of six, and no change to
the bench alone can close it without dropping a run or a check. Only a
faster simulation of the design can, such as a multi-threaded model,
whose build flags belong to the sign-off command. The excess is listed
as open in the README; it makes no check fail.
