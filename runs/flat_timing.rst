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
annotated, and the drivers left without parasitics (34 on the placed
pair, 1,621 on the final pair) have no load.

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

3. Results on the Final Databases
=================================

The runs below read ``build/channel/final/channel.odb`` (stamp
``ad8cb67a``) and ``build/cell_search/final/cell_search.odb`` (stamp
``264e6126``), before the top's ECO stage, with the scripts at commit
``b8eb664``. The shift run at the fast corner was repeated with the list
of failing endpoints that commit ``d1f577c`` added. They were made with::

    make spef-channel     CHANNEL_SPEF_DIR=build/h-timing/channel
    make spef-cell_search TOP_SPEF_DIR=build/h-timing/cell_search
    make clock-report  FLAT_DIR=build/h-timing/flat CHANNEL_SPEF_DIR=build/h-timing/channel \
                       TOP_SPEF_DIR=build/h-timing/cell_search
    make flat-timing   (same folders)
    make edge-report   EDGE_STAGE=final (same folders)
    make edge-report-flat (same folders)

3.1 Parasitics
--------------

Each level's SPEF took about 32 s a corner (1 min 36 s and 1 min 39 s
for the three). The partition has 43,122 nets and the top 27,782, and
every signal net with two pins or more is in its SPEF. The kit's
extraction rules hold one model, so the three corners' SPEF files carry
the same wires and differ only in the Liberty read beside them. The
partition's file matches the one that ``flow/stage_timing.tcl`` wrote
except for its date. The joined flat SPEF holds 199,206 nets, 1,064 of
them joined at a partition pin, and is 536 MB for each corner.

3.2 Flat timing
---------------

A session takes about 4 to 5 minutes on two threads, and the six took
27 min 30 s. The worst slack of each session is given in the following table.

=====  ======  ========  ========  ============  ===============================
Mode   Corner  Setup ns  Hold ns   Hold failing  check_setup
=====  ======  ========  ========  ============  ===============================
func   slow    +0.232    +0.071    0             1,908 registers with two clocks
func   typ     +1.152    +0.072    0             1,908 registers with two clocks
func   fast    +1.652    +0.042    0             1,908 registers with two clocks
shift  slow    +8.982    -0.412    4             clean
shift  typ     +13.819   -0.293    5             clean
shift  fast    +16.678   -0.235    13            clean
=====  ======  ========  ========  ============  ===============================

Every session fails. No endpoint is unconstrained. In ``func`` the worst
setup path is a scan input port into a partition's first scan flop
(``scan_in[18]``), and the worst hold path is inside each partition, into
the window SRAM. The paths through the partition pins all meet, and their
worst hold slacks at the slow corner are 1.313 ns on ``ctl_*``, 0.634 ns
on the ``rst_*`` pins and 0.498 ns on ``energy_*``.

The top's clock tree cloned the ``clk_adc`` clock multiplexer into
``clone_1_u_adc_clock_mux/u_cell``, which drives the four partitions'
``clk_adc`` pins. The SDC disables the ``clk_core`` input arc of
``u_adc_clock_mux/u_cell`` by name, so the clone's arc stays, and the
timer's clock check counts ``clk_core`` at every partition ``clk_adc``
register (477 in each copy)::

    Warning: There are 1908 register/latch pins with multiple clocks.
      u_channel0/u_adc_capture/sample_i[0]$_DFF_PN0_/CLK

At the top alone the clone drives only the partitions' clock pins, which
are no register pins there. The clock arrivals themselves follow the case
analysis, and every partition ``clk_adc`` register counts under
``clk_adc`` alone in the clock report.

In ``shift`` the top's ``adc_start`` register misses hold into each
partition's ``start_taken`` register by up to 0.412 ns. The launch runs
through ``u_adc_clock_mux`` to the top's ``clk_adc`` registers at
1.98 ns, while the capture runs through the clone and the partition's
nine root buffers on ``clk_adc`` to 4.60 ns::

    Startpoint: u_adc_start_sync/adc_start$_DFF_PN0_
    Endpoint: u_channel1/u_adc_capture/start_taken$_DFF_PN0_
                                     -0.412   slack (VIOLATED)

The other shift misses are top output ports: ``scan_out[2]`` at the
typical and fast corners (-0.049 and -0.140 ns) and eight ``prdata`` bits
at the fast corner (-0.048 to -0.006 ns). The run writes every failing
endpoint to ``flat_MODE_CORNER.misses``.

3.3 Clock insertion and skew
----------------------------

Arrivals are taken without derates at 22,053 register and SRAM clock
pins of the three synchronous clocks, 7 min a corner. They are given in
the following table.

======  ============  =======  =============================  =======
Corner  Insertion ns  Skew ns  Skew without the top SRAMs ns  Verdict
======  ============  =======  =============================  =======
slow    4.755         1.236    0.495                          FAIL
typ     3.277         0.894    0.400                          reported
fast    2.435         0.692    0.346                          reported
======  ============  =======  =============================  =======

Insertion is within 5.1 ns, and skew misses the 0.7 ns limit at the slow
corner. The four 2048x64 SRAMs of the top take ``clk_div2`` at 3.520 to
3.624 ns, about 0.7 ns ahead of every other sink (4.260 to 4.755 ns).
Within each partition the three trees spread over 0.329 ns, and the four
partitions' mean arrivals lie within 0.166 ns of one another. ``clk_adc`` reaches
the top's registers at 1.11 ns and the partitions' at 2.92 to 3.03 ns,
``pclk`` 0.65 to 0.69 ns, and ``test_clk`` in ``shift`` 2.10 to 4.76 ns
over 24,069 sinks.

3.4 Edge relations
------------------

Every relation among the synchronous clocks is timed at its real edge
distance, which is the faster clock's period in every case: 7.2993 ns
whenever ``clk_core`` is one of the two, 14.5986 ns between ``clk_div2``
and ``clk_div4``, and the clock's own period between two registers of
one clock. No exception lies between their registers, and no
multicycle path is set. The reset ports' bounds (``rst_n`` at one
``clk_core`` period) are listed as port exceptions. The partition took
12 s (20 relations), the top 14 s (18 relations) and the flat design
5 min 30 s (154 relations, the copies' clocks counted apart).

3.5 Second routed top
---------------------

``make spef-channel spef-cell_search flat-timing`` on the final databases
of the top's second pass (commit 17ff385; the partition unchanged)::

    flat_timing func slow: PASS, setup 0.076 ns (TNS 0.000, 0 failing), hold 0.071 ns (TNS 0.000, 0 failing), 0 unconstrained, 368 s
    flat_timing func typ: PASS, setup 1.033 ns (TNS 0.000, 0 failing), hold 0.072 ns (TNS 0.000, 0 failing), 0 unconstrained, 387 s
    flat_timing func fast: PASS, setup 1.564 ns (TNS 0.000, 0 failing), hold 0.041 ns (TNS 0.000, 0 failing), 0 unconstrained, 433 s
    flat_timing shift slow: PASS, setup 9.761 ns (TNS 0.000, 0 failing), hold 0.071 ns (TNS 0.000, 0 failing), 0 unconstrained, 219 s
    flat_timing shift typ: PASS, setup 14.456 ns (TNS 0.000, 0 failing), hold 0.072 ns (TNS 0.000, 0 failing), 0 unconstrained, 236 s
    flat_timing shift fast: PASS, setup 17.261 ns (TNS 0.000, 0 failing), hold 0.009 ns (TNS 0.000, 0 failing), 0 unconstrained, 252 s

Every mode and corner passes. The tree builder's clone of the ``clk_adc``
mux is gone, so no register has two clocks, and the shift hold misses of
the first pass (-0.412 ns) are gone with the padded test inputs. Flat
setup at the slow corner (+0.076 ns) is 0.306 ns below the top's own
sign-off figure (+0.382 ns), which times the partitions by their views;
shift hold at the fast corner (+0.009 ns) is the thinnest margin.

``make clock-report`` on the same pair, die-wide over the sinks of the
three synchronous clocks at both levels::

    clock_report func slow: PASS, insertion 4.834 ns (limit 5.1), skew 0.679 ns (limit 0.7) over 22053 sinks, 282 s
    clock_report func typ: REPORTED, insertion 3.326 ns (limit 5.1), skew 0.482 ns (limit 0.7) over 22053 sinks, 287 s; the limits bind at the slow corner
    clock_report func fast: REPORTED, insertion 2.473 ns (limit 5.1), skew 0.373 ns (limit 0.7) over 22053 sinks, 261 s; the limits bind at the slow corner
    clock_report shift slow: REPORTED, no synchronous clock in shift, clocks test_clk, 219 s

The SRAM clock pins now on the target took the skew from 1.236 ns to
0.679 ns, 21 ps inside the limit; insertion is 0.266 ns inside its limit.
``make edge-report EDGE_STAGE=final`` passed at both levels (partition 20
relations, top 18, no exception between registers, no multicycle path),
and ``make edge-report-flat`` on the flat pair::

    edge_report flat func slow: PASS, 154 relations, 0 exceptions between registers, 0 multicycle paths, 288 s

3.6 Flat edge report in make signoff
------------------------------------

``make signoff`` runs ``make edge-report-flat`` among its own checks,
after ``flat-timing`` and ``clock-report``, which leave the flat SPEF of
the slow corner in ``FLAT_DIR``. Like the other steps, a failure sets
the target's failed flag, the later steps still run, and ``make
signoff`` fails at the end. For release 1.0 it had been run by hand
(runs/release_1_0.rst, Section 4).

The target was run once more on copies of release 1.0's final netlists
and slow SPEFs under the build folder (``TOP_SPEF_DIR``,
``CHANNEL_SPEF_DIR`` and ``FLAT_DIR`` moved there). It joined the flat
SPEF afresh and took 5 min 44 s, with 490 s of CPU on two threads::

    flat_spef: 199287 nets, 1064 boundary nets joined, 266 boundary nets in the partition, instances u_channel0 u_channel1 u_channel2 u_channel3
    edge_report flat func slow: PASS, 154 relations, 0 exceptions between registers, 0 multicycle paths, 344 s

Its report, ``edges_flat_func.txt``, equals release 1.0's byte for
byte. With the top's netlist folder missing it stopped with ``FAIL,
missing .../cell_search.v`` (exit 1, make exit 2), which the loop of
``make signoff`` takes as a failed step. ``make -n signoff`` on an empty
build folder listed the step between ``clock-report`` and
``edge-report``; ``make signoff`` itself was not run.

4. Flat and Partition Timing of the Scan Ports
=============================================

4.1 Figures before the fix
--------------------------

Flat timing on the fourth pass's final databases (``build/flat``, commit
fe8310a) gives ``func`` at the slow corner a worst setup slack of
+0.008 ns on ``u_channel3/clk_div4``, where the partition's sign-off run
at d1226e6 gives about +1.05 ns on ``clk_div4``. The worst endpoint of
every copy's ``clk_div4`` and ``clk_div2``, and of the partitions'
``clk_core`` registers, is the first flop of a scan chain, reached from a
scan input pin of the top. The following table gives the worst path of
each clock group of the flat run against the same endpoint at the
partition.

=========================  ===================  =========  ============
Flat group                 Startpoint           Flat ns    Partition ns
=========================  ===================  =========  ============
u_channel3/clk_div4        ``scan_in[18]``      +0.008     +1.050
u_channel0/clk_div4        ``scan_in[6]``       +0.162     +1.050
clk_core (u_channel3)      ``scan_in[16]``      +0.454     +1.744
u_channel3/clk_div2        ``scan_in[17]``      +0.578     +1.649
=========================  ===================  =========  ============

The partition figures are those of the sign-off run for ``clk_div4``
(``build/signoff-channel``) and of an OpenSTA session on the partition's
final netlist and SPEF with ``constraints/channel_func.sdc`` for the two
other chains (a session outside the flow, in ``build/r1``). That session gives the
``clk_div4`` path +1.119 ns, because sign-off extracts its own
parasitics.

The flat path, shortened to the cells where the two runs differ, is the
following::

    Startpoint: scan_in[18] (input port clocked by clk_core)
    Endpoint: u_channel3/u_halfband_decimator/delay_i[52]$_DFFE_PN0P_
      21.898   21.898   clock clk_core (rise edge)
       0.006    2.468 ^ u_channel0/clkbuf_0_clk_core/A (sg13g2_buf_16)
       0.002    4.781 ^ u_channel0/u_pss_correlator/low_word[34]$_DFFE_PN0P_/CLK
       3.650   30.329 ^ input external delay
       0.335   30.678 ^ input_scan_in_18_12040/X (sg13g2_buf_4)
       0.327   31.111 ^ wire8254/X (sg13g2_buf_8)
       0.062   31.173 ^ u_channel3/input_scan_in_2_13645/A (sg13g2_buf_4)
       0.409   31.582 ^ u_channel3/input_scan_in_2_13645/X (sg13g2_buf_4)
       0.059   32.029 ^ u_channel3/u_halfband_decimator/delay_i[52]$_DFFE_PN0P_/SCD
      29.197   29.197   clock u_channel3/clk_div4 (rise edge)
       0.005   31.391 ^ u_channel3/clkbuf_0_clk_core/A (sg13g2_buf_16)
       0.198   31.794 ^ u_channel3/u_clock_gates/u_gate_div4/u_cell/GCLK
       0.001   33.288 ^ u_channel3/u_halfband_decimator/delay_i[52]$_DFFE_PN0P_/CLK
      -0.876   32.412   clock uncertainty
       0.000   32.412   clock reconvergence pessimism
      -0.375   32.037   library setup time
                0.008   slack (MET)

The partition's sign-off run times the same endpoint from its own pin::

    Startpoint: scan_in[2] (input port clocked by clk_core)
    Endpoint: u_halfband_decimator/delay_i[52]$_DFFE_PN0P_
      21.8979  21.8979   clock clk_core (rise edge)
       0.0020   2.4440 ^ u_pss_correlator/sum_imag34[7]$_DFFE_PN0P_/CLK
       3.6500  27.9919 ^ input external delay
       0.0458  28.0377 ^ scan_in[2] (in)
       0.3612  28.3989 ^ input_scan_in_2_13645/X (sg13g2_buf_4)
       0.0658  28.8807 ^ u_halfband_decimator/delay_i[52]$_DFFE_PN0P_/SCD
      29.1972  29.1972   clock clk_div4 (rise edge)
       0.2004  29.6669 ^ u_clock_gates/u_gate_div4/u_cell/GCLK (sg13g2_slgcp_1)
       0.0005  31.1892 ^ u_halfband_decimator/delay_i[52]$_DFFE_PN0P_/CLK
      -0.8760  30.3132   clock uncertainty
      -0.3822  29.9310   library setup time
                1.0503   slack (MET)

4.2 Cause
---------

Both analyses time the partition's inside alike. From the partition's
``clk_core`` pin to the capture flop the flat clock path takes 1.897 ns
and the partition's own 1.913 ns, the data path after the partition's
input buffer takes 0.447 and 0.448 ns, and the worst paths between
registers are equal in both (+10.576 ns on ``clk_div4``, +3.931 ns on
``clk_div2``). The gate's enable has no arc to ``GCLK`` in the Liberty,
so the divided clocks' latency follows the gate's clock input in both
runs, and reconvergence pessimism is zero on a port path in both.

The difference lies in the port budget. ``channel_func.sdc`` gave the
partition's ``scan_in[2:0]`` and ``scan_out[2:0]`` the same 3.65 ns that
the top gives its own scan pins, as if a register of the top drove them.
They run straight from the top's pins on the north edge, so the top's
buffers and wire fell in neither share. The following table splits the
1.111 ns between the two OpenSTA sessions on the same SPEF.

=================================================================  =======
Part                                                               ns
=================================================================  =======
top buffers and wire from ``scan_in[18]`` to the partition pin     0.801
slower input buffer, 0.203 ns slew from the top's wire             0.070
5% derates on the top's trunk, late at the reference register      0.238
and early at the capture flop
total                                                              1.109
=================================================================  =======

Over the twelve scan inputs and twelve scan outputs of chains 0 to 2,
the flat slack is 0.38 to 1.39 ns below the partition's own. The flat
analysis is therefore the one that holds for these ports, and the
partition's own analysis was optimistic by up to 1.39 ns. The top's own
sign-off, which reads the partition by its timing view, gives the
``scan_in[18]`` path +0.907 ns, because the view counts the ``clk_div4``
flop from the ``clk_core`` pin and so takes ``clk_core``'s setup
uncertainty of 0.219 ns in place of 0.876 ns.

4.3 Fix
-------

``constraints/channel_func.sdc`` first gave ``scan_in[2:0]`` and
``scan_out[2:0]`` 5.1 ns instead of 3.65 ns: the top's half period and
1.45 ns for its buffers and wire, over the 1.39 ns measured. The flat
scripts and the SPEF join are unchanged, since the flat design never
reads the partition's port budgets. With that budget the partition's own
session on the same final netlist and SPEF gave the following.

============  ==========  ==========
Port          Before ns   After ns
============  ==========  ==========
scan_in[0]    +1.744      +0.294
scan_in[1]    +1.649      +0.199
scan_in[2]    +1.119      -0.331
scan_out[0]   +2.649      +1.199
scan_out[1]   +2.826      +1.376
scan_out[2]   +2.587      +1.137
============  ==========  ==========

The partition laid out again on this budget missed it on ``scan_in[2]``
by 0.394 ns once extracted at the slow corner. The path holds a
``sg13g2_dlygate4sd3_1`` of 0.655 ns, which hold repair in scan shift at
the fast corner puts ahead of the chain head, because the head is
clocked up to 0.3 ns after the register that the port budget counts from.
Two changes followed:

- Scan data is not sampled in ``func``, so the scan ports' budgets there
  only keep them constrained. The top's synchronous chains now take 40%
  of the ``clk_core`` period outside (2.92 ns), as every port does in
  ``shift``, and the partition's chain heads 4.37 ns with the top's
  1.45 ns.
- The partition's ``scan_in[2:0]`` have a minimum of 0.1 ns in both modes.
  On the fourth pass the top's buffers and wire ahead of them take 0.119 to
  0.404 ns at the fast corner (an OpenSTA session on the top's final
  database and SPEF). At 0 ns, a second layout put two delay cells on
  ``scan_in[2]`` and missed setup by 0.25 ns at global route.

After the fix, on the fifth pass's final databases (``make spef-channel
spef-cell_search flat-timing``, commit 9ef7c08), both analyses give the
following worst setup slack at the slow corner in ``func``:

=========================  ===========  ============================
Clock                      Flat ns      Partition's own ns
=========================  ===========  ============================
clk_div4 (u_channel3)      +0.746       +0.411 (``scan_in[2]``)
clk_div4 (u_channel0)      +0.764       +0.411
clk_div2 (u_channel3)      +1.033       +0.741
clk_core (whole die)       +1.069       +0.885
=========================  ===========  ============================

The partition's own run now bounds what the flat run sees in every
copy: its scan ports assume 1.45 ns for the top's share where the top
takes at most about 1.1 ns, and the difference of 0.3 ns is that margin.
The worst flat setup of the whole design is +0.658 ns on the top's
``clk_div2`` (it was +0.008 ns inside ``u_channel3``).

5. Bad Inputs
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

6. Not Checked
==============

Hold relations are not reported by the edge report, only setup. The
three corners use one set of wires, because the kit's rules have no
maximum and minimum RC model, so the fast corner's hold figures do not
include a minimum-RC extraction. ``constrain_partition`` restates the
partition's clock edges, uncertainties and FIFO bound instead of reading
``constraints/channel_func.sdc``, and would not follow a change there.
The edge report judges an exception between pins or cells, or one with
``-through`` alone, as reaching every clock, so it may fail on an
exception that does not touch these clocks.

The scan ports of Section 4 were compared at the slow corner only. In
``shift`` both levels still give the scan ports 16 ns each, so the top's
wire is counted at neither level. It was left, since flat setup in
``shift`` is +11.339 ns at the slow corner. The partition's timing view still counts
its divided-clock flops from the ``clk_core`` pin with ``clk_core``'s
setup uncertainty, so the top's own sign-off stays 0.657 ns optimistic
on a port path into a ``clk_div4`` flop, and only flat timing shows it.
