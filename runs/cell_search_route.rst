.. ============================================================================
.. cell_search_route.rst - top level from placement to routed GDS
.. ============================================================================

=====================
Top Routing to GDS
=====================

1. Stages
=========

``make cell_search-final`` carries the top on from ``place.odb`` through
the same stamped stages as the partition (runs/channel_route.rst), with
its own clock tree script (``flow/cell_search/cts.tcl``), its settings in
``flow/cell_search/routing_settings.tcl`` and an ECO stage
(``flow/cell_search/eco.tcl``) between fill and the final database. The
partition enters as its abstract and the three timing views written from
its routed database, one corner a session (``make channel-views``).

2. Clock trees
==============

The first tree put the top's gate set at the ``clk_core`` port in the
northeast corner, 1.9 mm from the registers that it clocks. The trunk ran
from the port to the tree's root near the middle of the die, and the
register tree ran back, so the top's registers arrived at 8.3 ns against
a 5.1 ns limit::

    tree built: u_channel0/clk_core 3.570 ns
    tree built: top registers 8.268 ns

The gate set now goes to the median position of its registers, so the
``clk_core`` trunk runs from the port to five gate sets: the four
partitions' at their ``clk_core`` pins and the top's in the logic band.
Clock nets are routed on Metal4 to TopMetal1 and estimated on Metal4; the
stock estimate of 2.5 ohm/um had given 1.9 ns from the port to the root
alone.

The tree builder's own latency balancing took the clock muxes' ``clk_adc``
and ``pclk`` trees for ``clk_core`` sinks, since it does not apply the
case analysis on ``test_mode``. It put 37 delay buffers ahead of the top's
gates and 5 at the root; ``-delay_buffer_derate 0`` did not stop it. Its
delay buffers are removed after the tree is built (129 in the final run),
and each branch is padded instead:

- every partition pin gets a driver beside it (from a tree buffer in the
  band the wire to the pin had a slew of 0.66 ns),
- the partition pins are padded to the latest of them,
- each of the top's three gates is padded at its output until its own
  registers' mean reaches the partition pins' mean arrival plus the
  partition's own mean latency (2.186 ns, from its extracted slow-corner
  report).

Final run, placement parasitics, slow corner::

    u_channel0/clk_core: 3 pads, 2.642 ns against 2.633 ns
    u_clock_divider/u_core_gate/u_cell: 23 pads, registers at 4.779 ns against 4.807 ns
    u_clock_divider/u_div2_gate/u_cell: 7 pads, registers at 4.789 ns against 4.807 ns
    u_clock_divider/u_div4_gate/u_cell: 23 pads, registers at 4.792 ns against 4.807 ns
    die-wide target 4.807 ns: partition pins 2.621 ns plus 2.186 ns inside, top registers 4.790 ns

3. Pins and repair
==================

The first repair session stopped with ``DPL-0036``: ten port buffers of
the test pins, which stood over the east SRAM pair, found no row within
the legalizer's reach. The test pins now lie over the east half of the
central gap, still in the die's east half, and the APB and report pins
over its west half.

Global routes across the band gave slews of up to 6.1 ns against 2.51 ns
(161 pins) that placement estimates had not shown. A level with hardened
blocks now runs ``repair_design`` on its global routes with incremental
rerouting: 78 slew and 69 capacitance misses were mended with 78 buffers,
and 14 misses remain on the ``test_mode`` net, which case analysis holds
constant in both modes.

4. ECO
======

The tree builder split the loads of the ``clk_adc`` clock mux into a
register tree and a macro tree and cloned the mux for the second
(``clone_1_u_adc_clock_mux/u_cell``). The clone escaped the SDC's disabled
A1 arc, so ``clk_core`` reached the partitions' ``clk_adc`` pins in the
functional mode, and the '/' in its flat name matched nothing in the
SPEF::

    Warning: There are 4 register/latch pins with multiple clocks.
      u_channel0/clk_adc
    Error: stage_timing.tcl, 24 check_setup: unconstrained endpoints, missing clocks or loops

The ECO stage moves the clone's loads back to the mux, removes the three
tree buffers that fed only the clone, and reroutes the changed nets on
the routed database. The tree script should stop the clone at its source
in the next full run.

5. Results
==========

The stages' figures are given in the following table (slow corner,
functional mode, propagated clocks).

============  ========  ========  ========  ===========================
Stage         WNS ns    Hold ns   Overflow  Notes
============  ========  ========  ========  ===========================
placement     +0.852    n/m       n/m       ideal clocks
repair        +0.244    +0.137    n/m       after four repair sessions
global route  +0.336    +0.166    0         after repair on the routes
============  ========  ========  ========  ===========================

Detailed routing ended with no markers and no antenna violation after
three rounds of diodes (``route_drc.rpt``, ``route_antennas.txt``). Wire
length is 3.84 m, 1.56 m of it on Metal5 and 5.9 mm on TopMetal1.

The ECO stage's detailed routing went from 185 markers to 1,125 after its
second pass, then to 10 and 6, and stayed at 6 through the eighth pass
at about 20 minutes a pass. It was stopped there, 47 minutes in, and the
final database, GDS and netlist are those written from ``fill.odb`` before
the ECO stage was added (commit ec27e89). The clone is therefore still in
the database. Since commit 993e1f6 the tree script removes the clone once
the tree is built, before any routing; a run of the tree stage in a
scratch folder removed it with three feed buffers and met the die-wide
target of 4.712 ns at every gate and SRAM pin. The ECO stage then passes
the routed database on unchanged. Since commit 2166130 the tree script
also pads the four SRAM clock pins, which flat timing found 0.74 ns ahead
of every register (runs/flat_timing.rst). Neither change has been routed.

6. Sign-off
===========

``signoff run signoff/cell_search.toml`` was run in groups on that
database, each in its own folder. Timing and layout
(``--only timing,layout``, 14 minutes)::

    PASS  antenna      1 of 1 items passed, 152 s
    PASS  placement    3 of 3 items passed, 168 s
    PASS  grid         7 of 7 items passed, 330 s
    PASS  routing      6 of 6 items passed, 588 s
    PASS  macros       11 of 11 items passed, 595 s
    FAIL  electrical   1 of 19 items passed, 680 s
            fail slew/func/slow_1p08V_125C: 34 pins over; worst antenna_partition_283/A 4.332 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 6 pins over; worst u_energy_accumulator/_2579_/Y 765.6 fF (at most 600)
            fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_0_apb_clock/X 16 (at most 8)
    PASS  parasitics   3 of 3 items passed, 682 s
    FAIL  slack        38 of 42 items passed, 685 s
            fail hold/shift/slow_1p08V_125C: -0.34043 ns (at least 0), u_adc_start_sync/adc_start$_DFF_PN0_/Q to u_channel1/adc_start; 3 of 7287 endpoints miss
    PASS  corners      12 of 12 items passed, 690 s
    PASS  constrained  19 of 19 items passed, 835 s
    FAIL  clocks       17 of 19 items passed, 835 s
            fail port_skew/shift/slow_1p08V_125C/test_clk: 2.3234 ns (at most 1.2), u_adc_start_sync/request_seen$_DFF_PN0_/CLK at 2.19, mean 4.513; 108 of 3293 port registers over
    PASS  exceptions   3 of 3 items passed, 835 s
    PASS  sdc          22 of 22 items passed, 836 s

Setup is met in every mode and corner (+0.500 ns, functional, slow), and
functional hold at every corner (+0.008 ns at fast). ``power`` and ``ir``
could not run, because the partition's whole run, whose power they take,
had not finished. The logic group passed once the APB inputs that the
register map does not read were listed and a stale crossing entry was
corrected (``--only structure,crossings``, commit 40d5762)::

    PASS  size         2 of 2 items passed, 6 s
    PASS  equiv        6 of 6 items passed, 40 s
    PASS  rtl          7 of 7 items passed, 317 s
    PASS  structure    7 of 7 items passed, 64 s
    PASS  crossings    14 of 14 items passed, 97 s

The classes of violation and their causes are these:

- Hold in shift (3 to 5 endpoints) and port skew in shift (108 port
  registers): in shift ``test_clk`` drives the ``clk_adc`` and ``pclk``
  trees through their muxes, and those trees arrive at 1.2 and 0.7 ns
  against the synchronous trees' 4.5 to 4.8 ns. The partition pads its
  ``clk_adc`` root for this (runs/channel_route.rst); the top's tree
  script does not yet.
- Slew and capacitance (40 pins): the ``test_mode`` net, the reset
  synchronizers' fanout and long nets from the partitions' pins to their
  antenna diodes and loads, which repair on the global routes left.
- Fanout (1 pin): the ``pclk`` tree's root drives 16 sinks.

``decks`` (DRC and LVS) and the function group were not judged in this
pass; the top's bench, coverage and mutants run in CI on the RTL.

.. image:: cell_search_route.png
