.. ============================================================================
.. release_1_0_2.rst - the top's last ECO rounds of release 1.0.2
.. ============================================================================

=============
Release 1.0.2
=============

Release 1.0.2 is the build of release 1.0.1 with three more ECO stages
on the routed top. They balance the partitions' clock pins, which the
earlier ECO's rerouting had left 0.165 ns apart, and give the scan
inputs the hold margin that flat timing needs. The partition, its views
and the top's stages up to ``eco_shift`` are those of release 1.0.1
(runs/release_1_0_1.rst), unchanged, and so are the RTL, bench, cases
and constraints.

1. Cause
========

The first ECO session (``eco_slow``) balanced the partitions' clk_core
pins on the fill stage's routes, within 0.03 ns by its own count. Its
resizing and rerouting then moved the clock trunks, so the routed pins
ended 1.791, 1.956, 1.927 and 1.866 ns after the port at the slow
corner. The pads that the session had counted were not the cause (their
delays at the pins were 0.098 to 0.104 ns, as counted). With each
partition's own derated spread of 0.521 ns, the die-wide derated skew
read 0.766 ns against 0.7.

Flat timing missed hold by 0.026 ns from ``scan_in[1]`` to
``u_cp_combiner/capture_real[1]`` in scan shift at the fast corner. The
SDC takes a scan input's minimum delay at the test clock's register
nearest the mean arrival. At the top alone that is a top register, and
flat timing takes a partition register, which the fast corner clocks
0.262 ns earlier.

2. Fix
======

Three stages follow ``eco_shift``, and the final database is taken from
the last one (``flow/cell_search/eco_balance.tcl`` at commit f98aed9, and
``flow/cell_search/eco_trim.tcl`` at commit 17f5890).

``eco_clock``
  Slow corner. Pads each partition's clk_core pin to the latest of the
  four on the routes as they are, after every other edit: two pads at
  ``u_channel0`` and one at ``u_channel3``.

``eco_scan``
  Fast corner, scan shift. Moves the scan inputs' minimum delay 0.35 ns
  earlier and repairs hold: 10 cells added.

``eco_trim``
  Taken out of the build again (Section 4). Slow corner. A pad is 0.097 ns, so the pins were still 0.074 ns apart.
  Each partition pin's driver is tried at every buffer size on the
  routed wires, and the sizes with the smallest spread are kept: three
  drivers resized (``sg13g2_buf_4``, ``sg13g2_buf_2`` and
  ``sg13g2_buf_8``).

The partition pins at the slow corner, on each stage's extraction, are
given in the following table (ns after the clk_core port, with the
capacitance times 1.12).

==============  =========  =========  =========  =========
Pin             eco_shift  eco_clock  eco_trim   spread
==============  =========  =========  =========  =========
u_channel0      1.891      2.085      2.094
u_channel1      2.044      2.044      2.109
u_channel2      2.020      2.020      2.108
u_channel3      1.970      2.072      2.090
all four                                         0.153 / 0.065 / 0.019
==============  =========  =========  =========  =========

3. Build
========

The build is that of commit f98aed9, whose final database comes from
``eco_scan``. From the release 1.0.1 build folder, ``make
cell_search-final`` ran the three new stages alone, every earlier stage
being up to date, and then::

    make signoff-cell_search
    make spef-cell_search flat-timing clock-report edge-report-flat edge-report own-sims EDGE_STAGE=final
    make ir-drop IR_CHANNEL_POWER=build/signoff-channel/power/instances.tsv \
                 IR_TOP_POWER=build/signoff-power-102/power/instances.tsv
    make picture-cell_search handoff lef-check

The whole run's own folder was emptied by the later run of Section 4, so
IR drop takes the top's power table from ``signoff run
signoff/cell_search.toml --only power --out build/signoff-power-102`` on
the rebuilt database (173.13 mW, as in the whole run). That final
database was rebuilt from ``eco_scan`` after Section 4, and its
extracted timing and flat timing equal the first build's to the
picosecond (flat func slow setup +0.545 ns, route-timing fast hold
+0.062 ns on ``clk_div2``). The partition's whole run, its views and its
figures are release 1.0.1's.

4. Trim by Driver Size
======================

At commit 17f5890 the final database came from ``eco_trim``. The pins
then lay within 0.019 ns, yet the flat clock report read more skew than
before::

    clock_report cell_search func slow: FAIL, insertion 4.709 ns (limit 5.1), skew 0.745 ns (limit 0.7) over 22080 of 24096 sinks, with derates, 185 s
      late         4.709 ns at u_channel2/u_pss_correlator/sum_real34[8]$_DFFE_PN0P_/CLK
      early        3.877 ns at u_channel0/u_lag_correlator/read_word[20]$_DFF_PN0_/CLK

The pin of ``u_channel2`` was driven by ``sg13g2_buf_2``, whose slew
delays the partition's own tree: its registers arrived up to 4.709 ns
against 4.618 ns in ``u_channel0``, whose pin was 0.014 ns later. A
pin's arrival is therefore the wrong measure for a trim, and the stage
was taken out of the build (commit 491d5a7). Its whole run was
stopped, and the script stays in the tree.

5. Results
==========

The figures of this build are set against release 1.0.1's in the
following table.

==========================================  =====================  =====================
Figure                                      Release 1.0.1          Release 1.0.2
==========================================  =====================  =====================
top whole run                               PASS, 30 groups,       PASS, 30 groups,
                                            3,175 s                3,902 s
top setup / hold, sign-off                  +0.629 / +0.003 ns     +0.416 / +0.056 ns
top hold, func fast / shift fast            not recorded           +0.082 / +0.056 ns
die power at the workload                   173.06 mW              173.13 mW
top mutants, all / control                  86.7% / 80.0%          86.7% / 80.0%
top cell area                               463,541 um2            463,840 um2
flat timing, func slow / typ / fast         setup +0.715 / +1.808  setup +0.545 / +1.689
                                            / +2.387 ns            / +2.297 ns
flat timing, hold, worst                    -0.026 ns (shift       +0.020 ns (func and
                                            fast), listed          shift, fast), PASS
die-wide insertion, slow, derated           4.569 ns, PASS         4.618 ns, PASS
die-wide skew, slow, derated                0.766 ns, FAIL         0.721 ns, FAIL
IR drop, VDD / VSS                          4.20 / 3.60 mV         4.20 / 3.60 mV
==========================================  =====================  =====================

The whole run's verdict::

    signoff-cell_search: 3902 s, SIGNOFF PASS cell_search: 30 passed; not applicable: frozen, rebuilt, faults, record

Flat timing now passes in both modes at every corner::

    flat_timing shift fast: PASS, setup 18.394 ns (TNS 0.000, 0 failing), hold 0.020 ns (TNS 0.000, 0 failing), 0 unconstrained, 154 s

The clock report, and the hand-off's LEF check, on the same build::

    clock_report cell_search func slow: FAIL, insertion 4.618 ns (limit 5.1), skew 0.721 ns (limit 0.7) over 22080 of 24096 sinks, with derates, 161 s
      late         4.618 ns at u_channel0/u_pss_correlator/sum_real34[8]$_DFFE_PN0P_/CLK
      early        3.809 ns at u_channel2/u_lag_correlator/read_word[20]$_DFF_PN0_/CLK
    ok   cell_search: 895 rows equal release 1.0's, outline 5135.040 2732.520 um, 267 pins
    lef-check: PASS

The edge reports gave 20, 18 and 154 relations with no exception
between registers, and the own simulations on the final netlists
passed (scan shift through 20 chains and 3,290 edges, outputs known
after reset, dividers in phase, the three mutant proofs).

``make handoff`` wrote every view and read each back (463 s), and IR
drop passed with VDD 4.20 mV on the top's grid and VSS 3.60 mV inside a
partition. The layout picture (runs/cell_search_layout.png) is drawn
from this build's GDS.

Setup in flat timing lost 0.17 ns at the slow corner, since the pads
put ``u_channel0``'s registers 0.19 ns later; it keeps +0.545 ns.

6. Misses and Not Run
=====================

The die-wide skew still misses 0.7 ns and stays in ``tb/pending``. Each
partition's own derated spread is 0.521 ns, and partitions share only
the trunk above ``clkbuf_0_clk_core`` (0.088 ns of pessimism removed),
so their clk_core pins must lie within about 0.04 ns of each other. A
pad is 0.097 ns, and the pins lie 2.020 to 2.085 ns after the port. A
trim must judge the partitions' register arrivals, which the top sees
only through the timing model's clock-to-output arcs. Three attempts
are recorded: the 300 um trunk (0.722 ns, runs/release_1_0_1.rst), the
top registers padded before the partitions (0.766 ns), and the pins
padded after the last reroute (0.721 ns, this build), and the trim of
Section 4 read 0.745 ns.

Not run: the release runs (``--release``), which fail while any item
is listed; ``make signoff`` as one command; a whole run of the rebuilt
database of Section 3 (the whole run above judged the first build of the
same commit); CI on the final commit.
