.. ============================================================================
.. integration.rst - notes for integrating the block into a SoC
.. ============================================================================

==========================
Integration of cell_search
==========================

1. Overview
===========

``cell_search`` is a hard block that searches four receive antennas for
the LTE primary synchronization signal. Four hardened partitions,
``u_channel0`` to ``u_channel3``, sit side by side along its south edge,
and the top's own logic and four SRAMs lie north of them. The SoC
connects four ADC sample streams with their clock, a core clock, an APB
bus, a report receiver, the test ports and one supply. The ports and
registers are specified in "Interface of cell_search", the behaviour in
"LTE Cell Searcher (cell_search)" and the block's own constraints in
"Timing Constraints". These notes give what the SoC must provide and can
expect at the block's boundary.

Design values are the specification's. Every figure measured on a layout
names the run that gave it. The figures are those of release 1.0.1,
built from commit 6a40c5d with an empty build folder by the steps of
``make signoff`` (record runs/release_1_0_1.rst), on release 1.0's
outline of Section 8.1 and pins. Release 1.0.2 (commit f98aed9, record
runs/release_1_0_2.rst) changes only the top's routed database, by two
ECO stages that add three clock pads at the partitions' clk_core pins
and ten hold cells behind the scan inputs. Its ports, pins, outline and
partition are release 1.0.1's, and the views of Section 12 were written
from its final databases. The top's figures of this document are
release 1.0.1's unless they name release 1.0.2; release 1.0.2 gives a
workload power of 173.13 mW and the same IR drop. Where a figure comes
from release 1.0 or an earlier pass, it says so.

2. Clocks
=========

2.1 Clock ports
---------------

The block takes three clocks and drives one. They are listed in the
following table.

=========  =========  ==========  ===================  ==============================
Port       Direction  Frequency   Source               Relation
=========  =========  ==========  ===================  ==============================
clk_core   in         137 MHz     SoC clock generator  root of clk_div2, clk_div4 and
                                                       rpt_clk, test_clk in scan shift
clk_adc    in         30.72 MHz   ADC, with the        asynchronous to the others
                                  samples
pclk       in         50 MHz      APB clock            asynchronous to the others
rpt_clk    out        68.5 MHz    clk_div2 forwarded   half of clk_core, made on the
                                                       block
=========  =========  ==========  ===================  ==============================

The block makes ``clk_div2`` and ``clk_div4`` itself by gating
``clk_core`` in five gate sets, so the SoC provides no divided clock. No
phase relation is assumed between ``clk_core``, ``clk_adc`` and ``pclk``.
The frequency ratio does matter. At 137 MHz the decimated samples reach
the correlators 68 or 72 ``clk_core`` cycles apart, and a hypothesis
takes 65, so ``clk_core`` must not run slower than 137 MHz while the ADC
delivers 30.72 Msps.

2.2 Insertion delay
-------------------

Every port budget of Section 7 counts from the clock edge as it reaches
the block's registers, which follow the edge at the port by the
insertion delays in the following table. They come from the hand-off run
on the release 1.0.1 build (``make handoff-sdc``), with the block's 5%
derates, in ns. For ``clk_core`` the top's registers are those of
``clk_core``, ``clk_div2`` and ``clk_div4``, and the mean is that of the
``clk_core`` registers. The partitions' registers are reached through the partition's
Liberty model, so their figures are estimates.

=========  ======  ======  =====  ===============  =====================
Port       Mode    Corner  Mean   Top registers    Partition registers
=========  ======  ======  =====  ===============  =====================
clk_core   func    slow    4.23   3.93 to 4.55     3.76 to 4.43
clk_core   func    typ     2.78   2.58 to 2.99     2.48 to 2.95
clk_core   func    fast    1.96   1.81 to 2.11     1.75 to 2.10
clk_adc    func    slow    2.77   2.63 to 2.91     2.53 to 2.74
clk_adc    func    typ     1.76   1.67 to 1.85     1.59 to 1.74
clk_adc    func    fast    1.21   1.15 to 1.28     1.07 to 1.19
pclk       func    slow    0.65   0.61 to 0.69     none
pclk       func    typ     0.41   0.38 to 0.44     none
pclk       func    fast    0.28   0.26 to 0.31     none
clk_core   shift   slow    4.27   3.93 to 4.55     3.76 to 4.43
clk_core   shift   typ     2.80   2.57 to 2.99     2.48 to 2.95
clk_core   shift   fast    1.97   1.79 to 2.11     1.71 to 2.10
=========  ======  ======  =====  ===============  =====================

In the same run ``rpt_clk`` leaves its port 4.03 to 4.46 ns after the
``clk_core`` edge at the slow corner, 2.64 to 2.91 ns at the typical
corner and 1.86 to 2.05 ns at the fast corner.

The SoC balances the clock of its own registers on each interface
against the mean at the corner: its APB registers on ``pclk``, and the
ADC's launch of the samples on ``clk_adc``. Where its clock arrives
earlier or later, the SoC times the difference with the hand-off model
and SDC, which carry the arrivals of each corner. No functional port is
timed against ``clk_core``, so the SoC's ``clk_core`` tree needs no
balance with the block's. The report stream counts from ``rpt_clk`` at
its pin, and the scan ports in shift count from ``test_clk`` at the
registers.

3. Resets
=========

3.1 Reset order
---------------

The three reset ports are asserted low. Assertion takes effect at once.
Release is synchronized inside the block and takes effect on the second
edge of the port's clock, so each clock must run for its reset to be
released. The resets can be asserted and released in any order, and each
can be asserted alone at any time. At power-on, the SoC holds all three
asserted until the clocks run and then releases them.

After ``rst_n`` the first ``clk_div2`` edge is the second ``clk_core``
edge after the synchronized core reset releases, and the ``clk_div2`` and
``clk_div4`` logic leaves reset 4 and 8 ``clk_core`` edges after the core
logic. For 4 to 7 ``pclk`` cycles after ``rst_n`` is released, an access
to a register behind the ``clk_div2`` crossing still ends with
``pslverr``, and an access that begins within 10 ``pclk`` cycles of that
release can take up to 12 wait states. Software that writes START right after reset reads
STATUS.busy and repeats a write that ended with ``pslverr``. A search
waits for its own history of samples, so START needs no other delay.

3.2 A reset of one domain alone
-------------------------------

No port accepts a transfer while the logic behind it is in reset. The
effect of each reset alone is given in the following table, and "LTE Cell
Searcher (cell_search)", Section 3.2, gives the full rules.

=========  ==================================================================
Reset      Effect when asserted alone
=========  ==================================================================
rst_n      Every clk_core, clk_div2 and clk_div4 register is reset. A running
           search ends without a report, ``rpt_valid`` falls and ``rpt_clk``
           stops. The FIFO write side is cleared and drops ADC samples until
           the read side has left reset. CONFIG keeps its value, and an APB
           access to a register behind the ``clk_div2`` crossing ends with
           ``pslverr`` and has no effect.
rst_adc_n  The clk_adc registers and both sides of every partition's FIFO
           are reset. A running search ends with STATUS.adc_reset set, and
           its report is streamed with the ``adc_reset`` flag and words 1 to
           28 at 0. Asserted after pass 2 has ended, or during the stream,
           it has no effect on the report.
presetn    The APB registers return to their reset values, and both sides of
           the APB handshake are cleared. A running search continues with
           the configuration that it took at START. No access is accepted.
=========  ==================================================================

While ``rst_n`` is asserted the divider counter is held, so ``rpt_clk``
stops low. After release, its first edge falls on a fixed ``clk_core``
edge. A START whose setup phase begins more than one ``pclk`` cycle before
``rst_adc_n`` is released ends at once with ``adc_reset``, and one that
begins more than 3 ``pclk`` cycles after the release runs; in between
either can happen.
A START write that ``presetn`` interrupts may or may not start a search,
once at most, with the CONFIG written before it.

4. ADC Interface
================

4.1 Samples
-----------

Each channel has 12-bit I, 12-bit Q and a valid, sampled on the rising
edge of ``clk_adc`` within the budget of Section 7. The ADC delivers one
valid sample per ``clk_adc`` cycle. The block combines the four channels
by sample number, so the four valid inputs must carry the same pattern.
Samples are dropped while ``rst_adc_n`` or ``rst_n`` is asserted, and
until the FIFO read side has left reset.

4.2 Sample zero
---------------

A search counts its samples from sample zero, the first valid sample
after the start reaches the ``clk_adc`` domain. The reported timing T is
a full-rate sample number counted from sample zero, modulo a half frame
of 153,600 samples. The start crosses two asynchronous boundaries, so
sample zero is the first valid sample taken on or after the fourth or
fifth ``clk_adc`` edge after the START write completes. After
``rst_adc_n`` the ``clk_adc`` side ignores start requests until the
``clk_div2`` side reports that it has cleared its own, so a START whose
setup phase begins less than 6 ``pclk`` cycles after the release can
take sample zero up to three ``clk_adc`` edges later.

To relate T to its own sample count, the SoC can hold every
``adcC_valid`` low from before the START write until some time after it
has completed, and then resume. Sample zero is then the first sample
that it sends. The testbench waits 10 us.

4.3 Search duration
-------------------

A search over N half frames reads 9,728 decimated samples of history,
N half frames of hypotheses and two prefix passes. The second pass
begins 10,256 positions after the accumulation and spans one half frame.
At 1.92 Msps this makes about 15.5 ms plus 5 ms for each half frame,
counted from sample zero to the report.

5. APB
======

The APB slave uses 32-bit data and a 12-bit byte address, with wait
states and error response. Its responses are given in the following
table.

========================================  =====================================
Access                                    Response
========================================  =====================================
ID, CONFIG                                no wait state
CONTROL, STATUS, HYPOTHESES, REPORT       7 to 9 ``pclk`` wait states for the
                                          ``clk_div2`` handshake, up to 12 for
                                          the first access after ``presetn``
                                          and for one that begins within 10
                                          ``pclk`` cycles of the release of
                                          ``rst_n``
any of those while ``rst_n`` is           ``pslverr`` at once, or within 4
asserted, or for 4 to 7 ``pclk``          ``pclk`` cycles of the assertion, no
cycles after its release                  effect
unknown address, or write to a read-only  ``pslverr``, reads 0, no effect
any access while ``presetn`` is asserted  not accepted
========================================  =====================================

A typical search writes CONFIG, then START in CONTROL, and polls
STATUS until ``busy`` is 0 and ``done`` is 1. The report can then be
read from REPORT[0] to REPORT[28].

6. Report Stream
================

Every search ends with a report of 29 words on ``rpt_data``, with
``rpt_last`` on the last word. The SoC takes ``rpt_data``, ``rpt_valid``
and ``rpt_last`` into registers clocked by ``rpt_clk`` and drives
``rpt_ready`` from registers on the same clock. In its constraints the
SoC defines ``rpt_clk`` as a clock on the block's output pin, from which
the stream's budgets count. It moves the words into its own clock domain
through an asynchronous FIFO or a handshake, because ``rpt_clk`` stops
while ``rst_n`` is asserted.

STATUS.busy stays 1 until the stream has ended, and START is ignored
while busy is 1. A SoC that reads reports only through APB therefore
ties ``rpt_ready`` high.

7. Port Timing
==============

7.1 Functional mode
-------------------

Each budget is the time that the SoC's side of a path takes outside the
block. An input's budget runs from the clock edge at the block's
registers (Section 2.2) until the data is stable at the pin. An output's
budget runs from the pin to the SoC's capture edge. The block keeps the
rest of the period less the setup uncertainty ("Timing Constraints",
Section 2.1). Minimum delays are 0 ns, so inputs and outputs alike hold
until the edge reaches the block's registers. For the report stream the
edge is that of ``rpt_clk`` at its pin. Every input, the clock ports
too, is assumed to be driven by ``sg13g2_buf_4``, and every output to
drive 20 fF. The budgets are given in the following table.

========================================  =======  ========  ======  ======
Ports                                     Dir      Clock     Max ns  Min ns
========================================  =======  ========  ======  ======
adcC_i, adcC_q, adcC_valid                in       clk_adc   14.6    0
rpt_ready                                 in       rpt_clk   7.3     0
rpt_data, rpt_valid, rpt_last             out      rpt_clk   7.3     0
paddr, psel, penable, pwrite, pwdata      in       pclk      9.0     0
prdata, pready, pslverr                   out      pclk      9.0     0
scan ports of the clk_core and clk_div2   in, out  clk_core  2.92    0
chains
scan ports of the clk_adc chains          in, out  clk_adc   16.28   0
scan_in[3], scan_out[3]                   in, out  pclk      10.0    0
========================================  =======  ========  ======  ======

Scan data is not sampled in ``func``, where ``test_mode`` and
``scan_en`` are held at 0, so the scan budgets in that mode only keep
the ports constrained. A SoC whose drivers are weaker or whose loads are
larger than assumed times its paths with the model, whose arcs take the
input transition and the output load.

7.2 Reset ports
---------------

``rst_n``, ``rst_adc_n`` and ``presetn`` are asynchronous. The block
bounds each from its pin to every register that it reaches, with no
clock latency counted, to one period of the fastest clock there:
7.2993 ns for ``rst_n`` and 14.5986 ns for ``rst_adc_n`` and
``presetn``. The bounds are met inside the block and ask nothing of the
SoC's timing. No timing model carries them (Section 12.2).

7.3 Scan shift
--------------

In ``shift`` every data port and every reset has 16 ns (40% of the
``test_clk`` period) outside, in and out, counted from ``test_clk`` at the
block's registers, with 0 ns minimum. ``clk_adc`` and ``pclk`` reach
nothing in shift and take the same budget only to be constrained.

8. Outline and Pins
===================

8.1 Outline
-----------

The die measures 5,135.04 um by 2,732.52 um (14,031,600 um2), with
partitions of 1,243.68 um by 1,865.64 um, as "LTE Cell Searcher
(cell_search)", Sections 7.2 and 7.4, derives them. The core lies 4.8 um
inside the west and east edges. The release 1.0.1 layout has these
dimensions in its hand-off LEF, as ``make handoff-readback`` reads it.

8.2 Signal pins
---------------

Every signal pin is one Metal2 shape of 0.20 um by 0.72 um on the die
edge, and the pins lie at least 0.96 um apart. The pins of the release
1.0 layout are given in the following table, counted by edge and layer
from its hand-off LEF; the fifth pass's database and LEF gave the same
table. The last column gives the span of each group along its edge,
measured from the west edge.

============================  ====  ==================================  =======  =====================
Ports                         Pins  Edge                                Layer    Span (um)
============================  ====  ==================================  =======  =====================
adc0_*                        25    south, under u_channel0             Metal2   776.1 to 1,007.6
adc1_*                        25    south, under u_channel1             Metal2   2,059.6 to 2,291.1
adc2_*                        25    south, under u_channel2             Metal2   3,343.1 to 3,574.7
adc3_*                        25    south, under u_channel3             Metal2   4,626.6 to 4,858.2
clk_adc, rst_adc_n            2     south, at the centre channel        Metal2   2,547.3 to 2,586.8
APB, pclk, presetn            83    north, west half of the gap         Metal2   1,846.5 to 2,567.6
                                    between the SRAM pairs
rpt_*                         36    north, among the APB pins           Metal2   1,893.5 to 2,550.3
test_mode, scan_en, scan_in,  42    north, east half of the gap         Metal2   2,568.4 to 3,425.9
scan_out
clk_core, rst_n               2     north, towards the northeast        Metal2   4,975.1 to 4,976.3
                                    corner
all signal pins               265   102 south, 163 north, none east     Metal2
                                    or west
============================  ====  ==================================  =======  =====================

The LEF gives the antenna gate and diffusion areas of every pin. Every
input reaches a port buffer and an ``sg13g2_antennanp`` diode. Inside the
block, each signal input of an SRAM or partition has a diode beside it,
as has each cell that an SRAM or partition output drives, so that a net
across a macro's edge meets the rule in the GDS, where the macro's own
wires and gates count too. The supply pins are given in Section 10.1.

9. Routing Layers
=================

The block's use of each layer, and what the SoC may route over the
block, are given in the following table.

==============  ============================  ==========================  ====================
Layer           Partitions                    Top, outside partitions     SoC over the block
==============  ============================  ==========================  ====================
Metal1          cell pins and rails           cell pins and rails         nothing
Metal2, Metal3  signals                       signals, Metal2 pins        nothing
and Metal4
Metal5          signals, straps across the    signals, supply grid        nothing
                SRAMs' supply pins
TopMetal1       supply stripes, which are     signals, supply grid        nothing
                the partition's supply pins
TopMetal2       not used                      VDD and VSS straps over     supply, joining
                                              the whole die               the straps
==============  ============================  ==========================  ====================

The LEF obstructs Metal1 to TopMetal1 over the whole core, so the SoC
routes no signal over the block. Its TopMetal2 carries only the straps
and has no obstruction between them. A SoC whose router uses TopMetal2
therefore places a routing blockage over the block on that layer,
because the block's timing assumed no signal there. The strips of 4.8 um
between the core and the west and east edges are not obstructed. On the
GDS of the fifth pass they hold only well and implant shapes.

10. Power and IR Drop
=====================

10.1 Supply
-----------

The block has one supply, ``VDD`` and ``VSS``, at 1.2 V. Its supply pins
are the top's TopMetal2 straps, 5 um wide, which run east to west across
the whole core, with ``VDD`` and ``VSS`` alternating 30 um apart. The
release 1.0.1 layout has 46 straps of each net in its hand-off LEF. The IR analysis
feeds every strap, so the SoC connects to every one.

10.2 Power at the workload
--------------------------

The power of the testbench's workload run, a sustained search over two
half frames, is given in the following table. It comes from the whole
sign-off runs of the release 1.0.1 build at the typical corner (1.2 V,
25 C), with the activity of the run on each level's final netlist. At
the top, each partition takes the figure of the partition's own run.

==================================================  ========
Part                                                Power mW
==================================================  ========
four partitions, 37.92 mW each                      151.69
top's standard cells and four SRAMs                 21.37
whole block                                         173.06
==================================================  ========

Leakage is about 0.06 mW of the whole. The activity comes from a simulation
without cell delays, so glitch power is left out. No other corner and no
other workload was analysed.

10.3 IR drop
------------

The specification limits the static IR drop to 3% of the supply (36 mV)
per rail, counted from the block's TopMetal2 pins. Because the drops of
the two levels add, it gives 1.5% (18 mV) to the partition and 1.5% to
the top. The SoC's grid up to the pins adds its own drop to the block's
in the same way, and the block's 3% leaves it no share, so the SoC
budgets its grid from its own limit less the block's 36 mV.

The drops of the release 1.0.1 build are given in the following table.
They come from ``make ir-drop`` on that build's final databases, with the power of Section 10.2 (both whole runs' instance
power) at the typical corner and 1.2 V. A node inside a partition drops
by the partition's own drop plus the top's drop at the partition's
supply pins. The die's worst node is the larger of that sum and the
top's worst node on its own grid, and the check judges it against the
36 mV.

=================================================  ======  ======  ======
Figure                                             Share   VDD mV  VSS mV
=================================================  ======  ======  ======
partition, worst node                              18 mV   1.40    3.43
top, at the partitions' supply pins                        0.14    0.17
top, worst node of its own grid                    18 mV   4.20    1.78
inside a partition, worst node                             1.54    3.60
die, worst node                                    36 mV   4.20    3.60
top's worst node plus the partition's worst node           5.60    5.21
=================================================  ======  ======  ======

The die's worst node lies on the top's own grid on ``VDD`` and inside a
partition on ``VSS``. The last row is only a bound, which no node
reaches. On these figures a
SoC that holds the block's cells to 3% of the supply, counted from its
own supply, would have 31.80 mV on ``VDD`` and 32.40 mV on ``VSS`` left
for its grid. A later layout may use the block's shares in full, so only
the specification's 36 mV can be relied on. Both analyses take the
supply pins as ideal, and the drop along a partition's TopMetal1 pins
between the straps that cross them is in neither.

11. Scan
========

11.1 Modes
----------

The block is constrained in the two modes in the following table.

=====  =========  =======  ==================================================
Mode   test_mode  scan_en  Clocks
=====  =========  =======  ==================================================
func   0          0        clk_core, clk_adc and pclk at their frequencies
shift  1          1        test_clk at 25 MHz on clk_core, dividers bypassed,
                           clk_adc and pclk unused
=====  =========  =======  ==================================================

In shift every clock gate is open, and the clock multiplexers put the
``clk_adc`` and ``pclk`` roots on ``clk_core``. The synchronized resets
follow their ports, so the tester holds ``rst_n``, ``rst_adc_n`` and
``presetn`` high. ``rpt_clk`` then carries ``test_clk``. A capture cycle,
with ``test_mode`` at 1 and ``scan_en`` at 0, is not a constrained mode.
``test_mode`` is held at 0 in functional operation. After scan, all three
resets are asserted before the block is used, because the registers hold
scan data, and the enable pipelines bring both dividers back in phase
with ``clk_core``.

11.2 Chains
-----------

Every register is a scan flop on one of 20 chains. Chain n runs from
``scan_in[n]`` to ``scan_out[n]``, and every chain shares ``scan_en``.
Each chain stays within one clock tree, and no chain ends on the first
stage of a synchronizer. The chains are given in the following table,
with their lengths on the final netlists of the release 1.0.1 build, which
``make sim-scan-shift`` traced and then shifted a pattern through, each
chain returning it after exactly its traced length. The top's few
``clk_div4`` flops are on its ``clk_core`` chain.

==========  ===========================  ===============  ======
Chain       Level                        Clock in func    Flops
==========  ===========================  ===============  ======
0           top                          clk_core         18
1           top                          clk_div2         3,226
2           top                          clk_adc          14
3           top                          pclk             94
4c + 4      u_channel c, c = 0 to 3      clk_core         1,152
4c + 5      u_channel c                  clk_div2         399
4c + 6      u_channel c                  clk_div4         3,154
4c + 7      u_channel c                  clk_adc          477
==========  ===========================  ===============  ======

All 24,053 scan flops are on chains. The longest chain, 3,199 flops,
takes 3,199 ``test_clk`` cycles to load, 128 us at 25 MHz.

12. Hand-off Views
==================

12.1 Views
----------

``make handoff`` writes the views of both levels into ``build/handoff``
from their final databases, which ``make channel-final`` and ``make
cell_search-final`` build, and reads each back in the tool that consumes
it. It runs the targets in the following table in order. CORNER is the
kit's name, ``slow_1p08V_125C``, ``typ_1p20V_25C`` or ``fast_1p32V_m40C``,
and LEVEL is ``cell_search`` or ``channel``.

=================  ===============================================  ====================
View               Files in build/handoff                           Make target
=================  ===============================================  ====================
LEF                lef/LEVEL.lef with antenna areas,                handoff-physical
                   lef/LEVEL_antenna.tsv
Netlist            netlist/LEVEL.v, and netlist/LEVEL.pg.v with     handoff-physical
                   supplies for LVS (the top's holds the channel
                   module)
GDS                gds/cell_search.gds with the partitions merged,  handoff-gds
                   gds/channel.gds
SPEF               spef/LEVEL_CORNER.spef                           handoff-spef
Liberty            lib/LEVEL_CORNER.lib (func),                     handoff-lib
                   lib/LEVEL_shift_CORNER.lib
Port timing        timing/ports_cell_search_*.tsv,                  handoff-ports
                   timing/clocks_cell_search_*.tsv
SDC                sdc/cell_search_func.sdc,                        handoff-sdc
                   sdc/cell_search_shift.sdc
Insertion delays   timing/cell_search_insertion.txt                 handoff-sdc
Read-back          readback/, one report for each check             handoff-readback
=================  ===============================================  ====================

The SoC integrates ``cell_search`` through its own views. The
partition's views describe the block inside it for an LVS or a flat
analysis at the SoC, and the block's own constraints, with its inner
clocks, are in ``constraints/``. The views of the release 1.0.1 build
were read back without a fault (runs/release_1_0_1.rst), and they are
drop-in for release 1.0's: the same outline, pins and view names. The
read-back also holds each level's LEF to release 1.0's outline and pins
(``make lef-check``, runs/lef_check.rst), so a later release that
passes it fits the same place in the SoC.

12.2 Timing model and constraints
---------------------------------

The Liberty models are nominal, because ``write_timing_model`` reads no
derate. The SoC puts the block's 5% derates on the instance
(``set_timing_derate -early 0.95`` and ``-late 1.05 -cell_delay``), which
covers the model's clock-to-output arcs. Its setup and hold arcs stay
nominal and can read optimistic by up to 5% of the path inside the block
and of the capture clock's latency.

The model's clock tree paths do not give the insertion delay. In the
hand-off run of the release 1.0.1 build they carry 1.66 to 4.10 ns for
``clk_core`` at the slow corner, against a mean of 4.23 ns in Section
2.2, and 1.16 to 1.23 ns at the typical corner, against 2.78 ns. Which
arc of the slow model carries the 4.10 ns was not traced. A clock
tree tool that balances the SoC against the model therefore balances it
to the wrong figure. The SoC takes the insertion delays from
Section 2.2 or from ``timing/cell_search_insertion.txt``. In the model
``rpt_clk`` is an arc from ``clk_core``.

The hand-off SDC counts each budget from the block's reference register
for that clock, whose arrival after the port it picks from a table of
the three corners by the variable ``cell_search_corner``. That variable
must be set to the kit's corner name before the file is read, and the
file stops with an error otherwise. A session with several corners
loaded cannot use the file, so each corner is timed in a session of its
own.

The reset bounds of Section 7.2 are set with ``set_max_delay
-ignore_clock_latency``, which no model carries. In the hand-off run of
the release 1.0 build the model read these ports 0.34 to 4.53 ns optimistic
against the block's own timing, so their timing is taken from the
block's sign-off and not from the model.

The kit characterizes its standard cells at the fast corner at -40 C and
its SRAMs at -55 C. The fast models (``fast_1p32V_m40C``) combine the two
and are labelled -40 C, so the SRAM arcs in them are those of -55 C.

12.3 Layout and LVS
-------------------

The kit's CDL of the SRAMs names bus pins ``A_ADDR<0>`` and supplies
``VDD!``, where the LVS netlists have ``A_ADDR[0]`` and the escaped
``\VDD!`` that the SRAMs' LEF gives. An LVS at the SoC maps one naming to
the other.

Sign-off ran DRC and LVS at each level. At the top the partitions and
SRAMs were black boxes and the kit's extra DRC rules were left out, and
the partition's own run checked those rules on its layout. No DRC or LVS
was run on the merged GDS as a whole.
