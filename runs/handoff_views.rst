.. ============================================================================
.. handoff_views.rst - hand-off views of both levels and their read-back
.. ============================================================================

=====================
Hand-off Views
=====================

1. Views
========

``make handoff`` writes the views of ``cell_search`` and ``channel`` into
``build/handoff`` from the final databases of both levels. Sections 2
to 6 give the figures of its first run, on the databases of the fourth
pass (commit ``fe8310a``), with the hand-off scripts on top of commit
``d07d28e``; Section 7 gives its run on the fifth pass, and Section 8
its run on the release 1.0 build.

The views are listed in the following table.

=========  ================================================  ==============================
View       Files in build/handoff                            Written by
=========  ================================================  ==============================
GDS        gds/cell_search.gds (partitions merged),          flow/gds.sh, copied
           gds/channel.gds
LEF        lef/cell_search.lef, lef/channel.lef,             flow/handoff/physical.tcl,
           lef/LEVEL_antenna.tsv                             flow/antenna_lef.tcl
Liberty    lib/LEVEL_CORNER.lib (func),                      flow/handoff/timing_model.tcl
           lib/LEVEL_shift_CORNER.lib
Netlist    netlist/LEVEL.v, netlist/LEVEL.pg.v (LVS, with    flow/handoff/physical.tcl
           supplies; the top's holds the channel module)
SPEF       spef/LEVEL_CORNER.spef                            flow/write_spef.tcl
SDC        sdc/cell_search_func.sdc,                         flow/handoff/write_sdc.tcl
           sdc/cell_search_shift.sdc
Timing     timing/cell_search_insertion.txt,                 flow/handoff/port_timing.tcl,
           timing/ports_*.tsv, timing/clocks_*.tsv           flow/handoff/insertion_table.tcl
=========  ================================================  ==============================

CORNER is the kit's name, ``slow_1p08V_125C``, ``typ_1p20V_25C`` or
``fast_1p32V_m40C``. The sessions on the databases run through
``flow/stage.sh``, so a rerun on unchanged databases and scripts only
copies the GDS, writes the SDC and reads the views back. On four threads
beside the layout runs, the whole target took 15 min 23 s with every step
run, 9 min 22 s after a change to the model script, and 2 min 2 s with
nothing changed.

2. How They Are Made
====================

2.1 Abstracts
-------------

``write_abstract_lef -bloat_occupied_layers`` gives each level's pins on
their edges and layers and obstructions over the whole outline. The
obstructions are clipped to the outline and kept on Metal1 to TopMetal1,
so the top's TopMetal2 carries only its ``VDD`` and ``VSS`` straps, which
are its supply pins. The partition's abstract is, apart from the antenna
lines, the same file as ``build/channel/abstract/channel.lef``, which the
top was built with.

``add_antenna_lef`` in ``flow/antenna_lef.tcl`` adds the antenna areas.
For each port it sums, over every instance pin on the port's net, the
``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` that the figure LEFs give (the
platform's cell LEF, the SRAM LEFs and, at the top, the partition's
hand-off LEF), and writes them on the pin's own layer. Every input of
both levels reaches a port buffer and an ``sg13g2_antennanp`` diode, so
it carries both areas (0.1092 um2 of gate and 2.0154 um2 of diffusion on
a data input). No signal port of the top reaches a partition pin
directly at this pass, so the partition's figures were read but not
needed.

2.2 Liberty models
------------------

Each model is written in a session of its own for one mode and corner,
from the final database and the hand-off SPEF of that corner, with the
level's SDC read without ``set_driving_cell``. The SDC is read before the
tree counts as built, so no budget names a reference pin, and the
generated clocks are then removed: ``write_timing_model`` keeps only
clocks on input ports, and OpenSTA crashed in
``ArrivalVisitor::enqueueRefPinInputDelays`` when a clock that a
reference-pin budget named was deleted. The divided registers then count
from the ``clk_core`` pin, and ``rpt_clk`` becomes an arc from
``clk_core`` (4.19 ns at the slow corner). The model's supply pins, which
it writes as signal inputs, are turned into ``pg_pin`` groups with a
``voltage_map``; the read-back found them as two faults before that.

In ``shift`` the partition has ``test_clk`` on both ``clk_core`` and
``clk_adc``. Its first model gave every output an arc from both pins
(358 each), and the top's model then timed the partition's scan outputs
from the later ``clk_adc`` pin, 0.48 ns optimistic for hold at the slow
corner. Each further port of such a clock now gets a clock of its own
with the same waveform, and the arcs split 303 to ``clk_core`` and 59 to
``clk_adc``.

2.3 Constraints at the ports
----------------------------

``write_sdc.tcl`` reads ``constraints/cell_search_MODE.sdc`` in OpenSTA
on the hand-off netlist, records every command instead of applying it,
and writes it again for the model. Clocks on ports, uncertainties of
those clocks, case analysis, the port environment and the exceptions on
ports are kept with the comments above them. The divided clocks, derates,
disabled arcs and the ten exceptions between clocks are inside the model
and left out. ``rpt_clk`` becomes a clock on its port with source
``clk_core`` and edges ``{1 2 5}``.

The block's budgets count from the register nearest each clock's mean
arrival, the late arrival for ``-max`` and the early one for ``-min``.
At the ports each budget therefore moves by that register's arrival at
the corner, which the file holds as a table and picks by the variable
``cell_search_corner``. Budgets on ``clk_div2`` move to ``clk_core``; the
ports whose registers run on a divided clock get a multicycle path of 2
(``rpt_*``, ``scan_in[1]``), and their ``-max`` budget takes the
0.219 ns of setup uncertainty that ``clk_core`` has less than
``clk_div2``.

3. Read-back
============

Each view was read once in the tool that consumes it. The results are
given in the following table.

==============================  ===========  =====================================================
View and check                  Tool         Result
==============================  ===========  =====================================================
LEF of both levels: pins match  OpenROAD     PASS; top 265 pins (102 south, 163 north), partition
the Liberty cell, sides and                  266 (28 south, 238 north), obstructions Metal1 to
layers, supply pins, antenna                 TopMetal1, every area read back as written
areas as OpenROAD writes back
GDS of both levels: top cell,   KLayout      PASS; 540,597 and 215,315 instances as in the
outline, instance count                      databases, 4 ``channel`` cells of 568,558 references
                                             as in channel.gds
Netlists and SPEF               OpenSTA      PASS; 27,909 and 43,569 cells linked without a
                                             warning, every driver with a load annotated at each
                                             corner (86 and 451 drivers have no load)
LVS netlists                    netgen       PASS with the kit's CDL; 70 and 30 SRAM pins are
                                             named otherwise in the SRAMs' CDL (section 5)
Liberty, LEF and SDC of the     OpenSTA,     wrapper timed at every mode and corner; OpenROAD
top in a wrapper                OpenROAD     and OpenSTA agree on all 265 ports (func, slow)
==============================  ===========  =====================================================

4. Port Slacks
==============

``compare_ports.tcl`` sets three figures side by side for every port,
mode and corner: the sign-off run in ``build/signoff-cell_search``, the
level itself on the hand-off SPEF with its own SDC
(``port_timing.tcl``), and the model in a wrapper with the hand-off SDC
and 5% derates on the instance. Sign-off lists one path an endpoint, so
its input figures are those of the endpoints whose worst path starts at
the port. At the typical corner, where sign-off extracts with the same
rules, the level's slack equals sign-off's on all 176 output checks; at
the slow and fast corners sign-off's wire models, about 11% either way,
move them by up to 0.165 ns. Sign-off's input figures at the typical
corner lie up to 0.039 ns lower, because it reads the partition's views
with their driving cells (section 5).

The model is held to the level's own figure by class of port, as the
following table gives the limits.

=========  ================  ========================================================
Class      Model minus       Reason
           level, ns
=========  ================  ========================================================
output     -0.10 to +0.10    an output on a port clock; the model's scalar clock tree
                             arcs leave out the slew at the clock port
forwarded  -0.40 to +0.10    an output on ``rpt_clk``; data and clock are separate
                             arcs, so the shared tree earns no pessimism credit
input      -0.10 to +0.10,   the model's setup and hold arcs are nominal, so it reads
           plus 5% of path   optimistic by up to 5% of the path inside and of the
           and latency       capture clock's latency
bounded    listed            ``rst_n``, ``rst_adc_n``, ``presetn``:
                             ``set_max_delay -ignore_clock_latency``, which no model
                             carries
=========  ================  ========================================================

The last run gave the following figures in ``func`` (worst slack of each
class in ns, and the model's range of difference).

=======  =====  =========  ==========  =======  =======  =================
Corner   Side   Class      Sign-off    Level    Model    Model minus level
=======  =====  =========  ==========  =======  =======  =================
slow     setup  output       1.024      1.139    1.205   +0.020 to +0.066
slow     setup  forwarded    5.134      5.248    4.985   -0.263 to -0.262
slow     setup  input        0.725      0.867    1.000   +0.053 to +0.222
slow     hold   output       0.812      0.773    0.755   -0.045 to -0.017
slow     hold   forwarded    0.429      0.393    0.131   -0.262 to -0.261
slow     hold   input        0.555      0.552    0.852   -0.024 to +0.300
typ      setup  output       1.858      1.857    1.881   +0.012 to +0.024
typ      hold   input        0.306      0.306    0.488   -0.020 to +0.182
fast     setup  output       2.358      2.295    2.298   +0.003 to +0.008
fast     hold   output       0.272      0.288    0.282   -0.007 to +0.004
fast     hold   forwarded    0.132      0.148    0.012   -0.137 to -0.136
fast     hold   input        0.166      0.166    0.286   -0.016 to +0.120
=======  =====  =========  ==========  =======  =======  =================

Every class of both modes at every corner came within its limit
(``readback/compare.txt``; ``shift`` outputs within +0.067 ns, inputs up
to +0.704 ns on ``rst_n``, whose reset path inside is the longest). The
check was seen to fail with limits of ±0.01 ns, on 20 classes. The
bounded ports read 0.30 to 4.28 ns optimistic in the model.

Two earlier runs of the comparison failed and led to fixes. The first
compared the first path that ``find_timing_paths`` returned, which is the
worst of one path group only; ``rst_adc_n`` in ``shift`` then read 4.30 ns
apart. The second left the ``clk_div2`` uncertainty out of the budgets
that move to ``clk_core``, 0.285 ns on ``scan_out[1]``.

5. Findings
===========

``write_timing_model`` reads no derate. A model written with the SDC's
derates and one written after ``unset_timing_derate`` were the same in
all 1,050 tables of the partition. The Liberty models are therefore
nominal, the hand-off SDC says so, and the SoC puts the 5% derates on the
instance. The partition's views in ``build/channel/abstract``, which the
top's sign-off reads, are nominal in the same way, so the top's sign-off
holds no OCV on the partition's setup and hold arcs; flat timing covers
them.

``flow/views.tcl`` keeps ``set_driving_cell`` on the partition's data
inputs. Against the hand-off model, which has none, its setup arcs are
0.021 to 0.149 ns larger and its hold arcs as much smaller at the slow
corner (up to 0.054 ns at the fast corner), since the driver's delay is
counted inside the arc and again by the top's own cells. The top's worst
hold on the hand-off partition models is +0.080 ns at the fast corner,
against +0.053 ns in sign-off on other wire models.

The model's clock tree path stops at the partition pins: 2.06 to
2.16 ns for ``clk_core`` at the slow corner, where the registers see
4.18 to 4.63 ns and the partitions' registers 4.02 to 4.77 ns. The
insertion delays that the SoC needs are in
``timing/cell_search_insertion.txt``; the ``func`` figures follow.

=========  ===========  ===========  ===========  =========================
Clock      slow, ns     typ, ns      fast, ns     Figure
=========  ===========  ===========  ===========  =========================
clk_core   4.41         2.98         2.18         mean of the top's registers
clk_adc    2.77         1.79         1.25         mean of the top's registers
pclk       0.65         0.42         0.29         mean of the top's registers
rpt_clk    4.19, 4.63   2.82, 3.12   2.06, 2.28   at its port, early and late
=========  ===========  ===========  ===========  =========================

The SRAMs' CDL names buses ``A_ADDR<0>`` and supplies ``VDD!``, where the
LVS netlists have ``A_ADDR[0]`` and the escaped ``\VDD!`` that their LEF
gives; an LVS at the SoC needs that mapping.

6. Not Checked
==============

No LVS or DRC was run on the GDS; the flow's ``make lvs`` fails as
installed and sign-off covers both at each level. The partition's
antenna figures at the top were not exercised, since no top port reaches
a partition pin. The SDC at the ports was not read by a tool other than
OpenSTA and OpenROAD, and a session with several corners loaded cannot
use it, because its arrivals are chosen by one variable. The shift
models were compared against the level's own shift timing, which reads
the partition through its shift model; sign-off reads the partition's
func views in both modes.

7. Fifth Pass
=============

``make handoff`` ran again on the fifth pass's final databases (commit
d8c5ef3, both levels laid out at 9ef7c08) in 1,009 s at 4 threads, beside
the top's sign-off run. Every read-back passed::

    check_lef cell_search: PASS, 0 faults
    check_netlist cell_search: PASS, 0 faults
    check_lvs_netlist cell_search: PASS, 0 faults
    check_gds: PASS, 0 faults
    OpenROAD against OpenSTA, func slow_1p08V_125C: 265 ports, 0 slacks apart
    compare_ports: PASS

The comparison at the slow corner in ``func`` (``readback/compare.txt``;
the sign-off column is the top's whole run of the fifth pass), worst
slack of each class in ns::

    side  class      ports  signoff    level    model min_diff max_diff result
    setup output        54    1.226    1.363    1.430   +0.021   +0.067 within
    setup forwarded     34    4.741    4.897    4.649   -0.248   -0.247 within
    setup input        150    0.377    0.658    0.921   +0.036   +0.264 within
    setup bounded        3    5.317    5.431    9.846   +0.776   +4.416 listed
    hold  output        54    0.754    0.721    0.705   -0.043   -0.015 within
    hold  forwarded     34    0.342    0.301    0.057   -0.245   -0.244 within
    hold  input        150    0.548    0.522    0.618   -0.003   +0.306 within

The differences keep the pattern of Section 4: inputs read optimistic in
the model, since its arcs carry no derates, and the forwarded ``rpt_*``
ports pessimistic. The top's LEF reads back with antenna areas on all
265 pins (``readback/lef_cell_search.txt``).


8. Release 1.0
==============

``make handoff`` ran on the release 1.0 build (commit 83b1911, see
runs/release_1_0.rst) in two parts: the view-writing steps
(``handoff-physical`` to ``handoff-sdc``) with ``make pictures`` from
21:15 to 21:27 beside the partition's whole run, and
``handoff-readback`` at 23:11, after the top's whole run had written the
timing report that it reads. Every read-back passed::

    check_lef channel: PASS, 0 faults
    check_netlist channel: PASS, 0 faults
    check_lvs_netlist channel: PASS, 0 faults
    check_lef cell_search: PASS, 0 faults
    check_netlist cell_search: PASS, 0 faults
    check_lvs_netlist cell_search: PASS, 0 faults
    check_gds: PASS, 0 faults
    OpenROAD against OpenSTA, func slow_1p08V_125C: 265 ports, 0 slacks apart
    compare_ports: PASS

The top's LEF reads back at 5,135.04 x 2,732.52 um with 265 signal pins
(102 south, 163 north), obstructions on Metal1 to TopMetal1 and antenna
areas on all 265 pins (``readback/lef_cell_search.txt``).

The comparison at the slow corner in ``func`` (``readback/compare.txt``;
the sign-off column is the top's whole run of this build), worst slack
of each class in ns::

    side  class      ports  signoff    level    model min_diff max_diff result
    setup output        54    1.225    1.167    1.239   +0.021   +0.072 within
    setup forwarded     34    4.741    4.741    4.484   -0.257   -0.256 within
    setup input        150    0.360    0.360    0.636   +0.032   +0.276 within
    setup bounded        3    5.276    5.276    9.809   +0.791   +4.534 listed
    hold  output        54    0.703    0.703    0.686   -0.045   -0.016 within
    hold  forwarded     34    0.342    0.342    0.088   -0.255   -0.254 within
    hold  input        150    0.547    0.547    0.646   -0.005   +0.317 within

The level's own figures now equal sign-off's at the slow corner on every
class except the outputs' setup (1.167 against 1.225 ns), where in the
fifth pass they lay up to 0.28 ns apart: the hand-off SPEF is written at
sign-off's capacitance since commit 28c95f6. The output difference was
not traced. The bounded ports read 0.34 to 4.53 ns optimistic in the
model over the three corners.
