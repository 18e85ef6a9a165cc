.. ============================================================================
.. measures.rst - utilization and clock measures held to their targets
.. ============================================================================

=======================================
Utilization and Clock Measures
=======================================

1. Utilization
==============

The floorplan report counted the placement blockage over the macro column
as free core, and the floorplan check that CI runs after placement divided
by the core less the SRAMs alone, on the cells before the clock tree and
repair. Both were easier than the specification's 52%. Both scripts now
take one definition from ``flow/utilization.tcl`` (specification, Section
7.1): standard cells, fill aside, over the core less the union of the
SRAMs, their 10 um halos and every hard placement blockage. The check
judges the placed partition with the cells grown by 15% (``PLACE_GROWTH``
in the Makefile, also ``CHECK_GROWTH`` of ``make floorplan-report
CHECK_STAGE=place``), names the item of each failure, and exits 1.

The partition of the main build on the release 1.0 RTL was measured
read-only, first at placement and then on its final database. The check
read::

    FAIL utilization: 54.7% with 15% growth (cells 636570 um2, measured 47.5%; core 2252329 um2 less 913531 blocked by macros, halos and blockages), above 52.0%
    check_floorplan: 1 failures (utilization) in /var/cache/osumilite-cs/build/channel/place.odb

The floorplan report on the final database read::

    standard cells       711580 um2 (43324, fill aside)
    FAIL partition utilization 53.2%, above 52.0%
    derived outline     1255.20 x 1882.86 um (core margins 10.08, 11.34)

The following table gives the figures of the same databases by the old
and the new definitions.

========================  ==============  ===========  ============
Database                  Script          Old          New
========================  ==============  ===========  ============
place.odb                 check           44.0%        54.7% (15%)
final/channel.odb         report          51.3%        53.2%
========================  ==============  ===========  ============

The cells grew 11.8% from placement to the final database, so the
placement check is 1.5 points harder than the routed figure. Release 1.0's
partition reads 53.2% by the new definition as well (711,579 / (1,389,366
- 52,066) um2). Both are misses. The outline keeps release 1.0's slot, and
at 52% the report derives 1,255.20 by 1,882.86 um, with the band over the
macro column taller by the added height.

In ``make test-flow`` a failed ``channel-check`` passes only when the check
reached its verdict line and the pending list has a row
``floorplan:channel:ITEM`` with a reason for every failed item. Both ways
were run once with ``PENDING`` pointing at a copy of ``tb/pending``, on the
placed database, through a scratch makefile whose one target holds the
``channel-check`` lines of ``test-flow``::

    channel-check: FAIL, utilization is not listed in tb/pending
    make: *** [/var/cache/osumilite-cs/checks/probe/ci.mk:3: floor-ci] Error 1

    channel-check: FAIL, listed as open in /var/cache/osumilite-cs/checks/probe/pending_with_row: utilization: 54.7% with 15% growth (cells 636570 um2, measured 47.5%; core 2252329 um2 less 913531 blocked by macros, halos and blockages), above 52.0%
    floor-ci: passed

A copy with a row for an item that passes (``floorplan:channel:pins``)
failed, and a missing database stopped the check before its verdict line,
which failed as well.

2. Insertion Delay and Skew
===========================

``flow/clock_report.tcl`` removed the 5% derates before it measured and
gave ``shift`` no verdict. It now keeps the constraints' derates and
judges both modes at the slow corner. Insertion is the latest late arrival
at any flop or SRAM. Skew is taken over every pair of synchronous sinks:
the late arrival at one less the early arrival at the other, less late
less early at the last pin that their clock paths share. Spot checks
against ``report_checks -format full_clock_expanded`` agreed with the
timer's launch, capture and reconvergence pessimism to 0.1 ps, within
``clk_core``, within ``clk_div4`` and from ``clk_div2`` to ``clk_core``.

The top has no database yet, so the die-wide run could not be made. It
fails on the missing netlist::

    clock_report cell_search shift slow: FAIL, missing /work/wt/checks/build/cell_search/final/cell_search.v

The partition alone (``CLOCK_LEVEL=channel``) was run on its final
database, extracted into an own folder by ``flow/write_spef.tcl``. Its
arrivals count from its own ports, so its figures are a lower bound of
the die-wide ones. The following table gives them, and those of a
scratch copy of the script that removed the derates first, on the same
parasitics.

==========  =============  ===========  ==========  ==========
Mode        Corner         Derates      Insertion   Skew
==========  =============  ===========  ==========  ==========
func        slow           removed      2.414 ns    0.341 ns
func        slow           5%           2.535 ns    0.536 ns
shift       slow           5%           2.535 ns    0.536 ns
func        typ            5%           1.671 ns    0.396 ns
func        fast           5%           1.179 ns    0.302 ns
==========  =============  ===========  ==========  ==========

The derates add 0.12 ns to the partition's insertion and 0.20 ns to its
skew. The worst pair is a ``clk_div4`` flop of the half-band (2.535 ns
late) against a ``clk_div2`` flop of the long-lag correlator (1.970 ns
early), which share the tree only to ``clkbuf_1_0__f_clk_core``. Shift
gives the same figures, since the open gates leave the same tree. The
hand-off run of release 1.0 put the top's registers in ``shift`` at up to
5.13 ns late at the slow corner, so the die-wide insertion in ``shift`` is
expected to miss 5.1 ns.

The verdict was seen to fail on bad inputs::

    FAIL insertion 2.535 ns, limit 2.5 ns
    clock_report channel shift slow: FAIL, insertion 2.535 ns (limit 2.5), skew 0.536 ns (limit 0.7) over 4708 of 5185 sinks, with derates, 32 s
    clock_report func slow: FAIL, CLOCK_INSERTION_LIMIT=6 is not a limit at or below 5.1 ns
    clock_report channel func slow: FAIL, 23136 drivers without parasitics, 0 partly without

The last is a copy of the slow SPEF cut after 19,999 nets.

3. Not Checked
==============

- The die-wide insertion and skew in both modes, for want of the top's
  database.
- The floorplan report's channel and die items, for the same reason.
- The scan section of ``flow/check_floorplan.tcl`` on a final database: it
  follows chains through plain buffers and takes clock roots before the
  tree, so on ``final/channel.odb`` it fails all four chains. CI runs it on
  the placed database only.
