.. ============================================================================
.. release_1_0_1.rst - the build of release 1.0.1
.. ============================================================================

=============
Release 1.0.1
=============

Release 1.0.1 is release 1.0 with three repairs. The decision window of
``peak_sorter`` now covers every position at which a cell's long-lag
metric can peak (runs/decision_window.rst), the accumulator ends and
steps its words by conditions that a replaced hypothesis cannot skip
(runs/late_samples.rst), and utilization, insertion delay and skew are
measured as strictly as their targets (runs/measures.rst). Both levels
were laid out again on release 1.0's outline, macro places and pins.

1. Build
========

Both levels were built from commit 6a40c5d on a new machine with an
empty build folder, at ``THREADS`` 8. The commits after it change
records, documents, model checks, one unit test and the pending list,
and none of the RTL, bench, cases, constraints, flow or sign-off
configuration (``git diff 6a40c5d`` over those paths is empty). The
steps of ``make signoff`` were run one at a time, in its order::

    make channel-final channel-views
    make signoff-channel SIGNOFF_JOBS=6      (beside the top's layout)
    make cell_search-final
    make spef-channel spef-cell_search clock-report flat-timing \
         edge-report-flat edge-report EDGE_STAGE=final
    make channel-check cell_search-check floorplan-report own-sims
    make signoff-cell_search SIGNOFF_JOBS=6
    make ir-drop IR_CHANNEL_POWER=... IR_TOP_POWER=...   (both whole runs' tables)
    make handoff-physical handoff-gds handoff-spef handoff-lib handoff-ports \
         handoff-sdc pictures, then make handoff-readback

The release runs (``--release``) were not run for this build.

The partition's RTL differs from release 1.0's only in an assertion of
``pss_correlator``, which is not synthesized, yet the synthesized netlist
changed, and with it the layout. Its figures are therefore new, though
close to release 1.0's.

2. Verdicts
===========

The last line of each whole run::

    signoff-channel: 4625 s, SIGNOFF PASS channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-cell_search: 3175 s, SIGNOFF PASS cell_search: 30 passed; not applicable: frozen, rebuilt, faults, record

3. Step Times
=============

==================================  ========  ========
Step                                Ended     Minutes
==================================  ========  ========
partition synthesis to final, GDS   06:37:57  31
partition views, three corners      06:39:50  2
top synthesis to final, GDS         07:43:45  63
partition whole run (record)        07:58:00  77 (4,625 s)
own checks of the layout            08:20:16  32
top whole run (record)              09:11     53 (3,175 s)
IR drop                             08:48     2
hand-off views, pictures            08:34     14
hand-off read-back                  09:19     1
==================================  ========  ========

4. Figures
==========

The figures of this build are set against release 1.0's
(runs/release_1_0.rst) in the following table.

==========================================  =====================  =====================
Figure                                      Release 1.0            Release 1.0.1
==========================================  =====================  =====================
partition whole run                         PASS, 29 groups        PASS, 29 groups
partition setup / hold, sign-off            +0.426 / +0.043 ns     +0.413 / +0.020 ns
partition setup, extracted, slow            +0.885 / +0.741 /      +0.934 / +0.825 /
(clk_core / clk_div2 / clk_div4)            +0.411 ns              +0.403 ns
partition hold, fast                        +0.064 ns              +0.035 ns
partition tree, insertion / spread          2.376 / 0.333 ns       2.350 / 0.321 ns
partition power at the workload             37.43 mW               37.92 mW
partition cells, synthesis, no buffers      35,153                 35,239
partition cell area, routed                 711,580 um2            715,797 um2
partition utilization (Section 7.1)         53.2% (was read as     53.5%, FAIL, listed
                                            51.3%)
top whole run                               PASS, 30 groups        PASS, 30 groups
top setup / hold, sign-off                  +0.243 / +0.074 ns     +0.629 / +0.003 ns
top power, own cells and SRAMs              22.91 mW               21.37 mW
die power at the workload                   172.65 mW              173.06 mW
top mutants, all / control                  passed                 86.7% / 80.0%
IR drop, die's worst node, VDD / VSS        2.73 / 2.01 mV         4.20 / 3.60 mV
top setup / hold, extracted, final          not recorded           +0.902 / +0.062 ns
die-wide insertion, slow, derated           5.13 ns in shift       4.569 ns, PASS
(func / shift)                              (hand-off run)
die-wide skew, slow, derated                not measured           0.766 ns, FAIL, listed
flat timing, func slow / typ / fast         setup +0.243 / +1.752  setup +0.715 / +1.808
                                            / +2.330 ns            / +2.387 ns
flat timing, hold, worst                    +0.043 ns              -0.026 ns (shift fast,
                                                                   one endpoint), listed
edge reports                                20 / 18 / 154          20 / 18 / 154
                                            relations              relations
scan shift, routed netlists                 20 chains, 3,263       20 chains, 3,290
                                            edges                  edges
==========================================  =====================  =====================

The hand-off read-back (``make handoff-readback``, 09:19) passed every
check: LEF, netlists, LVS netlists, GDS, wrapper timing in OpenSTA and
OpenROAD, and the model's port slacks within their tolerances. Its LEF
check found both LEFs equal to release 1.0's::

    ok   channel: 854 rows equal release 1.0's, outline 1243.680 1865.640 um, 268 pins
    ok   cell_search: 895 rows equal release 1.0's, outline 5135.040 2732.520 um, 267 pins
    lef-check: PASS

On the final commit the unit tests (``tests/units/run_all.sh 3``) gave
15 passed, 0 failed, and the model checks 15 passed, with
``test_four_path_cells_are_found`` failed and listed as open.

5. Misses
=========

5.1 Die-wide skew
-----------------

``make clock-report`` now judges the derated arrivals in both modes.
Insertion is 4.569 ns in both modes against 5.1 ns, and skew misses::

    clock_report cell_search func slow: FAIL, insertion 4.569 ns (limit 5.1), skew 0.766 ns (limit 0.7) over 22080 of 24096 sinks, with derates, 216 s
    clock_report cell_search shift slow: FAIL, insertion 4.569 ns (limit 5.1), skew 0.766 ns (limit 0.7) over 22080 of 24096 sinks, with derates, 121 s
    skew           0.766 ns over 22080 synchronous sinks, limit 0.7 ns
      late         4.546 ns at u_peak_sorter/candidate_index[69]$_DFFE_PN0P_/CLK
      early        3.692 ns at u_channel0/u_lag_correlator/read_word[20]$_DFF_PN0_/CLK
      shared to    clkbuf_0_clk_core/X, pessimism 0.088 ns removed

Two trees were tried. On release 1.0's RTL with the trunk buffered every
300 um instead of 200 um (commit bf02f39), the routed top gave insertion
4.693 ns and skew 0.722 ns, late at a top register and early at a
partition register. The top's registers were then padded 0.05 ns before
the partitions' mean (commit 6a40c5d), and this build gives 0.766 ns.
The cause is now the partitions' pins: the tree stage balanced them
within 0.05 ns on placement estimates (u_channel0 the latest at
2.129 ns), and routed, u_channel0's registers arrive earliest (3.692 to
4.413 ns against 3.832 to 4.569 ns in u_channel1). A repair needs the
pins balanced on the routed top, by an ECO of the partitions' pin
drivers. The miss stands in ``tb/pending``.

5.2 Flat hold in scan shift
---------------------------

Flat timing misses hold at one endpoint in scan shift at the fast
corner::

    flat_timing shift fast: FAIL, setup 18.376 ns (TNS 0.000, 0 failing), hold -0.026 ns (TNS -0.026, 1 failing), 0 unconstrained, 117 s

The path runs from ``scan_in[1]`` through ``input_scan_in_1_12259`` and
``u_cp_combiner/wire8379`` to ``u_cp_combiner/capture_real[1]/SCD``.
Flat timing takes the port's minimum input delay of 0 at the clock of
the chain's partition register (1.840 ns), against the top register's
clock at 2.102 ns. The top's own run times the port from its ideal
clock, so the top's scan-shift ECO saw no miss. One delay cell on that
input repairs it; it is listed in ``tb/pending``.

5.3 Partition utilization
-------------------------

By Section 7.1, with the blockage over the macro column counted as
blocked, the routed partition fills 53.5% against 52% (715,797 of
1,338,798 um2), and the placed one 54.8% with the 15% growth
allowance. The outline is release 1.0's slot, so the miss is listed.

6. Not Run
==========

- The release runs (``--release``) of either level.
- ``make signoff`` as one command from a clean checkout. Its steps ran
  by hand in its order, from committed files.
- CI on the final commit, whose time is not measured here.
