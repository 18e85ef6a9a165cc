.. ============================================================================
.. partition_views.rst - timing views of the placed partition for the top
.. ============================================================================

===========================
Partition Views for the Top
===========================

1. Cause
========

The first views kept the partition's ``clk_div2`` and ``clk_div4`` as
generated clocks on its gate outputs. ``write_timing_model`` keeps only
clocks defined on ports, so every arc of a divided-clock register was
dropped, for example::

    pin("lag_valid") {
      direction : output;
      capacitance : 0.0027;
    }

The placed partition also had no clock tree, and the model's clock tree
path from ``clk_core`` read 14.09 ns through unbuffered clock nets.

2. Fix
======

No command takes back a driving cell (``set_drive 0`` and
``set_input_transition 0`` left the clock port's 0.07 ns in place), so the
views' session reads the SDC with ``set_driving_cell`` kept off the clock
ports, and the model's clock arcs carry no driver.

The views are now written with the divided clocks removed, so that their
registers count from the ``clk_core`` pin, after a clock tree built in
the views' session and not kept (9 s). ``clk_core``'s clock tree path fell
to 1.90 ns and every port has its arcs. Because the top then times every
partition port at one ``clk_core`` period, the partition's own SDC budgets
every synchronous port against ``clk_core`` too, so that both levels
judge the same relation (doc/constraints.rst, Section 4).

3. Result at the top
====================

The top's worst setup slack of ``clk_core`` at placement moved as follows.

==========================================================  ========  ========
Views                                                       WNS ns    TNS ns
==========================================================  ========  ========
divided clocks removed, no tree                             -8.553    -97.125
with the tree built in the views' session                   -0.699    -0.866
partition rebuilt with every synchronous port on clk_core    0.382     0
clock ports' driving cell kept out of the views              0.428     0
==========================================================  ========  ========

The first two missed on the partitions' reset ports, where the view's
setup arc carried the partition's unrepaired reset tree::

    Startpoint: u_div4_reset/u_sync/sync_stage[1]$_DFF_PN0_
    Endpoint: u_channel0 (rising edge-triggered flip-flop clocked by clk_core)
                      -4.984    2.096   macro clock tree delay
                      -8.417   -6.321   library setup time
                                -8.553   slack (VIOLATED)

In the last run every clock of the top meets setup at placement:

==========  =======  ========
Clock       WNS ns   TNS ns
==========  =======  ========
clk_core     0.428    0
clk_div2     1.301    0
clk_div4     5.094    0
clk_adc     10.212    0
pclk         6.563    0
rpt_clk      5.861    0
test_clk    11.826    0        (shift)
==========  =======  ========

The top's figures rest on these views and are estimates until the views
are written from the routed partition. The tree built in the views'
session balances each gated branch on its own: its latencies at the slow
corner were 1.8 to 2.2 ns for ``clk_core``, 4.0 to 4.5 ns for
``clk_div2`` and 4.7 to 5.4 ns for ``clk_div4``. The later divided-clock
registers give the reset ports 2 to 3 ns that a tree balanced to one
target, as the specification asks, will not, which is why the top passes
where the partition itself misses on the same ports (channel_place.rst).
