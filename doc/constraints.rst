.. ============================================================================
.. constraints.rst - timing constraints and port budgets of both levels
.. ============================================================================

==========================
Timing Constraints
==========================

1. Modes and Files
==================

Each level has one SDC file for each mode. The functional mode ``func``
holds ``test_mode`` and ``scan_en`` at 0 by case analysis, and scan shift
``shift`` holds both at 1.

==============  ================================  ================================
Level           func                              shift
==============  ================================  ================================
channel         constraints/channel_func.sdc      constraints/channel_shift.sdc
cell_search     constraints/cell_search_func.sdc  constraints/cell_search_shift.sdc
==============  ================================  ================================

2. Clocks
=========

2.1 Clock definitions
---------------------

The clocks are defined as in the following table. Setup uncertainty is 3%
of the period rounded up to the picosecond, and hold uncertainty is 50 ps
for every clock.

==========  =====  ==========  ======================================  ===========
Clock       Mode   Period ns   Defined on                              Setup ns
==========  =====  ==========  ======================================  ===========
clk_core    func   7.2993      port clk_core                           0.219
clk_div2    func   14.5986     GCLK of the gate set's div2 gate        0.438
clk_div4    func   29.1972     GCLK of the gate set's div4 gate        0.876
clk_adc     func   32.5521     port clk_adc                            0.977
pclk        func   20.0        port pclk (top only)                    0.600
rpt_clk     func   14.5986     port rpt_clk, from clk_div2 (top only)  0.438
test_clk    shift  40.0        port clk_core; at channel also clk_adc  1.200
==========  =====  ==========  ======================================  ===========

``clk_div2`` and ``clk_div4`` are generated clocks with the edges
{1 2 5} and {1 2 9} of ``clk_core`` on the output of the clock gate
(``sg13g2_slgcp_1``) of the gate set: ``u_clock_gates`` in the partition
and ``u_clock_divider`` at the top. The gate's enable has no timing arc to
its output, so the divided clocks' latency follows the gate's clock input
only, and no combinational master clock is needed. The SDC finds each gate
by instance name and stops if the gate set changes shape.

In ``shift`` the clock multiplexers at the top select ``clk_core`` for the
``clk_adc`` and ``pclk`` roots, so ``test_clk`` reaches every register.

2.2 On-chip variation
---------------------

Cell and net delays are derated by 5% early and late at every level and
mode (``set_timing_derate -early 0.95`` and ``-late 1.05``). The SRAMs
have views at all three corners, so no instance derate is added.

2.3 Disabled arcs
-----------------

In ``func`` the arc from the ``clk_core`` input to the output of each top
clock multiplexer is disabled. Case analysis already deselects it, but the
timer's clock check still names the ``clk_adc`` and ``pclk`` registers as
clocked by both clocks.

3. Port Budgets of the Top Level
================================

The top's port budgets are the specification's and count from the mean
clock arrival at the registers (``at_mean_arrival``). Every input is
driven by ``sg13g2_buf_4`` and every output drives 20 fF.

=======================================  ========  ===========  ===========
Ports                                    Clock     Max ns       Min ns
=======================================  ========  ===========  ===========
adcC_i, adcC_q, adcC_valid               clk_adc   14.6 in      0
rpt_ready                                rpt_clk   7.3 in       0
rpt_data, rpt_valid, rpt_last            rpt_clk   7.3 out      0
paddr, psel, penable, pwrite, pwdata     pclk      9.0 in       0
prdata, pready, pslverr                  pclk      9.0 out      0
scan_in, scan_out (clk_core, clk_div2)   clk_core  2.92         0
scan_in, scan_out (clk_adc, pclk)        chain's   half period  0
=======================================  ========  ===========  ===========

Scan data is not sampled in ``func``, where ``scan_en`` is held low, so the
scan ports' budgets in that mode only keep them constrained. The chains on
the synchronous clocks take 40% of the ``clk_core`` period outside, as every
port does in ``shift``, which leaves the partitions' chain heads room for
the top's wire (Section 4.1).

``rpt_clk`` carries a clock, not data. Its output delay on ``clk_div2``
times no path and only keeps the port from counting as unconstrained; in
``shift`` the same delay is set together with a false path to the port,
because there ``test_clk`` reaches the port as a clock with no generated
clock to absorb it.

The reset ports ``rst_n``, ``rst_adc_n`` and ``presetn`` are asynchronous
and are bounded instead (Section 5).

4. Port Budgets of the Partition
================================

4.1 Derivation
--------------

Every partition port except the ADC and scan ports connects to a register at
the top in one of the three synchronous clocks. The specification times
every crossing among them at its real edges, so each must fit one
``clk_core`` period, and the partition's timing view, which keeps only
clocks defined on ports, counts every arc from its ``clk_core`` pin. The
partition's synchronous ports are therefore budgeted against
``clk_core``, whose edges include every divided edge, whatever the clock of
the register behind them.

One period of 7.299 ns less the setup uncertainty of 0.219 ns leaves
7.080 ns. Half a period, 3.65 ns, is given to the top: the clock-to-output
delay of its register (about 0.45 ns at the slow corner), its buffers and
up to 2 mm of wire in the logic band. The partition keeps 3.43 ns for its
own input path, or for its output register and buffer. Because the
clock trees of both levels are balanced to one target latency, both
shares count from the same mean arrival.

The ADC inputs pass through the top from its pins in the south strip
straight to the partition, so the top's budget of 14.6 ns grows by 1.0 ns
for the top's input buffers and the strip's wire. The scan ports of
chains 0 to 2 likewise meet the top's scan pins on its north edge through
no top register, so the top's budget of 2.92 ns grows by 1.45 ns for the
top's buffers and up to 2.4 mm of wire, and their minimum is 0.1 ns in
both modes, since the same path takes at least 0.119 ns at the fast corner
(the top's fourth pass). Flat timing of the fourth pass
measured up to 1.39 ns there (runs/flat_timing.rst, Section 4). ``adc_start`` and
``rst_adc_n`` come from ``clk_adc`` registers at the top and get half a
``clk_adc`` period.

Minimum delays are 0 ns. The top's minimum clock-to-output and wire delay
are left as hold margin.

4.2 Budgets
-----------

The partition's budgets in ``func`` are given in the following table.
Every input is driven by ``sg13g2_buf_4`` (clock ports too) and every
output drives 20 fF.

===================================  ==================  ========  ======  ======
Ports                                Top register        SDC clk   Max ns  Min ns
===================================  ==================  ========  ======  ======
adc_i, adc_q, adc_valid              (top's ADC pins)    clk_adc   15.6    0
adc_start, rst_adc_n                 clk_adc             clk_adc   16.28   0
div2_enable, div4_enable             clk_core            clk_core  3.65    0
rst_core_n                           clk_core            clk_core  3.65    0
rst_div2_n, ctl_*                    clk_div2            clk_core  3.65    0
rst_div4_n                           clk_div4            clk_core  3.65    0
energy_*                             clk_div2 (capture)  clk_core  3.65    0
lag_*, status_*, cp_*                clk_div2 (capture)  clk_core  3.65    0
scan_in[2:0]                         (top's scan pins)   clk_core  4.37    0.1
scan_out[2:0]                        (top's scan pins)   clk_core  4.37    0
scan_in[3], scan_out[3]              chain 3             clk_adc   16.28   0
===================================  ==================  ========  ======  ======

In ``shift`` every port of either level except the clocks, ``test_mode``
and ``scan_en`` has 16 ns (40% of the ``test_clk`` period) outside, in and
out, with 0 ns minimum, except the partition's ``scan_in[2:0]``, whose
minimum is 0.1 ns as in ``func``.

4.3 Timing views
----------------

The partition's views are written one corner a session from the placed
database, with a clock tree built for the purpose and not kept, since the
placed partition has none. ``clk_div2`` and ``clk_div4`` are removed before
the model is written, so that their registers are counted from the
``clk_core`` pin, and the clock ports' driving cell is left out of every
arc. Figures at the top that rest on these views are estimates until the
views are written from the routed partition.

5. Asynchronous Crossings
=========================

Each asynchronous crossing keeps a bound, set with ``set_max_delay
-ignore_clock_latency`` and one period of the faster clock, and has no
hold check (``set_false_path -hold``). No false path, multicycle path or
clock group is set among ``clk_core``, ``clk_div2`` and ``clk_div4``.

===========  ================================  ====================  =========
Level        Crossing                          What crosses          Bound ns
===========  ================================  ====================  =========
channel      clk_adc to and from clk_div4      sample FIFO Gray      29.1972
                                               pointers, words,
                                               reset copies
cell_search  pclk to and from clk_div2         APB toggles and       14.5986
                                               words, reset copies
cell_search  clk_div2 to and from clk_adc      start request         14.5986
                                               toggle, reset copies
cell_search  clk_adc to clk_core               reset copy in the     29.1972
                                               partitions' FIFOs
cell_search  port rst_n                        reset assertion       7.2993
cell_search  ports rst_adc_n, presetn          reset assertion       14.5986
===========  ================================  ====================  =========

The partitions' FIFO read side runs on ``clk_div4``, which their views
count from the ``clk_core`` pin, so at the top the reset copy into it
shows as ``clk_adc`` to ``clk_core``.
