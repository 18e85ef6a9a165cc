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

Sections 2 to 6 record the first pass (scripts of commit ec27e89).
Section 7 records the second pass, and Section 8 the ECO change made on
it, whose result is the measured top now.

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

7. Second Pass
==============

The top was routed again on the scripts of commit 17ff385 from its placed
database (the partition unchanged, its views current), by
``make cell_search-final``.

7.1 Clock trees
---------------

Each change answers a miss of the first pass:

- The clock muxes go beside their functional clock ports before the tree
  is built. The placer had put the ``clk_adc`` mux in the logic band, so
  the partitions' ``clk_adc`` pins were reached 4 mm round from the port
  at the south edge (4.1 ns after the tree, in a trial at this stage).
- The tree builder hung the ``clk_adc`` mux's test input on a branch that
  climbed to the logic band and fell 2.7 mm to the mux. It is fed from
  the trunk's root instead, through seven buffers along 1,388 um, and the
  buffer that fed only the mux is removed.
- The ``clk_adc`` branches at the mux output are balanced to each other,
  the partitions' pins counted with the partition's own 1.472 ns of
  ``clk_adc`` latency: the top's ``adc_start`` synchronizer had been
  clocked 2.3 ns before the partitions' registers that it feeds.
- Scan shift: with the muxes switched to their test input in the session,
  ``clk_core``'s arrivals are those of ``test_clk``, and each mux's test
  input is padded with ``sg13g2_dlygate4sd3_1`` cells until its registers
  reach the die-wide target (the first pass had ``pclk`` registers at
  0.7 ns and ``clk_adc`` registers at 1.2 ns against about 4.5 ns).
- Tree nets over the kit's fanout of 8 are split (``clkbuf_0_apb_clock``,
  16 loads, into two groups).
- ``test_mode`` is constant in both modes' constraints, so no repair saw
  it (slews of 4.3 ns on the first pass); it is repaired once in the tree
  stage with its case lifted (631 buffers for it and the other nets).
- The tree builder's mux clone is removed (commit 993e1f6) and the four
  SRAM clock pins are padded to the target (commit 2166130), both first
  routed in this pass.

Tree stage, placement parasitics, slow corner::

    clock mux u_adc_clock_mux/u_cell at (2538.2, 7.6) beside clk_adc
    clock mux u_apb_clock_mux/u_cell at (2016.0, 2714.0) beside pclk
    tree builder's delay buffers removed: 145
    u_adc_clock_mux/u_cell: test input from clkbuf_0_clk_core, 1388 um in 7 stages
    clkbuf_0_apb_clock: 16 loads split into 2 groups
    die-wide target 4.708 ns: partition pins 2.522 ns plus 2.186 ns inside, top registers 4.748 ns
    u_energy_accumulator/g_bank\[0\].u_sram/u_macro/A_CLK: 5 pads, 4.664 ns against 4.708 ns
    u_adc_clock_mux/u_cell branch wire11566: 17 pads, registers at 3.204 ns against 3.186 ns
    u_adc_clock_mux/u_cell in scan shift: 0 pads, registers at 5.143 ns against 4.708 ns
    u_apb_clock_mux/u_cell in scan shift: 4 pads, registers at 4.949 ns against 4.708 ns

The ``clk_adc`` registers stay 0.44 ns after the target in shift: their
branch to the partitions is the longer one and cannot be shortened by
padding.

7.2 ECO
-------

The ECO stage now repairs the routed database against its own extracted
parasitics, one corner a session: slow for electrical misses, then fast
for hold, each after an extraction of its source database in a session
of its own (``make cell_search-eco``). Three faults were met and fixed on
the way:

- an extraction in the ECO's own session reordered the routed wires, and
  the detailed router then stopped with ``DRT-1010`` (non-orthogonal
  wires on nets the ECO had not touched);
- ``sta::max_fanout_violation_count`` stopped with signal 11 on this
  database, so fanout is counted from the timer's report;
- the first two-session ECO left two antenna violations (ratios 310 and
  268 against 200) on rerouted nets, 4 load and 10 slew misses at
  sign-off's slow corner, which reads 1.12 times the extracted
  capacitance, and one hold miss of 0.012 ns at its fast corner (0.88
  times). The ECO now runs antenna rounds as the routing stage does,
  sizes up a buffer whose extracted load is over its limit, and adds 15
  points and 0.05 ns to its margins for sign-off's RC scaling.

ECO sessions of the final run (``build/logs`` of the run, excerpts)::

    fill to eco_slow, slow corner, before:  max slew misses: 4, capacitance 1, fanout 1
      place10467: sg13g2_buf_2 to sg13g2_buf_8 for its load
      Resized 11 instances. Inserted 20 buffers in 73 nets. Inserted 1 hold buffers.
      ECO: 33 new or changed cells, 76 nets routed again; 761, 202, 191, 0 markers; 8 antenna nets, then 0
    eco_slow to eco, fast corner, before:   max fanout misses: 1, worst hold slack -0.116 ns
      Inserted 4 buffers in 31 nets. Inserted 86 hold buffers.
      ECO: 90 new or changed cells, 176 nets routed again; 2 antenna nets, then 0
      after, own extraction:                max slew 0, capacitance 0, fanout 0, worst hold slack 0.080 ns

7.3 Results
-----------

Extracted, one corner a session (``make cell_search-route-timing``), worst
slack in ns:

==========  ========  ========  ========  ========  =====  ==========
Corner      clk_core  clk_div2  clk_div4  clk_adc   pclk   worst hold
==========  ========  ========  ========  ========  =====  ==========
slow        +0.549    +0.792    +4.547    +8.236    +5.90  +0.295
typical     +1.378    +3.300    +5.188    +10.607   +7.58  +0.153
fast        +1.887    +4.419    +5.561    +12.034   +8.55  +0.041
==========  ========  ========  ========  ========  =====  ==========

The stages of this pass, slow corner, functional mode:

============  ========  ========  ========  ===========================
Stage         WNS ns    Hold ns   Overflow  Notes
============  ========  ========  ========  ===========================
repair        +0.225    +0.122    n/m       after four repair sessions
global route  +0.347    +0.036    0         after repair on the routes
extracted     +0.549    +0.295    0         after both ECO sessions
============  ========  ========  ========  ===========================

Detailed routing ended with no markers and no antenna violation after
three rounds of diodes (13 nets after the first, 1 after the second);
the ECO's reroutes ended with none too. Cell area 456,340 um2, wire
length 3.88 m (1.53 m on Metal5, 4.5 mm on TopMetal1). The SRAM clock
pins' hold misses of the first ECO-less extraction (-0.181 ns at fast,
40 endpoints on the SRAMs' data pins, now that the SRAMs are clocked at
the target) are what the fast session repairs.

7.4 Sign-off
------------

``signoff run signoff/cell_search.toml --only timing,layout,power,ir -j 6
--out build/signoff-top-tl3`` on the final database::

    PASS  antenna placement parasitics corners routing constrained
          exceptions sdc grid macros
    OPEN  electrical   15 of 19 items passed, 201 s
            fail slew/func/slow_1p08V_125C: 5 pins over; worst u_energy_accumulator/g_bank[2].u_sram/u_macro/A_DIN[57] 0.6782 ns (at most 0.5952)
            fail capacitance/func/slow_1p08V_125C: 2 pins over; worst place10454/X 632.8 fF (at most 600), u_energy_accumulator/_4163_/Y 311.4 fF (at most 300)
    FAIL  slack        42 of 43 items passed (pending row with nothing to fail)
    FAIL  clocks       19 of 20 items passed (pending row with nothing to fail)
    FAIL  power        5 of 6 items passed (pending row with nothing to fail)
    FAIL  ir           2 of 3 items passed (pending row with nothing to fail)
    figures: cell_area_um2=4.5634e+05 wire_length_um=3.8825e+06 power_mw=174.39 setup_slack_ns=0.38216 hold_slack_ns=0.022009

Each FAIL but electrical is the tool's request to remove a pending row
whose miss is gone; the rows were removed. Figures of the run: setup
+0.382 ns (functional, slow), hold +0.022 ns (fast, both modes), port
skew in shift 0.187 ns (was 2.323), clock skew 0.299 ns, latency 4.727
ns, clock slew 75.6 ps, power 174.39 mW (each partition counted with the
38.01 mW of its own run), IR drop 0.899 mV (0.075%).

What is left, in ``signoff/pending``: 5 slew misses at the data pins of
SRAM ``g_bank[2]``, driven by ``sg13g2_o21ai_1`` gates (the kit's only
size of that cell), which the ECO's repair left at 0.61 ns on its own
extraction; and two loads 5% and 4% over at sign-off's 1.12 times the
extracted capacitance, under their limits on the ECO's extraction, where
the ECO sizes up only pins over the limit itself. The next ECO change is
to buffer such SRAM pins and to size up against the margin.

The logic group on the new netlist (``--only logic -j 2 --out
build/signoff-top-logic3``) passed: size, equivalence, RTL match,
structure and crossings (21,394 cells from synthesis). Its notes: the
comparison holds ``scan_en`` and ``test_mode`` at 0 and leaves the 20
``scan_out`` outputs out, and 1 of 11,484 compare points
(``u_apb_regs.request_address[5]``) rests on 20,000 random cycles rather
than a proof. ``--only decks`` (DRC and LVS) was started on the same
GDS; gate simulation, ``levels`` and the function group were not run on
this pass.

8. ECO on the Second Pass
=========================

The second pass was carried on from its filled database by
``make cell_search-final`` at commit 371f5eb; only the ECO stage changed,
so the stages up to fill were taken as built.

8.1 Change
----------

The ECO stage now plans its edits on the routed database's extraction,
before the incremental global route starts:

- every buffer or inverter whose load is within the ECO's margin of its
  limit (25%: the settings' 10 and 15 for sign-off's 1.12 times the
  capacitance) is sized four
  times stronger, not only those over the limit;
- every macro input whose slew is within the margin of its limit gets a
  ``sg13g2_buf_4`` beside its driver, which then drives only the buffer;
  a buffer or inverter driver is sized up instead. The SRAM data pins are
  driven by ``sg13g2_o21ai_1``, which the kit has in no stronger size, and
  ``repair_design`` left them: it sizes drivers and splits long wires,
  and a 2-pin net whose wire is short of its repeater length but whose
  driver is weak gets neither.

The list of pins comes from the timer's report of all pins by slack
(``report_check_types -max_count``), read whole; the stage stops if the
list is cut short or holds no pin.

ECO sessions (``build/logs`` of the run, excerpts)::

    fill to eco_slow, slow corner
      max capacitance: 39 of 25882 pins within 25% of their limit
      max slew: 79 of 90195 pins within 25% of their limit
      u_energy_accumulator/g_bank[2].u_sram/u_macro/A_DIN[57]: sg13g2_buf_4 behind u_energy_accumulator/_2587_ (sg13g2_o21ai_1) for 0.61 ns against 0.60
      ...
      before: max slew misses 4, capacitance 1, fanout 1, worst hold -0.087 ns
      ECO: 27 drivers sized up, 23 buffers ahead of macro pins
      Resized 11 instances. Inserted 15 buffers in 24 nets. Inserted 1 hold buffers.
      ECO: 77 new or changed cells, 164 nets routed again; 0 markers; 7 antenna nets, then 1, then 0
      after, the session's own extraction: max slew 2, capacitance 0, fanout 0, worst hold 0.081 ns
    eco_slow to eco, fast corner
      max capacitance: 13 of 25921 pins within 25% of their limit; max slew: 0 of 90286
      before: no electrical miss, worst hold -0.173 ns
      ECO: 1 drivers sized up, 0 buffers ahead of macro pins
      Inserted 96 hold buffers.
      ECO: 97 new or changed cells, 192 nets routed again; 0 markers; 2 antenna nets, then 0
      after, own extraction: max slew 0, capacitance 0, fanout 0, worst hold slack 0.081 ns

8.2 Results
-----------

Extracted, one corner a session (``make cell_search-route-timing``), worst
slack in ns:

==========  ========  ========  ========  ========  =====  ==========
Corner      clk_core  clk_div2  clk_div4  clk_adc   pclk   worst hold
==========  ========  ========  ========  ========  =====  ==========
slow        +0.538    +1.002    +4.545    +8.248    +5.90  +0.294
typical     +1.371    +3.291    +5.186    +10.615   +7.58  +0.153
fast        +1.881    +4.413    +5.560    +12.038   +8.55  +0.079
==========  ========  ========  ========  ========  =====  ==========

The worst SRAM data pin's slew at the slow corner is now 0.46 ns against
0.595 (``A_DIN[8]`` of ``g_bank[2]``); the buffered ``A_DIN[57]`` was
0.61. Cell area 456,924 um2, wire length 3.88 m, 0 router markers.

8.3 Sign-off
------------

``signoff run signoff/cell_search.toml --only timing,layout,power,ir -j 5
--out build/signoff-top-tl4`` on the final database::

    PASS  antenna placement grid electrical parasitics slack corners
          routing macros constrained clocks exceptions sdc
    ERROR power, ir   macro.report: there is no file build/signoff-channel/report.json
    figures: cell_area_um2=4.5692e+05 wire_length_um=3.8821e+06 setup_slack_ns=0.36987 hold_slack_ns=0.049149

The electrical group passes (19 of 19 items with the pending row
removed). Setup +0.370 ns (functional, slow), hold +0.049 ns (fast, both
modes), port skew in shift 0.187 ns, clock skew 0.298 ns, latency 4.728
ns, clock slew 75.6 ps. Power and IR did not run: the partition's whole
run was writing ``build/signoff-channel`` again at the time, for the
top's ``levels``.

Own checks on the new top (with the partition unchanged):

- ``make flat-timing``: PASS in every mode and corner; setup +0.053 ns
  (func, slow), hold +0.050 ns (func, fast) and +0.008 ns (shift, fast),
  0 unconstrained.
- ``make clock-report``: func slow insertion 4.833 ns, skew 0.677 ns over
  22,053 sinks, PASS.
- ``make own-sims``: four-state reset, divider phase (RTL and netlists)
  and scan shift through 20 chains, PASS.
- ``make edge-report EDGE_STAGE=final``: channel 20, top 18 relations,
  PASS. ``make floorplan-report``: PASS.

8.4 Gate simulation
-------------------

``signoff run signoff/cell_search.toml --only gatesim -j 3 --out
build/signoff-top-gatesim``, the first top gate simulation, failed: 0 of
24 items, every run stopping on an assertion inside a partition, which
runs there as its RTL::

    fail synth/test=workload fails from seed2: %Error: lag_correlator.sv:114: Assertion failed in cell_search_tb.dut.u_u_channel0.u_lag_correlator
    fail final/test=workload fails from seed1, seed2: %Error: window_buffer.sv:70: Assertion failed in cell_search_tb.dut.u_u_channel2.u_window_buffer
    fail final/test=divider fails from seed1, seed2, seed3, ones: (the same assertion)

A rebuild of those two benches with value dumps (Verilator ``--trace``,
the tool's own command lines, the run repeated with its seed) shows the
cause:

- The partition's resets come from the top's reset synchronizers, whose
  outputs start random. Where one starts at 0, the bench's reset edge at
  1 ns leaves it at 0, so no falling edge reaches the partition, and its
  retiming flops (``core_reset_q``, ``div2_reset_q``, ``div4_reset_q``)
  and the registers behind them keep their random start until a clock
  edge takes their reset branch. The divided clocks are gated off while
  the top is in reset, so in the ``clk_div2`` domain that edge is the
  first one after release.
- files.synth, seed 2: ``rst_div2_n`` and ``div2_reset_q`` start at 0 in
  every partition; at the first ``clk_div2`` edge after release (271 ns)
  ``lag_correlator`` is still in its random start (``step`` = 1,
  ``sample_new`` = 1), and its assertion, in a block with no reset, fires
  in the same edge that resets ``step``.
- Final netlist, seed 1: ``rst_core_n`` starts at 0 and ``core_reset_q``
  at 1 in three partitions, so ``window_buffer``'s reset has not acted
  when its assertion, in the reset block's else arm, is evaluated at
  1 ns; the first ``clk_core`` edge (1.3 ns) would reset it.

In silicon the asynchronous reset acts on its level and none of this
occurs; the two assertions check state that no reset has yet reached.

A second fault shows on the final netlist only, in ``divider`` from every
start (seeds 1 to 3 and all ones): ``ERROR divider at 6.549 us: rpt_last
is 1 on report word 1``. The run enters scan shift and leaves it without
a reset; in the final netlist the chains load every register in shift,
the report stream's included, and the bench went on judging its words.
The synthesized netlist has no chains, so it passed there. The bench is
wrong here, not the design: after shift without a reset the registers
hold what the chains shifted in.

Fixes, checked against the same two netlists (the partitions as RTL, as
the tool runs them), by the tool's own build command lines with the
fixed sources put in and every run repeated with its seed (12 runs, 4
starts, both netlists, 96 runs): all 96 end BENCH PASS.

- ``window_buffer`` and ``lag_correlator``: each assertion counts from the
  first reset that reaches its block, by a one-bit flag set by that
  reset, with an initial value of 0 (``lag_correlator``'s also holds off
  while its reset is low).
- The bench judges no report word from the entry into scan shift until
  the next reset of the core.

Both fixes are commit 615c632 on branch ``gatesim-fix``; the function
groups pass on it at both levels (``signoff run ... --only
lock,design,bench,coverage,mutants -j 2``: channel design, bench 11 of 11,
coverage, mutants; top design, bench 17 of 17, coverage, mutants). The
flag is synthesized, though nothing reads it once the flow's
synthesis drops the assertions: the partition's netlist then changes
(38,040 cells against 38,011 in a trial, in modules the edit does not
touch), so the RTL fix calls for both levels to be laid out again. A
further weakness, found by reasoning and not seen with the tool's
starts: where a divided clock's retiming flop starts at 1 and its reset
port at 0, that domain is never reset in a zero-delay, two-state
simulation, since its clock is gated off during reset.

8.5 Antenna check with a stricter deck
--------------------------------------

The partition's abstract has no antenna values, so signoff's antenna
check leaves the nets into the partitions out (its note: "not checked,
for want of ANTENNAGATEAREA in the LEF: the inputs of channel"). The
kit's ``antenna.drc``, edited as the sign-off tool's notes give it (a
net's diode counts only where the layers evaluated reach it, and the
deck's separate test for a diode anywhere on the net is off), was run
once with KLayout on the top's
final GDS, which holds the four partitions' layout: 0 items in every
category (Ant.a to Ant.i, every metal and via). This copy of the deck was
not seen to fail on a bad input, so the result stands as an observation,
not as a check.

8.6 Whole top run
-----------------

``signoff run signoff/cell_search.toml --record -j 10 --out
build/signoff-cell_search``, after the partition's whole run at f050eed
(SIGNOFF PASS, 29 groups, ``build/signoff-channel``). Groups finished
when this record was written::

    PASS  lock design size equiv structure bench crossings coverage
          placement grid clocks constrained exceptions sdc power antenna
          routing macros ir rtl lvs mutants parasitics slack corners electrical
    OPEN  gatesim      0 of 24 items passed (pending row, Section 8.4)

Power 174.4 mW (the top's instances 22.36 mW in ``power/instances.tsv``,
and each partition counted with the 38.01 mW of its own run), IR drop
0.903 mV on VSS and 0.701 mV on VDD (0.08%). LVS: 11 of 11 items, the
partition and the SRAMs as black boxes checked in their own runs.

DRC was still running (two of its decks) when this was written, so
``levels`` and ``record`` had not been reached. Of the decks that had
ended, one reported an item: M4.d, Metal4 area at least 0.144 um2, on a
0.2 x 0.29 um polygon at (3643.58, 1882.715) in cell ``cell_search``. That
polygon is in the run's ``drc/checked.gds`` only, where the partition is
cut out: in the streamed GDS it is the Metal4 enclosure of a Via3 inside
``u_channel2`` at its ``energy_root25[3]`` pin, joined to a 17.9 um Metal4
wire of the partition::

    make drc-window
    min_area_window: PASS, 50/0 at (3643.68, 1882.86) in cell_search: 3.5860 um2 against 0.144
    (the same on build/signoff-cell_search/drc/checked.gds)
    min_area_window: FAIL, 50/0 at (3643.68, 1882.86) in cell_search: 0.0580 um2 against 0.144

The item has a ``tool:`` row in ``signoff/pending``, and ``make
drc-window`` (``flow/min_area_window.py``) stands in for it.

9. Third Pass, on the RTL of Commit 7d32f02
===========================================

The partition was rebuilt on the RTL of commit 7d32f02 (runs/channel_route.rst,
Section 11) and the top was laid out again on its new views with
``make cell_search-final THREADS=8``, on a new machine with an empty build
folder. The top's synthesis, floorplan, scan, grid and placement ran as
before; the clock tree met its die-wide target of 4.664 ns (partition pins
2.533 ns plus 2.131 ns inside, top registers 4.639 ns).

9.1 Global routing did not converge
-----------------------------------

The global route of the repaired database ran its 50 extra iterations
without removing the overflow, then turned off the non-default rule of
one clock net (``GRT-0273``) and started 50 more; each round took about
25 minutes, and 91 clock nets carry such a rule from the clock tree
builder. The run was stopped. Scratch runs on the same ``repair.odb``
(global route with ``-allow_congestion``, outside the flow) show why:

- After 5 iterations, with the non-default rules taken off: total
  overflow 1,699, 1,055 of it on Metal5 and 549 on Metal3, and global
  wire length 5.74 m. The congestion report lists 1,376 gcells; 96 of
  their overflow is vertical, the rest horizontal.
- 1,048 of those gcells have capacity (mostly 20 tracks), and they
  lie in the logic band between partitions and SRAMs where it meets the
  middle block: x 1,200 to 1,600 um and 3,400 to 4,200 um, y 1,800 to
  2,200 um. The other 328 have none: 11 nets driven through the
  partitions' blocked area at y 1,829 to 1,872 um, each for about 360 um.
- Of the nets listed in those gcells (a net counted once in each gcell)
  whose placed half-perimeter could be matched by name, 1,224 are
  shorter than 100 um and 8,422 longer (2,220 over 1 mm):
  the overflow is traffic across the band, the buses of the outer
  partitions and SRAM banks to the middle block, not local pin access.
  The placement's half-perimeter wire length is 4.50 m.
- The band's horizontal capacity is Metal3 and Metal5 alone: the
  partitions' abstracts block Metal1 to TopMetal1 over their outline, and
  the SRAMs block Metal1 to Metal4.

With Metal3's adjustment at 0.35 (no non-default rules) the same route
ended with 4 gcells over after 50 iterations. The settings
(``flow/cell_search/routing_settings.tcl``) now keep 35% of Metal3 and 10%
of Metal5 (were 50% and 15%); every earlier detailed route of this level
had ended with 0 markers. With them, and the non-default rules kept, the
scratch route and then the flow's own ended with 0 overflow after 50
iterations, at 6.27 m of global wire.

9.2 Timing at global route
--------------------------

The change of settings reran the clock tree and repair stages: their
logs match the first attempt's line for line (pads, resizing, buffers).
Repair on the global routes then found 147 slew and 169 capacitance
misses and inserted 235 buffers. Slow corner, functional mode, after repair on the global
routes (``build/cell_search/grt_setup.txt``, ``grt_hold.txt``)::

    clock        worst_ns   total_ns  failing      (setup)
    clk_adc         9.118      0.000        0
    clk_core       -0.273     -0.273        1
    clk_div2       -1.377     -9.298       22
    clk_div4        4.730      0.000        0
    clock        worst_ns   total_ns  failing      (hold)
    clk_div2       -0.370     -5.317       31

The second pass had +0.347 ns and +0.036 ns here. The worst setup path
runs from SRAM ``g_bank[1]``'s ``A_DOUT[2]`` through a ``sg13g2_buf_2``
that drives 0.560 pF at 1.467 ns slew, and the ``clk_core`` miss is
``scan_in[5]`` to ``u_channel0`` through a ``sg13g2_buf_8`` driving
0.606 pF: both are long detoured wires that the repair on global routes
left. The hold misses are at SRAM ``g_bank[1]``'s data pins, whose clock
arrives at 5.114 ns against 4.12 ns at the flops that feed them. The
detours of 9.1 cost this: 6.27 m of global wire against 3.88 m routed in
the second pass.

9.3 Detailed routing and ECO
----------------------------

Detailed routing ran on in the same make run: 16,764 markers after the
first pass, 410, 289, 2 and then 0; after three rounds of diodes the
antenna check found none. The ECO stage then ran its two sessions:

- slow: 52 drivers sized up, 33 buffers and 33 hold buffers, 121 cells
  changed and 240 nets routed again;
- fast: 5 drivers sized up, 137 cells changed and 254 nets routed again.

Extracted slow-corner setup of that final database: ``clk_div2`` -0.789
ns (34 endpoints), ``clk_core`` +0.216 ns. The worst path runs from SRAM
``g_bank[1]`` (clock at 5.273 ns against 4.219 ns at the capturing flop)
through a ``sg13g2_buf_2`` whose detoured wire takes 2.1 ns.

The ECO stage (``flow/cell_search/eco.tcl``) now also repairs setup in
its slow session, with ``repair_timing -setup`` and a margin of 0.2 ns
for sign-off's 1.12 times the capacitance, before the hold repair. That
was run from the same filled database in a second build folder (only the
two ECO sessions and the final stage ran again):

- slow: 52 drivers sized up and 33 buffers as before; setup repair found
  39 endpoints and ended at +0.203 ns on its own view (23 cells sized
  up, 2 pin swaps); 33 hold buffers; 141 cells changed, 283 nets routed
  again, 0 markers after four passes, 0 antenna nets;
- fast: 6 drivers sized up; 137 cells changed, 256 nets routed again.

Extracted, one corner a session (``make cell_search-route-timing``):

==========  ========  ========  ========  ========  ==========
Corner      clk_core  clk_div2  clk_div4  clk_adc   worst hold
==========  ========  ========  ========  ========  ==========
slow        +0.217    -0.351    +4.715    +9.015    +0.238
typical     n/m       n/m       n/m       n/m       +0.185
fast        n/m       n/m       n/m       n/m       +0.072
==========  ========  ========  ========  ========  ==========

(12 ``clk_div2`` endpoints miss at the slow corner; n/m: not read for
this record.) The layout picture below is this database's placement
density.

9.4 Sign-off
------------

The whole run ``signoff run signoff/cell_search.toml --record -j 10 --out
build/signoff-cell_search`` was started on the final database of 9.3
before the ECO's setup repair. Its groups that had ended when this was
written::

    PASS  lock design size equiv structure placement antenna parasitics
          corners grid bench routing coverage macros constrained clocks
          exceptions sdc power
    PASS  gatesim      24 of 24 items passed, 2423 s
    FAIL  crossings    13 of 14 items passed, 92 s
            fail synchroniser/u_search_control.adc_start_request: ... stage 3 of 4
            (u_adc_start_sync.u_request_sync.sync_stage[2]) must feed one flip-flop of
            its own clock and nothing else, and feeds scan_out[2], u_adc_start_sync.u_request_sync.sync_stage[3]
    FAIL  electrical   9 of 19 items passed, 505 s
            fail slew/func/slow_1p08V_125C: 7 pins over; worst antenna_partition_135/A 3.647 ns (at most 2.507)
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_search_control/ctl_cp_position[9]$_DFFE_PN0P_/Q 926.6 fF (at most 600)
    FAIL  slack        41 of 42 items passed, 508 s
            fail setup/func/slow_1p08V_125C: -1.8206 ns (at least 0), u_apb_regs/u_apb_reset/u_local/sync_stage[1]$_DFF_PN1_/Q
            to u_report_stream/rpt_data[6]$_DFFE_PN0P_/D; 82 of 7295 endpoints miss, by 54.59 ns in all

The rest of the run::

    PASS  gatesim      24 of 24 items passed, 2423 s
    PASS  ir           2 of 2 items passed, 3112 s
    PASS  rtl          7 of 7 items passed, 3494 s
    PASS  lvs          11 of 11 items passed, 3777 s
    PASS  mutants      2 of 2 items passed, 4282 s
    PASS  drc          3 of 3 items passed, 4625 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        1 of 1 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: synth_cells=21394 cell_area_um2=4.725e+05 wire_length_um=5.2696e+06 power_mw=177.52
             setup_slack_ns=-1.8206 hold_slack_ns=0.043802
    SIGNOFF FAIL cell_search (not signed off): 27 passed; failed: crossings, slack, electrical

IR drop 0.962 mV (0.08%); clock skew 0.439 ns, port skew in shift 0.291
ns, latency 4.591 ns. The gate simulation passes every run from every
start on both top netlists, with the RTL of 7d32f02 in the partitions:
the cause of Section 8.4 is gone. DRC and LVS pass on this GDS with the
partition and SRAMs as black boxes (the partition's own run passed
both). Routed wire 5.27 m, 1.92 m of it on Metal3 and 1.74 m on Metal5
(3.88 m on the second pass). ``runs/signoff.csv`` holds this run's
figures, as its ``--record`` wrote them.

On the database with the ECO's setup repair, ``signoff run
signoff/cell_search.toml --only timing -j 4 --out
build/signoff-top-timing`` (second build folder)::

    PASS  parasitics corners
    FAIL  electrical   11 of 19 items passed
            fail slew/func/slow_1p08V_125C: 7 pins over; worst antenna_partition_135/A 3.55 ns (at most 2.507), ANTENNA_9/A 2.778 ns
            fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_search_control/ctl_cp_position[9]$_DFFE_PN0P_/Q 899.9 fF (at most 600)
    FAIL  slack        41 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.77673 ns (at least 0), rpt_ready to u_search_control/lag_shift[1]$_DFFE_PN0P_/D;
            39 of 7295 endpoints miss, by 14.58 ns in all
    figures: setup_slack_ns=-0.77673 hold_slack_ns=0.045399 clock_skew_ns=0.439 port_skew_ns=0.288 clock_latency_ns=4.593

Hold passes in both modes at every corner (+0.045 ns at fast). The
misses and their causes, as read from the reports:

- Setup: the worst path enters at ``rpt_ready`` and passes four
  ``sg13g2_dlygate4sd3_1`` (2.4 ns) that hold repair at the fast corner
  placed, then nets of ``u_search_control`` driven by ``sg13g2_buf_1``
  and ``sg13g2_nor2b_1`` at slews of 1.0 to 1.5 ns. Each ECO session
  repairs one corner, so the fast session's hold cells are not held to
  slow-corner setup.
- Electrical: six of the seven slew misses and the load miss are one
  net, ``coarse_index[5]``, driven by the ``Q`` of
  ``u_search_control/ctl_cp_position[9]`` (``sg13g2_sdfrbpq_2``) to the
  partitions' inputs, among them the diode ``antenna_partition_135``.
  It is one of the 11 nets that the non-converging global route of 9.1
  drove through a partition's blocked area. The ECO sizes up only
  buffers and inverters and places buffers only ahead of macro inputs,
  so a flip-flop's long net is left. The seventh is
  ``u_energy_accumulator/place9399/A``, on a net driven by a
  ``sg13g2_nand2_2``.
- Crossings: the chain stitching keeps a synchronizer's first stage off
  a chain's end (``flow/scan_chains.tcl``); the tool allows no stage but
  the last to feed anything else, and this pass's placement put the
  third stage at a chain's end. Fixing the rule changes a stage input of
  both levels.
- Behind the first two, the detours of 9.1: the band's horizontal
  capacity at its two junctions with the middle block.

``make spef-cell_search clock-report`` on the same database (second
build folder)::

    clock clk_core at u_channel2     1153     4.350     4.473     4.545     0.196
    clock clk_core at u_channel3     1153     4.763     4.886     4.959     0.196
    earliest sink  4.123 ns  u_channel2/u_cp_correlator/old_word[11]$_DFFE_PN0P_/CLK
    latest sink    5.025 ns  u_energy_accumulator/g_bank[1].u_sram/u_macro/A_CLK
    clock_report func slow: FAIL, insertion 5.025 ns (limit 5.1), skew 0.902 ns (limit 0.7) over 22053 sinks, 440 s

At the typical and fast corners, where the limits do not bind, it
reported insertion 3.528 / 2.677 ns and skew 0.710 / 0.618 ns. The
die-wide skew fails (0.677 ns on the second pass). The partitions'
clock pins were within 0.065 ns of each other at the tree (2.502 to
2.567 ns) and are 0.41 ns apart on the routed database, and SRAM
``g_bank[1]``'s clock pin, padded to the target at the tree, arrives
0.36 ns after it; both are routed clock branches that the tree's
estimates did not see. The partition's own spread (0.422 ns, against
0.329 ns on the second pass) adds to it.

``make flat-timing`` on the same database, both levels' final netlists
and extractions::

    flat_timing func slow: FAIL, setup -0.818 ns (TNS -3.145, 14 failing), hold 0.056 ns (TNS 0.000, 0 failing), 0 unconstrained, 237 s
    flat_timing func typ: PASS, setup 0.301 ns (TNS 0.000, 0 failing), hold 0.049 ns (TNS 0.000, 0 failing), 0 unconstrained, 266 s
    flat_timing func fast: PASS, setup 0.971 ns (TNS 0.000, 0 failing), hold 0.027 ns (TNS 0.000, 0 failing), 0 unconstrained, 301 s
    flat_timing shift slow: PASS, setup 10.416 ns (TNS 0.000, 0 failing), hold 0.056 ns (TNS 0.000, 0 failing), 0 unconstrained, 201 s
    flat_timing shift typ: PASS, setup 14.920 ns (TNS 0.000, 0 failing), hold 0.048 ns (TNS 0.000, 0 failing), 0 unconstrained, 185 s
    flat_timing shift fast: PASS, setup 17.633 ns (TNS 0.000, 0 failing), hold 0.027 ns (TNS 0.000, 0 failing), 0 unconstrained, 208 s

The edge and floorplan reports, IR drop and the gate-level simulations
of ``make own-sims`` were not run on this pass.

9.5 What is next
----------------

- Scan stitching: no synchronizer stage but the last ends a chain. This
  is now in ``flow/scan_chains.tcl`` (``is_inner_sync_stage``: a
  ``sync_stage[k]`` whose ``sync_stage[k+1]`` exists). On the top's
  final database it marks stages 0 to 2 of the 4-stage
  ``u_adc_start_sync/u_request_sync`` and leaves stage 3. The
  partition's floorplan, scan, grid and placement stages, run again with
  it in a second build folder, came out byte for byte the same as the
  signed-off partition's, so its chains do not change. The top's layout
  with it has not been built: the third pass's figures are of the rule
  before it.
- ECO: setup checked after the hold repair at the fast corner, and a
  buffer after any driver that cannot be sized up when its load or slew
  is over the margin.
- The band's through traffic: the partitions' north pins all lie in each
  partition's east strip, so the buses of ``u_channel0``,
  ``u_channel2`` and ``u_channel3`` and of the outer SRAM banks cross
  the junctions. Nothing was changed here yet.
- The clock branches to the partitions and SRAMs balanced on routed
  wires, not on the tree's estimates.
- The whole top run on the database with the ECO's setup repair, and the
  own checks on this pass.

.. image:: cell_search_route.png
