.. ============================================================================
.. flat_timing.rst - flat timing, clock tree and edge relations of both levels
.. ============================================================================

=================================
Flat Timing of Both Levels
=================================

1. Checks
=========

The top is timed by sign-off through the partition's abstract views, which
hide the paths inside the partition and count the partition's registers
from its ``clk_core`` pin. Four scripts of the project time the two levels
as one design instead. Each prints one verdict line, ``PASS`` or ``FAIL``,
and exits non-zero on a failure or on any input that is missing or cannot
be read. A run on placement estimates prints ``ESTIMATE`` and never
``PASS``.

======================  ==========================  ===========================================
Make target             Script                      Check
======================  ==========================  ===========================================
spef-channel,           flow/write_spef.tcl         extracted SPEF of each corner and the
spef-cell_search                                    netlist of a level's final database; every
                                                    signal net with two pins or more present
flat-timing             flow/flat_timing.tcl        setup and hold of the flat design in
                                                    ``func`` and ``shift`` at every corner, by
                                                    clock and at the partition pins; no negative
                                                    slack, no unconstrained endpoint
clock-report            flow/clock_report.tcl       clock arrival at every register and SRAM
                                                    clock pin, both levels; insertion at most
                                                    5.1 ns and skew of the three synchronous
                                                    clocks at most 0.7 ns, ``func``, slow corner
edge-report,            flow/edge_report.tcl        setup relation of every launch and capture
edge-report-flat                                    pair among ``clk_core``, ``clk_div2`` and
                                                    ``clk_div4``, exceptions between their
                                                    registers, multicycle paths and reasons
======================  ==========================  ===========================================

The flat sessions run in OpenSTA on two threads. They read the kit's and
every SRAM's Liberty of one corner, the partition's and the top's final
netlists, and one flat SPEF, then the mode's SDC with propagated clocks.
``FLAT_DIR``, ``CHANNEL_SPEF_DIR`` and ``TOP_SPEF_DIR`` move the outputs
and inputs away from the levels' final folders, and ``ESTIMATE=1`` takes
placed databases with placement parasitics.

2. Flat Design
==============

2.1 Parasitics across the partition boundary
--------------------------------------------

OpenSTA keeps a net's parasitics under the net at the top of its
hierarchy. With the top's SPEF read whole and the partition's read with
``read_spef -path u_channelN``, every net that crosses a partition pin
kept its top part only::

    Found 34 unannotated drivers.
    Found 968 partially unannotated drivers.
     adc0_i[0]
      u_channel0/u_adc_capture\/sample_i\[0\]$_DFF_PN0_/D

The 968 drivers, 242 in each copy, drive nets through the partition
pins, so the partition's part of those wires was left out of every
crossing path. The clock ports are such nets too, and their partition
part would have been missing from the insertion delay. ``flow/flat_spef.py``
therefore joins the two SPEFs into one: each top net that reaches a
partition pin takes the partition's part of the wire, joined at that pin,
and every other partition net is written once for each copy, with the
partition's own dividers escaped. After the join no driver is partly
annotated, and the unannotated drivers (34 placed, 1,522 routed) have no
load.

2.2 Partition clocks
--------------------

The partition's divided clocks are defined on each copy's gate outputs as
``u_channelN/clk_div2`` and ``u_channelN/clk_div4``, with the edges,
uncertainties and sample FIFO bounds of ``constraints/channel_func.sdc``
(``constrain_partition`` in ``flow/flat_design.tcl``). The channel SDC's
port budgets have no meaning inside the flat design and are not read.

The first flat run defined them after the top's SDC and found 13
unconstrained endpoints, the first scan flop of chains 0 to 2 of each
copy and one at the top::

    Warning: There are 13 unconstrained endpoints.
      u_channel0/u_window_buffer/i_capture[1]$_DFF_PN0_/SCD

``at_mean_arrival clk_core`` had chosen a partition ``clk_div4`` register
as the reference pin of the scan ports while it still counted as
``clk_core``, and that pin lost its ``clk_core`` arrival once the copy's
``clk_div4`` was defined. The partition clocks now go in ahead of the
top's SDC, which defines ``clk_core`` and ``clk_adc`` again with the same
periods, and no endpoint is unconstrained.

3. Bad Inputs
=============

Each check was seen to fail on the bad input in the following table.

=============  =================================================  ===========================================
Check          Bad input                                          Verdict line
=============  =================================================  ===========================================
write_spef     placed partition without ``ESTIMATE``              ``FAIL, no SPEF written from
                                                                  build/channel/place.odb``
                                                                  (``RCX-0107`` nothing extracted)
write_spef     database missing                                   ``FAIL, no database ...nosuch.odb``
flat_timing    placed pair without ``ESTIMATE``                   ``FAIL, missing .../cell_search_slow.spef``
flat_timing    partition clocks after the top's SDC               ``FAIL (estimate), ... 13 unconstrained``
clock_report   placed pair, no clock tree (estimate)              ``FAIL (estimate), insertion 83.959 ns
                                                                  (limit 5.1), skew 78.661 ns (limit 0.7)``
edge_report    tests/cases/timing/false_path.sdc                  ``FAIL, 1 faults``
edge_report    tests/cases/timing/max_delay.sdc                   ``FAIL, 2 faults``
edge_report    tests/cases/timing/clock_groups.sdc                ``FAIL, 1 faults``
edge_report    tests/cases/timing/multicycle_unexplained.sdc      ``FAIL, 1 faults``
=============  =================================================  ===========================================

``multicycle_explained.sdc`` passes with its multicycle path listed,
reason and all, and the ``clk_div4`` to ``clk_core`` relation shown as
14.5986 ns against an edge distance of 7.2993 ns.
