.. ============================================================================
.. antenna_repair.rst - antenna diodes at the macros' edges, and the strict deck
.. ============================================================================

==========================================
Antenna Repair at the Macros' Edges
==========================================

The GDS of the top at commit 4ff6b88 (release 1.1's layout) broke the
antenna rule of the technology LEF on two nets, measured with the metal
and gates inside the SRAMs and partitions: ``place10417/A`` (net
``net12502``) at 736 on Metal3, and ``output12455/A`` (net ``net12452``)
at 698 on Metal4, against 200. signoff's antenna group and the flow's
``check_antennas`` passed both, since neither an SRAM's LEF nor the
partition's abstract shows the wires and gates inside, and the kit's
``antenna.drc`` passes most such nets, since it clears a gate once any
diode or driver is on its net, however high the metal that joins it.
That build was not at hand to read, so which cells the two names were is
not known; by the flow, the top's repair on global routes buffers nets
behind the partitions' outputs after the clock-tree stage had placed the
partitions' diodes, and no SRAM pin had a diode.

1. Changes
==========

- ``protect_macro_pins`` (``flow/routing.tcl``) places an
  ``sg13g2_antennanp`` beside each signal input of every SRAM and
  partition, and beside each cell input that one of their outputs drives,
  unless a diode of the same net stands within ``diode_reach`` of it. It
  runs in the top's clock-tree stage, before global routing at both
  levels, after the top's repair on global routes, and in every ECO
  session of both levels after its edits. Clock nets are left to the
  tree (3 pins in the partition, 12 at the top).
- ``make antenna-strict`` runs the kit's antenna deck on each level's
  final GDS in a run-time copy (``flow/antenna_strict.sh``) that counts a
  diode of more than 0.16 um2, or a driver's diffusion, only from the
  metal that joins it to the gate, and drops the deck's separate diode
  flag. ``flow/antenna_report.py`` fails on any marked gate, and on a
  report that is missing, cut off or lacks any of the deck's 31
  categories. ``flow/antenna_map.tcl`` names each marked gate's cell, pin
  and net from the level's database, and a mark inside a partition at
  the top from the partition's database.
- ``make antenna-strict-cases`` builds three small layouts
  (``tests/antenna/make_cases.py``), each a 0.2 um2 gate under a
  10 x 10 um Metal3 plate. With no diode, the check fails (ratio 501.6
  from Metal3 on); with a diode joined on Metal1 it passes; with a diode
  that only Metal4 joins it fails again at 501.6. The kit's own deck
  passes the third, which is the difference the copy is made for::

      antenna_report: FAIL 5 markers on 1 gates, worst Ant.b_Metal3 501.6 at (1.000, 0.500)
      antenna_report: PASS, no gate marked in 31 categories
      antenna_report: FAIL 5 markers on 1 gates, worst Ant.b_Metal3 501.6 at (1.000, 0.500)
      antenna-strict-cases: PASS, 3 cases as expected

  A report path relative to the working folder was first written by
  KLayout beside the input instead, and the run ended with status 0 and
  no report; the script now takes absolute paths, and the missing report
  failed the check as it should.

2. First Build (commit 767a8d5, diode reach 25 um in the partition)
===================================================================

Both levels were built from an empty build folder with ``THREADS`` 8
(``make channel-final channel-views``, then ``make cell_search-final``).

Diodes placed by ``protect_macro_pins``:

=====================================  ==========  ==========
Where                                  Partition   Top
=====================================  ==========  ==========
clock tree stage (top)                 -           2,506 for 2,630 pins
before global routing                  985 for     40
                                       1,059 pins
after the repair on global routes      -           23
ECO sessions                           118, 111    30, 0, 0, 0
=====================================  ==========  ==========

The strict deck passed the partition's GDS (``make
antenna-strict-channel``: no gate marked in 31 categories).

The partition's whole run (``make signoff-channel SIGNOFF_JOBS=4``,
6,766 s) ended SIGNOFF FAIL on electrical, 28 groups passed::

    FAIL  electrical   17 of 19 items passed, 439 s
          fail slew/func/slow_1p08V_125C: 3 pins over; worst u_cp_correlator/u_sram/u_macro/A_DIN[57] 0.6138 ns (at most 0.5952), u_window_buffer/u_sram/u_macro/A_DIN[47] 0.6078 ns (at most 0.5952)

Legalization had left some of the SRAM-pin diodes more than 25 um from
their pins (46 of them 30 to 59 um), so each ECO session placed them
again after its driver sizing: ``A_DIN[57]``'s net carried three
diodes, at 26, 48 and 54 um, and the net of ``A_DIN[47]`` and
``A_DIN[63]`` six. The reach is now 60 um at both levels, as the top
already had (commit 027ad85).

On the top's GDS the strict deck marked four gates (each with its two
gate fingers, on every metal from the first one over the limit up)::

    antenna_report: FAIL 36 markers on 8 gates, worst Ant.b_Metal4 210.4 at (3453.805, 1838.095)

=================================================  ======  ==========================================
Gate (net)                                         Ratio   Per-layer ratios that are not small
=================================================  ======  ==========================================
``hold13615/A`` (``net12441``)                     203.7   Metal2 199.8, from Metal2 on
``u_energy_accumulator/g_bank[3].u_sram/``         200.3   Metal3 190.8, from Metal4 on
``place10963/A`` (``net10962``)
``u_channel2/hold9854/A`` (``ctl_cp_position[14]``)  210.4   Metal4 200.2, from Metal4 on
``u_channel2/hold10090/A`` (``ctl_search``)         202.9   Metal4 181.3, Metal3 16.4
=================================================  ======  ==========================================

The first two are nets of the top alone, driven by a register's Q about
110 um away and by a buffer 980 um away. Their drivers are not joined to
the gates by Metal2 (the first) or by Metal4 (the second), so the wire
below counts without them; ``check_antennas`` passed both. The other two
are partition inputs whose gates are hold cells near the partition's
north edge. The partition's own diodes on those ports were legalized 54
and 65 um from the cells, and the top's diodes 39 and 37 um from the
pins (Manhattan distances); none of them is joined to the gate by Metal4 or below, so the
top's Metal4 into the pin adds to the partition's own.

3. Antenna ECO on the First Build
=================================

``flow/antenna_targets.py`` turned the four marks into targets (the two
cells' inputs, and the two partition pins of u_channel2, since the
partition's gates are reached through them), and
``flow/cell_search/eco_antenna.tcl`` placed a diode beside each and
routed its net again (``make cell_search-final`` with the final stage
taken from ``eco_antenna``, the flow of commit 027ad85, where this is
``TOP_FINAL_SOURCE=eco_antenna``). Legalization put the
diodes 3.1 and 9.2 um from the two cells and 18.9 and 39.3 um from the
two pins.

The strict deck then passed the top's GDS (``make
antenna-strict-cell_search ANTENNA_DIR=build/antenna-eco``)::

    antenna_report: PASS, no gate marked in 31 categories

No whole run was made on this top, since its partition was built again
(Section 4).

4. Second Build (diode reach 60 um)
===================================

Both levels were built again from commit 027ad85 with ``THREADS`` 8,
the partition from its clock-tree stage (``make channel-final
channel-views``) and the top from its floorplan on the partition's new
views (``make cell_search-final``).

4.1 Partition
-------------

``protect_macro_pins`` placed 963 diodes for the 1,059 SRAM input pins
before global routing (100 more sit at the input ports), 4 in the slow
ECO session, on nets that its hold buffers made, and none in the fast
one. The strict deck passed its GDS (``make antenna-strict-channel``,
no gate marked in 31 categories), and the extracted timing after the
ECO gave, at the slow corner, clk_core +1.021 ns, clk_div2 +1.406 ns and
clk_div4 +0.569 ns, and at the fast corner hold +0.146 ns (``make
channel-route-timing``); its three shared trees reach 2.135 ns with a
spread of 0.343 ns.

The whole run (``make signoff-channel SIGNOFF_JOBS=6``, beside the top's
layout; its last group ended at 4,664 s) ended SIGNOFF PASS, 29 groups
passed::

    PASS  antenna      1 of 1 items passed, 116 s
    PASS  electrical   19 of 19 items passed, 781 s
    figures: ... power_mw=32.444 period_ns=7.2993 setup_slack_ns=0.55086 hold_slack_ns=0.1372 ...
    SIGNOFF PASS channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Coverage and mutants are release 1.1's, as the RTL is: lines 99.25%,
branches 98.30%, mutants 93.3% and control 90.0%.

4.2 Top
-------

``protect_macro_pins`` placed 2,503 diodes for 2,629 pins in the
clock-tree stage, 42 before global routing and 12 after the repair on
global routes, and 37 in the slow ECO session, on the nets that its
buffers made; the later sessions placed none. The own checks on the
final databases (``make -k channel-check cell_search-check spef-channel
spef-cell_search flat-timing clock-report edge-report-flat edge-report
own-sims floorplan-report EDGE_STAGE=final``) passed::

    flat_timing func slow: PASS, setup 0.368 ns (TNS 0.000, 0 failing), hold 0.381 ns (TNS 0.000, 0 failing), 0 unconstrained, 151 s
    flat_timing shift fast: PASS, setup 18.025 ns (TNS 0.000, 0 failing), hold 0.010 ns (TNS 0.000, 0 failing), 0 unconstrained, 79 s
    clock_report cell_search func slow: PASS, insertion 4.376 ns (limit 5.1), skew 0.671 ns (limit 0.7) over 15834 of 17850 sinks, with derates, 97 s
    edge_report flat func slow: PASS, 154 relations, 0 exceptions between registers, 0 multicycle paths, 117 s
    PASS scan_shift: 20 chains, 3388 edges in verilator; trace 4 s, build 108 s, simulation 0 s
    floorplan-report: PASS

The die-wide skew, listed since release 1.0.1, now passes (0.671 ns
against 0.7; release 1.1: 0.713 ns), and its row left ``tb/pending``.

The strict deck marked one gate of the top (``make
antenna-strict-cell_search``, 4 threads, about 27 minutes)::

    antenna_report: FAIL 10 markers on 2 gates, worst Ant.b_Metal3 202.0 at (1770.165, 2437.140)
    Ant.b_Metal3  202.0  m1_ratio=2.4 m2_ratio=7.0 m3_ratio=192.6

Both marks lie in the flop ``u_peak_sorter/candidate_index[258]``, with
the same ratios, so they are read as one gate's two fingers. The mapping
takes the input pin nearest each mark and names ``D`` (net
``u_peak_sorter/_0337_``) for one and ``SCD`` (net
``u_apb_regs/response[21]``, a scan connection) for the other, so which
of the two nets it is was not settled. ``make antenna-targets`` wrote
both pins into ``flow/cell_search/antenna_targets.tsv``; the antenna
ECO was not run on this build, since its top would then need its whole
run again, and the mark is listed in ``tb/pending``.

The top's whole run (``make signoff-cell_search SIGNOFF_JOBS=8``, after
the partition's; its last group ended at 3,478 s) passed 27 groups,
``levels`` among them, and ended::

    FAIL  slack        41 of 42 items passed, 887 s
          fail output_hold/shift/fast_1p32V_m40C: -0.002664 ns (at least 0), u_apb_regs/prdata[1]$_DFFE_PN0P_/Q to prdata[1]; 1 of 88 endpoints miss, by 0.002664 ns in all
    FAIL  clocks       17 of 19 items passed, 1282 s
          fail slew/func/typ_1p20V_25C: 150.31 ps (at most 150), u_adc_start_sync/u_search_capture/sync_stage[0]$_DFF_PN0_/CLK; 1 of 3450 pins over
    OPEN  mutants      1 of 2 items passed, 3478 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    figures: ... power_mw=151.56 period_ns=7.2993 setup_slack_ns=0.36818 hold_slack_ns=-0.002664 timed_endpoints=22042 ...
    SIGNOFF FAIL cell_search (not signed off): 27 passed; failed: slack, clocks; open: mutants; not applicable: frozen, rebuilt, faults, record

Both misses are of this layout; release 1.1's top passed both. The last
ECO session had repaired hold in scan shift at the fast corner to
+0.03 ns on its own extraction and read +0.031 ns as its worst after
its reroute. Neither was repaired on this layout; each was listed in
``tb/pending``, added after the run had begun, and Section 5 repairs
both. Coverage (lines 99.36%,
branches 99.00%) passed, and the mutants kept release 1.1's five
survivors (7, 23, 24, 29, 30) and six control survivors.

After the whole runs, ``make ir-drop`` with both runs' workload power
read VDD 3.98 mV on the top's own grid and VSS 3.15 mV inside a
partition (PASS), and ``make handoff`` and ``make lef-check`` passed,
both LEFs equal to release 1.0's outline and pins.

5. The Top's ECO Again (commit 41d8186)
=======================================

Both misses of Section 4.2 were traced on the final database of commit
027ad85 and mended in the ECO stages; only the top was laid out again.

5.1 Output hold at ``prdata[1]``
--------------------------------

The shift SDC budgets every output from the register nearest
``test_clk``'s mean arrival (``at_mean_arrival``), and which register
that is depends on the parasitics loaded when the SDC is read. Two
OpenROAD sessions on that database at the fast corner in scan shift,
with sign-off's SPEF, differed only in the order of ``read_sdc`` and
``read_spef``::

    SDC, then SPEF: reference u_apb_regs/response[22]           1.731 ns, prdata[1] hold +0.0265 ns
    SPEF, then SDC: reference u_peak_sorter/decision_index[11]  1.760 ns, prdata[1] hold -0.0027 ns (sign-off's)

Every ECO session of the top read the SDC first, so each repaired
output hold against the wrong budget. ``flow/extracted.tcl`` now reads
the SPEF and then the SDC; ``eco.tcl``, ``eco_balance.tcl`` and
``stage_timing.tcl`` use it. The extraction of ``stage_timing.tcl``
stays nominal, since the partition's clock arrivals that it writes set
the top's tree: with the order changed, those arrivals came out
byte-equal to the old ones, and the top's clock-tree stage was rebuilt
identically from them. With the SDC read after the SPEF, the scan-shift
session of ``eco.tcl`` began at -0.023 ns where it had read -0.001 ns.
Its repair, which runs after ``repair_design`` and with it on wire-load
models (``EST-0027``; it saw -0.124 ns at
``u_div4_reset/u_sync/sync_stage[0]/RESET_B``), ended at +0.080 ns on
its own view and at -0.024 ns on the extraction read back after its
reroute; the last session (``eco_balance.tcl``), which calls no
``repair_design``, repaired the rest.

5.2 Clock slew at ``u_search_capture``
--------------------------------------

The tree's leaf ``clknet_1_1__leaf_adc_clock_regs`` (``sg13g2_buf_16``
at x 1,789 um) drove five synchronizer flops 210 to 255 um west of it
and the two flops of ``u_adc_start_sync/u_search_capture`` 411 and
681 um east, which the placer had drawn towards their data. With sign-
off's SPEF, the clock pins of register, SRAM and partition read::

    pin                                                   typical    slow
    u_adc_start_sync/u_search_capture/sync_stage[0]/CLK   150.3 ps   199.3 ps
    u_channel0/clk_adc                                    136.5 ps   175.9 ps
    u_adc_start_sync/u_search_capture/sync_stage[1]/CLK   131.6 ps   180.8 ps

The slow ECO session (``eco.tcl``) now gives each such pin over
0.180 ns at the slow corner, with the pins of its net that lie nearer to
it than to the net's driver, a ``sg13g2_buf_8`` at their centre. Here it
took both ``u_search_capture`` flops off the leaf. A first run of the
stage named the pins by their database names, which the timer did not
find, so ``insert_buffer`` buffered nothing and warned only; the session
now passes the timer's pins and stops if a pin is not moved to the new
net. Each ``eco.tcl`` session now reads its closing extraction back as
SPEF, since its closing figures had been timed on wire-load models.

5.3 Results
-----------

``make cell_search-final`` at commit 41d8186 ran the five ECO sessions,
the final stage and the GDS (47 minutes). The slow session made
342 new or changed cells (one clock split) and read no clock pin over
0.180 ns after its reroute; the last session read +0.031 ns of hold.
The top's whole run (``make signoff-cell_search SIGNOFF_JOBS=8``; the
partition's run of Section 4.1 stands, as its GDS is unchanged; last
group at 3,846 s) ended::

    PASS  slack        42 of 42 items passed, 604 s
    PASS  clocks       19 of 19 items passed, 1135 s
    OPEN  mutants      1 of 2 items passed, 3846 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (3 others proved equivalent)
    figures: ... power_mw=151.56 period_ns=7.2993 setup_slack_ns=0.37662 hold_slack_ns=0.029926 timed_endpoints=22042 ...
    SIGNOFF OPEN cell_search (not signed off): 29 passed; open: mutants; not applicable: frozen, rebuilt, faults, record

Worst output hold is now +0.0299 ns at ``prdata[20]`` (shift, fast),
and the worst clock pin slew 78.4 ps (``u_cp_combiner/sum_real[16]``,
typical). The mutants kept the same five survivors (7, 23, 24, 29, 30)
and six control survivors; the bench's runs took 214 s.

The own checks on the new top (``make -k channel-route-timing
channel-check cell_search-check spef-channel spef-cell_search
flat-timing clock-report edge-report-flat edge-report own-sims
floorplan-report EDGE_STAGE=final``) passed::

    flat_timing func slow: PASS, setup 0.377 ns (TNS 0.000, 0 failing), hold 0.382 ns (TNS 0.000, 0 failing), 0 unconstrained, 171 s
    flat_timing shift fast: PASS, setup 18.027 ns (TNS 0.000, 0 failing), hold 0.042 ns (TNS 0.000, 0 failing), 0 unconstrained, 133 s
    clock_report cell_search func slow: PASS, insertion 4.378 ns (limit 5.1), skew 0.674 ns (limit 0.7) over 15834 of 17850 sinks, with derates, 123 s
    edge_report flat func slow: PASS, 154 relations, 0 exceptions between registers, 0 multicycle paths, 134 s
    PASS scan_shift: 20 chains, 3388 edges in verilator; trace 6 s, build 116 s, simulation 0 s
    PASS mutants: 4 proofs PASS, 4 spoiled variants FAIL, 7 s
    floorplan-report: PASS

The partition's route timing, now read with the SDC after the SPEF,
gives setup +1.021 / +1.394 / +0.558 ns (clk_core / clk_div2 / clk_div4,
slow) and hold +0.146 ns (fast). ``make ir-drop`` read VDD 3.98 mV and
VSS 3.15 mV (PASS), and ``make handoff`` (326 s) and ``make lef-check`` passed, both
LEFs equal to release 1.0's outline and pins.

The strict deck marks the same gate as before (``make
antenna-strict-cell_search``, 4 threads, 33 minutes beside the whole
run)::

    antenna_report: FAIL 10 markers on 2 gates, worst Ant.b_Metal3 202.0 at (1771.050, 2435.540)
    Ant.b_Metal3  202.0  m1_ratio=2.4 m2_ratio=7.0 m3_ratio=192.6

Its ratio of 202.0 is within the 220 that may stand in this counting
and over the 200 at which the check fails; it stays listed. The
antenna ECO was not run on this layout.

6. Not Run
==========

- The antenna ECO on the second build's top, or on the layout of
  Section 5, and a whole run of a top taken from it.
- The strict deck on any database but the final ones named above.
- The partition's ECO with the SDC read after its SPEF in the build: a
  session of it on the partition's fill database, outside the build,
  read setup 0.011 ns lower before its edits and wrote another
  database, so the partition was not laid out again.
- ``make signoff`` as one command from an empty build folder at commit
  41d8186.
- The release runs (``--release``), which fail while an item is listed.
