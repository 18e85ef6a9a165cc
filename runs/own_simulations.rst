.. ============================================================================
.. own_simulations.rst - reset, divider phase and scan shift simulations
.. ============================================================================

===============
Own Simulations
===============

1. Checks
=========

Three simulations cover targets of the specification (Section 12.5) that
``signoff`` does not measure. Each prints a final PASS or FAIL line and
exits non-zero on a failure, a missing tool or file, or a run that stops
early. They run outside CI, all with ``make own-sims`` or one at a time with
the targets in the following table.

==================  ===============================  ======================  ===========================
Check               Script                           Target                  Design and simulator
==================  ===============================  ======================  ===========================
Four-state reset    tests/sim/reset_known/run.sh     sim-reset-known         RTL, Icarus
Divider phase       tests/gate/divider_phase/run.sh  sim-divider-phase-rtl   RTL, Icarus
Divider phase       tests/gate/divider_phase/run.sh  sim-divider-phase-gate  both netlists, Icarus
Scan shift          tests/gate/scan_shift/run.sh     sim-scan-shift          both netlists, Verilator
==================  ===============================  ======================  ===========================

The netlists are written by ``tests/gate/write_netlist.tcl`` (OpenROAD
``read_db`` and ``write_verilog``) into ``build/h-sims/netlist``, the top
from ``build/cell_search/place.odb`` and the partition from
``build/channel/final/channel.odb`` when it exists, else from
``build/channel/place.odb``. Make writes them again when a database is
newer. The SRAMs use the kit's behavioural models
(``libs.ref/sg13g2_sram/verilog`` with ``FUNCTIONAL``) in every run, so no
SRAM pin is stubbed.

1.1 Four-state reset
--------------------

The testbench drives the RTL top in Icarus 13, which reads the RTL as
written, so no conversion is needed. Icarus leaves out the concurrent
assertions (``-gsupported-assertions``). The immediate ``$error``
assertions stay in, and any ``ERROR`` line fails the run.

The run applies all three resets at power-up and then, with a search
running, ``rst_adc_n`` alone (which ends the search and sends the 29-word
report), ``presetn`` alone, ``rst_n`` alone with a STATUS access inside
it, and all three together while a report streams. ADC samples arrive on
every ``clk_adc`` edge, the receiver holds ``rpt_ready`` low one cycle in
three, and every release is followed by an ID read in the first ``pclk``
cycle and by reads of both register domains. From 100 ns after the first
reset to the end, the outputs in the following table are checked at the
middle of every ``clk_core`` and ``pclk`` cycle. The script compares this
list with the output ports of ``rtl/top/cell_search.sv`` and fails if an
output is missing from it. The top has no status or interrupt output
besides APB.

==============================  ==========================================
Output                          Checked for X and Z
==============================  ==========================================
rpt_clk, rpt_valid, rpt_last    always
pready, pslverr, prdata         always
scan_out[19:0]                  always, test_mode = 0
rpt_data[31:0]                  while rpt_valid is high
==============================  ==========================================

1.2 Divider phase
-----------------

The testbench watches the ``GCLK`` pin of the three ``sg13g2_slgcp_1``
cells in each of the five gate sets (``u_clock_divider`` and
``u_clock_gates`` of ``u_channel0`` to ``u_channel3``). A quarter period
after each ``clk_core`` edge it takes the rises of each gate output since
the previous check. Every rise must fall at the time of the ``clk_core``
edge, at most one for each edge, and all five sets must agree. The
expected edges in each phase of the run are given in the following table,
counted from the release of ``rst_n`` or the fall of ``test_mode``.

=====================  ====================================================
Phase                  Expected
=====================  ====================================================
rst_n asserted         no clk_div2 or clk_div4 edge after the first edge
after rst_n            clk_div2 on edges 4, 6, 8 and on, clk_div4 on
                       edges 6, 10, 14 and on (Section 2.2)
scan shift             every gate passes every test_clk edge (40 ns)
after scan shift       edges 1 and 2 free, then clk_div2 on every second
                       edge and clk_div4 on every fourth, each on a
                       clk_div2 edge
=====================  ====================================================

The run resets at power-up and a second time, shifts 17, 18, 19, 20 and 64
edges of random scan data with no reset in between (so the exit lands at
every phase of the counter), and resets once more. In a netlist the top's
``clk_core`` chain holds 18 flops, so the 64-edge shift leaves every
divider flop holding scan data. The netlist runs use the kit's cell
models, copied by ``tests/gate/cell_models.sh`` with a 0.1 ns delay on
every flop and latch output. With zero delay, Icarus can update a flop
behind a few clock buffers before a flop ahead of them has taken its old
value.

1.3 Scan shift
--------------

``trace_chains.py`` follows each chain backwards from ``scan_out[n]``
through assigns, buffers, inverters, scan flops (``Q`` to ``SCD``) and the
partitions' own four chains until it reaches a port. A chain fails when it
ends anywhere but ``scan_in[n]``, holds no flop, or meets a constant or an
undriven net. The trace also fails when a scan flop lies on no chain. The
testbench then holds ``test_mode`` and ``scan_en`` at 1 and the resets
released, runs ``test_clk`` at 40 ns on ``clk_core``, and shifts random
bits into all 20 ``scan_in`` ports for the longest chain's length plus 64
edges. ``compare_shift.py`` checks that each ``scan_out`` gives back its
input after exactly the traced length, on every edge once the pattern has
filled the chain (65 bits or more a chain), and also prints the delay at
which the output matches.

Verilator runs it by default, with the cells from the kit's Liberty (Yosys
``read_liberty``) and the clock gate and clock multiplexer from
``tb/cell_models.sv``, since Liberty gives the clock gate no function.
``SIMULATOR=icarus`` runs the same netlists four-state with the kit's
Verilog models, which takes about 19 minutes.

2. Results
==========

Every run below passed. The netlists of the current design are the top's
placed database (``build/cell_search/place.odb``, before its clock tree)
and the routed partition (``build/channel/final/channel.odb``, with its
clock tree, hold buffers and fill cells). Earlier runs on the partition's
placed database and on its database after global route (``grt.odb``) are
listed as well. Run times are wall-clock, with the physical flow and
other simulations running beside them. The whole of ``make own-sims`` took
5 min 37 s at commit 5e5da00 on the current netlists, with the figures
of its three checks as in the first rows below.

========================  =========================  ==========  ==========================================
Check                     Netlists (top, partition)  Run time    Result
========================  =========================  ==========  ==========================================
Four-state reset          RTL                        2 s         PASS, 1,622 samples, 8.78 us simulated
Divider phase             RTL                        1 s         PASS, 470 edges checked in 5 sets
Divider phase             place, final               106 s       PASS, build 47 s, run 59 s
Scan shift, Verilator     place, final               226 s       PASS, 20 chains, 3,263 edges; trace 5 s,
                                                                 build 221 s, simulation under 1 s
Scan shift, Icarus        place, final               1,125 s     PASS, simulation 1,076 s, four-state
Divider phase             place, place               65 s        PASS
Divider phase             place, grt                 65 s        PASS
Scan shift, Verilator     place, place               188 s       PASS
Scan shift, Verilator     place, grt                 208 s       PASS
Scan shift, Icarus        scan stage, place          951 s       PASS
Scan shift, Icarus        place, grt                 1,069 s     PASS, simulation 1,038 s
========================  =========================  ==========  ==========================================

The chains traced from the current netlists are listed in the following
table. Each chain's first and last flop and its length agree with the
lines that ``stitch_chains`` printed when the stages placed each level.
Polarity is 0 on every chain.

=========================  ===================  =======  ===============================
Chains                     Level                Flops    Clock tree
=========================  ===================  =======  ===============================
0                          top                  18       clk_core and clk_div4
1                          top                  3,199    clk_div2
2                          top                  14       clk_adc
3                          top                  94       pclk
4, 8, 12, 16               partition, chain 0   1,152    clk_core
5, 9, 13, 17               partition, chain 1   399      clk_div2
6, 10, 14, 18              partition, chain 2   3,154    clk_div4
7, 11, 15, 19              partition, chain 3   477      clk_adc
all                                             24,053   3,325 at the top, 5,182 in each
                                                         partition
=========================  ===================  =======  ===============================

3. Bad Inputs
=============

Each check was run once on a bad input, given in the help of its script,
and failed as in the following table.

==================  ==========================================  ==============================================
Check               Bad input                                   Failure
==================  ==========================================  ==============================================
Four-state reset    copy of rtl/ without the reset of           rpt_last unknown from the first check,
                    rpt_last in report_stream                   323 errors
Divider phase       copy of rtl/ with clk_div4 decoded one      fails after every reset and every shift
                    edge early (phase == 2)
Divider phase       copy of rtl/ with the top's clk_div2 gate   fails in every shift
                    test enable tied low
Scan shift          top netlist with one SCD tied to 1'b0       trace fails, chain 2 broken
Scan shift          partition netlist with one SCE tied to      chains 4, 8, 12 and 16 fail, about 1,000
                    1'b0                                        mismatches each
==================  ==========================================  ==============================================

Four-state reset, ``rpt_last`` without reset::

    ERROR 102.200 ns, all resets from power-up: rpt_last unknown
    samples 1622, reports 1, errors 323
    FAIL reset_known: 323 errors

Divider phase, ``clk_div4`` one edge early::

    ERROR 85.775 ns, power-up reset, after release, edge 6: top: core 1 div2 1 div4 0, expected 1 1 1
    ERROR 90 in phase power-up reset, after release
    ERROR 10 in phase after shift of 17 edges
    FAIL divider_phase: 318 errors

Divider phase, ``clk_div2`` gate without test enable::

    ERROR 8 in phase shift of 17 edges
    ERROR 32 in phase shift of 64 edges
    FAIL divider_phase: 69 errors

Scan shift, one ``SCD`` tied low at the top::

    ERROR chain 2 broken: chain tied to 1'b0
    ERROR 24053 scan flops, 24039 on chains
    FAIL trace_chains

Scan shift, one ``SCE`` tied low in the partition::

    chain  4: length  1152, matched delay None, 2112 bits, 1060 mismatches, first at edge 1152
    chain  8: length  1152, matched delay None, 2112 bits, 1037 mismatches, first at edge 1154
    FAIL compare_shift: 4 chains

4. Routed Levels
================

``make own-sims`` was run again once both levels were routed (commit
553d0e0), with the netlists written from the top's final database (its
filled database, before the ECO stage) and from the partition's::

    PASS reset_known: 8 outputs known after every reset, 3 s
    PASS divider_phase: 5 gate sets in phase, build 0 s, run 2 s
    PASS divider_phase: 5 gate sets in phase, build 71 s, run 89 s
    PASS compare_shift: 20 chains over 3263 edges
    PASS scan_shift: 20 chains, 3263 edges in verilator; trace 10 s, build 364 s, simulation 0 s

The Icarus scan run was not repeated on the routed netlists.

On the second routed top (commit 17ff385, with its new clock tree and the
two ECO sessions), ``make own-sims`` passed again on the netlists of both
final databases::

    PASS reset_known: 8 outputs known after every reset, 1 s
    PASS divider_phase: 5 gate sets in phase, build 1 s, run 0 s
    PASS divider_phase: 5 gate sets in phase, build 42 s, run 48 s
    PASS compare_shift: 20 chains over 3263 edges
    PASS scan_shift: 20 chains, 3263 edges in verilator; trace 7 s, build 211 s, simulation 0 s

5. Not Covered
==============

All runs are
zero-delay, so "in phase" means the same simulation time, and the clock
tree's skew is left to timing. The four-state check applies each reset
alone to a design that has already been reset as a whole. A reset alone
from power-up leaves the other domains unknown by design and is not run.
The RTL has no scan chains, so its divider run keeps counting through the
shift and only the netlist run loads scan data into the divider. The
Verilator scan run is two-state, which the Icarus run on the same
netlists covers, and neither checks the capture cycle or the scan timing
at 25 MHz.
