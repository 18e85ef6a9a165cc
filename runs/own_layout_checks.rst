.. ============================================================================
.. own_layout_checks.rst - utilization, channel widths and IR drop
.. ============================================================================

==========================================
Utilization, Channel Widths and IR Drop
==========================================

1. Checks
=========

Two of the specification's targets are not measured by ``signoff``: the
partition's utilization with the channel widths between partitions, and the
static IR drop of both levels together. Each is a script of the project,
run by a Makefile target outside ``make test``, as the following table
shows. Each prints one line per item and a last verdict line, and exits
non-zero on a failure, a missing database or table, or a line it cannot
read.

====================  ===========================  =================================  ============================
Target                Script                       Inputs                             Verdict line
====================  ===========================  =================================  ============================
``floorplan-report``  flow/floorplan_report.tcl    both levels' final databases       ``floorplan-report: PASS``
``ir-drop``           flow/ir_drop.tcl             both levels' final databases and   ``ir-drop: PASS``
                                                   each level's instance power
``ir-power``          ``signoff --only power``     both levels' final databases       sign-off's own
====================  ===========================  =================================  ============================

``CHECK_STAGE=place`` takes the placed databases instead, and
``CHECK_DIR`` names the folder for the reports (default ``build/checks``).
Both scripts run in OpenROAD with two threads.

2. Definitions
==============

2.1 Utilization
---------------

Utilization is the standard-cell area over the core area less the union of
the SRAMs and their 10 um halos inside the core, the definition by which
the specification derives its 52%. Fill and decap cells (LEF class CORE
SPACER) are left out, and antenna diodes, tie cells and the clock tree
count. Placement blockages (the band over the macro column) count as free
core and are printed beside. The flow's own floorplan check divides by the
core less the SRAMs alone, so its figure is lower by about 2 points.

2.2 Channels
------------

The width of a channel is the space between the placed boxes of two
neighbouring partitions, and between a partition and the die edge to its
west, east and south. Every one must be at most 40 um.

2.3 Derived outline and die
---------------------------

The outline holds the measured cell area (with 15% growth when the
database is the placed one) at 52% in rows, plus the SRAMs and halos as
measured, inside the partition's core margins (10.08 um across, 11.34 um
up), at a width to height of 1:1.5, rounded up to the 0.48 um by 0.42 um
grid. The die follows from it by the rules of ``die_size`` in the top's
settings: two 20 um edge strips, four partitions and three 40 um gaps
across, and a 20 um strip, the partition, the 200 um logic band, the
2048x64 SRAM (626.7 um) and a 20 um margin up, on the same grid. The
script checks that those rules give the top database's own die from its
partition view before it applies them to the derived outline.

2.4 IR drop
-----------

Each level is analysed by ``analyze_power_grid`` on its own database at
the typical corner and 1.2 V, fed at its supply pins on their highest
layer (TopMetal1 in the partition, TopMetal2 at the top), as sign-off
feeds a level. Instance power comes from a table of the level's workload
run on its final netlist (``power/instances.tsv`` of ``signoff --only
power``), set on every instance with ``set_pdnsim_inst_power``. The solver
adds that figure to the timer's own, so with a table the timer runs with
no clock and zero activity and adds leakage alone (about 0.01 mW in the
partition). At the top, every partition takes the power of the partition's
run. On the placed databases there is no final netlist, and the timer's
default activity gives the power instead. The verdict line is preceded by
the power source of each level.

The figure per rail is the die's worst node, against 3% of 1.2 V
(36 mV). It is the larger of the top's worst node on its own grid and the
worst node inside a partition, which is the top's drop at the
partitions' supply pins (the solver's node for each partition's VDD or
VSS terminal, the worst of the four) plus the partition's own worst
drop. Up to Section 5.1 the check judged the node inside a partition
alone and printed the top's worst node beside it, unjudged. A bound is
printed as well: the worse of the top's worst node and the pin node,
plus the partition's worst. The resistance of the partition's
TopMetal1 pins between the TopMetal2 straps that cross them is in neither
analysis, since the partition takes its pins as ideal and the top takes
each pin as one node.

3. Placed databases
===================

The checks were first run on the placed databases with ``make
floorplan-report ir-drop CHECK_STAGE=place``, with the scripts of commits
f0343cf to 3b5885d, which differ only in printed lines that these figures
do not use. The floorplan
report takes about 1 s and the IR drop about 3 min (1.5 min for the
partition, 1 min for the top).

The partition read::

    partition build/channel/place.odb
      core                2241532 um2
      SRAMs                806069 um2 (3)
      halos in core         58401 um2 (10.0 um)
      core less both      1377062 um2
      other blockages       52066 um2 (counted as free core)
      standard cells       636920 um2 (40032, fill aside)
    ok   partition utilization 46.3%, at most 52.0%

The same report on the partition's global-route database, after the clock
tree and repair (``FLOOR_CHANNEL_DB=build/channel/grt.odb``,
``FLOOR_GROWTH=0``), read 714,376 um2 of cells (43,378) and 51.9%. The
tree and repair added 12.2% to the placed area, and the partition is 0.1
point below the limit before routing adds its antenna diodes.

At the top, every channel between partitions is 0.32 um wider than the
limit::

    ok   die west - u_channel0           20.16 um
    FAIL u_channel0 - u_channel1         40.32 um, above 40.0 um
    FAIL u_channel1 - u_channel2         40.32 um, above 40.0 um
    FAIL u_channel2 - u_channel3         40.32 um, above 40.0 um
    ok   u_channel3 - die east           19.20 um
    ok   u_channel0 - die south          22.68 um
    ok   die 5121.60 x 2727.48 um follows the rules from the 1240.32 x 1860.60 um partition view
    floorplan-report: FAIL (3 failures)

The top's floorplan places each partition 40 um east of the previous one
and rounds the position up to the 0.48 um site grid. The partition is
2,584 sites wide, so each gap of 40 um (83.3 sites) becomes 84 sites.
Rounding down, or a gap of 39.84 um, keeps every channel within the limit.

The IR drop on the placed databases, with the timer's default activity
(71.6 mW in the partition, 320 mW for the whole die), read::

    partition VDD worst drop 2.53 mV (0.21%, share 1.5%), 71.600 mW, power vectorless
    partition VSS worst drop 3.56 mV (0.30%, share 1.5%), 71.600 mW, power vectorless
    VDD top worst 1.49 mV, at the partitions' pins 0.27 mV (4 pins), partition 2.53 mV, bound 4.02 mV
    ok   VDD 2.80 mV (0.23%), at most 3.0% of 1.2 V
    VSS top worst 2.31 mV, at the partitions' pins 0.31 mV (4 pins), partition 3.56 mV, bound 5.87 mV
    ok   VSS 3.87 mV (0.32%), at most 3.0% of 1.2 V
    ir-drop: PASS

The top's TopMetal2 straps lie over the partitions' TopMetal1 pins, so
the top adds little at the pins. A table made from the timer's own
per-instance power gave the same drops in the partition (2.53 and
3.56 mV), and a table of zeros gave none, which shows that the table
replaces the timer's power.

4. Routed partition
===================

The routed partition (``build/channel/final/channel.odb`` of 12:14, after
the fill) was read with the top's global-route database, at commit
3b5885d, by ``flow/floorplan_report.tcl`` with ``FLOOR_GROWTH=0``::

    partition build/channel/final/channel.odb
      outline             1240.32 x 1860.60 um
      core                2241532 um2
      SRAMs                806069 um2 (3)
      halos in core         58401 um2 (10.0 um)
      core less both      1377062 um2
      other blockages       52066 um2 (counted as free core)
      standard cells       714409 um2 (43384, fill aside)
      cells over rows        52.2 %
    ok   partition utilization 51.9%, at most 52.0%
      derived outline     1239.36 x 1859.34 um (core margins 10.08, 11.34)
      derived util.          52.0 %
    ...
      derived die         5117.76 x 2726.22 um, from the 1239.36 x 1859.34 um outline
    floorplan-report: PASS

The routed partition measures 51.88%, with 0.12 point (about 1,660 um2 of cells) left
below the limit. Routing added 6 cells and 33 um2 to the
global-route database. The outline that the measured area gives at 52% and
1:1.5 is 1,239.36 x 1,859.34 um, two sites and three tracks inside the
present 1,240.32 x 1,860.60 um, so the present outline stands. The die
that the top's rules give from the derived outline is 5,117.76 x
2,726.22 um, and from the present one 5,121.60 x 2,727.48 um.

The specification's die table counts the 2048x64 row with its halos
(647 um), while the top's ``die_size`` adds the SRAM's own 626.7 um. Its
halos lie in the 200 um logic band and in the 20 um north margin, so the
die of 2,727.48 um follows the rule and not the table.

The top's floorplan was changed in commit 7ae5e53 to round each
partition's position down, as the following table shows.

==============================  ============================  ===========================
Channel                         Placed top, before 7ae5e53    Global route, after 7ae5e53
==============================  ============================  ===========================
die west to u_channel0          20.16 um                      20.16 um
between partitions              40.32 um (FAIL)               39.84 um
u_channel3 to die east          19.20 um                      20.64 um
die south to every partition    22.68 um                      22.68 um
==============================  ============================  ===========================

With the timer's default activity (116 mW) and estimated parasitics, the
routed partition's own worst drops are 4.90 mV on VDD and 9.47 mV on VSS
(0.41% and 0.79%, within its 1.5% share). The worst VSS node lies at
(313, 381) um in the south band, beside the 1024x64 SRAM.

5. Final databases
==================

Both final databases (partition of 12:14, top of 14:39) were checked at
commit c225e0e with ``make floorplan-report ir-drop CHECK_DIR=build/h-floor``.
The floorplan report took 13 s and passed, with the partition as in
Section 4 and every channel at the top as after 7ae5e53 (39.84 um between
partitions, 20.16 and 20.64 um to the west and east edges, 22.68 um to the
south edge).

The power tables came from ``signoff run signoff/channel.toml --only
power -j 2`` and ``signoff run signoff/cell_search.toml --only power -j 1``
into ``build/h-floor/power-channel`` and ``build/h-floor/power-cell_search``.
The partition's run passed with 38.01 mW in 58 min, of which the workload
on the final netlist took 49.6 min of simulation, more than the 40 min
that sign-off allows without the configuration's ``patience = 3``. The
top's run wrote its table of the top's own 28,176 instances (22.03 mW)
and then failed, because the partition's power at the top comes from the
partition's whole sign-off run (``build/signoff-channel/report.json``),
which did not exist yet. The IR drop check takes the partitions' power
from the partition's own table instead, so that failure does not reach it.

The IR drop ran in 4 min 50 s::

    power of 43384 instances from build/h-floor/power-channel/power/instances.tsv, 38.010 mW (172898 rows of no power)
    partition VDD worst drop 2.07 mV (0.17%, share 1.5%), 38.000 mW, power workload table ...
    partition VSS worst drop 2.54 mV (0.21%, share 1.5%), 38.000 mW, power workload table ...
    power of 28176 instances from build/h-floor/power-cell_search/power/instances.tsv, 22.026 mW (512336 rows of no power)
    partitions at 38.000 mW each
    VDD top worst 1.87 mV, at the partitions' pins 0.15 mV (4 pins), partition 2.07 mV, bound 3.94 mV
    ok   VDD 2.22 mV (0.18%), at most 3.0% of 1.2 V
    VSS top worst 2.35 mV, at the partitions' pins 0.16 mV (4 pins), partition 2.54 mV, bound 4.89 mV
    ok   VSS 2.70 mV (0.23%), at most 3.0% of 1.2 V
    ir-drop: PASS

The results on the final databases are given in the following table,
with the timer's default activity beside the workload's.

==================================  =====================  ==================
Figure                              Default activity       Workload
==================================  =====================  ==================
partition power                     116 mW                 38.0 mW
top power, own instances            80 mW                  22.0 mW
partition worst drop, VDD / VSS     4.90 / 9.47 mV         2.07 / 2.54 mV
top drop at partition pins          0.44 / 0.50 mV         0.15 / 0.16 mV
top worst drop                      2.69 / 5.39 mV         1.87 / 2.35 mV
both levels, VDD / VSS              5.34 / 9.97 mV         2.22 / 2.70 mV
bound, VDD / VSS                    7.59 / 14.86 mV        3.94 / 4.89 mV
limit                               36 mV                  36 mV
==================================  =====================  ==================

With the workload's power, both levels together stay below a thirteenth
of the limit, and each level below a seventh of its 1.5% share. The supply of the top's TopMetal2 straps
from the package is outside both analyses.

5.1 Second routed top
---------------------

The top's second pass (commit 17ff385) was checked with
``make ir-drop IR_CHANNEL_POWER=build/signoff-channel/power/instances.tsv
IR_TOP_POWER=build/signoff-top-tl3/power/instances.tsv``, both tables
now from sign-off runs that passed their power check: the partition's
whole run and the top's ``--only timing,layout,power,ir``::

    power of 27992 instances from build/signoff-top-tl3/power/instances.tsv, 22.353 mW (512990 rows of no power)
    partitions at 38.000 mW each
    VDD top worst 1.74 mV, at the partitions' pins 0.15 mV (4 pins), partition 2.07 mV, bound 3.81 mV
    ok   VDD 2.22 mV (0.18%), at most 3.0% of 1.2 V
    VSS top worst 2.44 mV, at the partitions' pins 0.16 mV (4 pins), partition 2.54 mV, bound 4.98 mV
    ok   VSS 2.70 mV (0.23%), at most 3.0% of 1.2 V
    ir-drop: PASS

``make floorplan-report`` on the same pair passed::

    ok   partition utilization 51.9%, at most 52.0%
    ok   u_channel0 - u_channel1         39.84 um
    ok   u_channel1 - u_channel2         39.84 um
    ok   u_channel2 - u_channel3         39.84 um
    ok   die 5121.60 x 2727.48 um follows the rules from the 1240.32 x 1860.60 um partition view
    floorplan-report: PASS

5.2 Release 1.0 build, die's worst node
---------------------------------------

The judged figure of Sections 3 to 5.1 left out the top's own grid. On
the release 1.0 build its worst node drops by 2.73 mV on VDD, more than
the 1.55 mV inside a partition that the check had judged, and the
integration notes had taken the smaller figure for the SoC's share.
The check now judges the die's worst node (Section 2.4).

It was rerun on the release 1.0 build with ``make ir-drop``, with
``CHECK_CHANNEL_DB`` and ``CHECK_TOP_DB`` set to that build's final
databases, ``IR_CHANNEL_POWER`` and ``IR_TOP_POWER`` to both whole runs'
``power/instances.tsv``, and ``CHECK_DIR`` in a build folder of its own.
It took 3 min 46 s at two threads::

    power of 43323 instances from .../signoff-channel/power/instances.tsv, 37.433 mW (177458 rows of no power)
    partition VDD worst drop 1.42 mV (0.12%, share 1.5%), 37.400 mW, power workload table ...
    partition VSS worst drop 1.81 mV (0.15%, share 1.5%), 37.400 mW, power workload table ...
    power of 28206 instances from .../signoff-cell_search/power/instances.tsv, 22.914 mW (509331 rows of no power)
    partitions at 37.400 mW each
    VDD top worst 2.73 mV, at the partitions' pins 0.13 mV (4 pins), partition 1.42 mV, inside a partition 1.55 mV, bound 4.15 mV
    ok   VDD die worst node 2.73 mV (0.23%, the top's own grid), at most 3.0% of 1.2 V
    VSS top worst 2.01 mV, at the partitions' pins 0.16 mV (4 pins), partition 1.81 mV, inside a partition 1.97 mV, bound 3.82 mV
    ok   VSS die worst node 2.01 mV (0.17%, the top's own grid), at most 3.0% of 1.2 V
    ir-drop: PASS

The figures before and after the change are given in the following
table.

=============================  ===================  ===================
Figure                         Judged before        Judged now
=============================  ===================  ===================
VDD                            1.55 mV              2.73 mV
VSS                            1.97 mV              2.01 mV
where                          inside a partition   top's own grid
SoC's share left, VDD / VSS    34.45 / 34.03 mV     33.27 / 33.99 mV
=============================  ===================  ===================

The top's worst nodes are Metal1 rail nodes at (1,620, 2,510) um on
VDD and (3,234, 1,902) um on VSS, as ``cell_search_VDD.csv`` and
``cell_search_VSS.csv`` of the run give them.

6. Bad inputs
=============

Each check was seen to fail on the inputs in the following table.

============================  ==============================================================
Input                         Result
============================  ==============================================================
top placed by the flow        ``FAIL u_channel0 - u_channel1 40.32 um, above 40.0 um``,
                              three times, exit 1 (Section 3)
partition core cut by 300 um  ``FAIL partition utilization 77.1%, above 52.0%``, exit 1
                              (``setCoreArea`` on a copy of the placed partition)
partition cells not placed    ``FAIL 36082 standard cells not placed``, exit 1
                              (``build/channel/pdn.odb``)
top database missing          ``FAIL no database build/cell_search/place.odb``, exit 1
partition power times 20      ``FAIL VDD 56.14 mV (4.68%), above 3.0% of 1.2 V`` and
                              ``FAIL VSS 77.47 mV (6.46%)``, exit 1 (1,432 mW)
top's power times 20          ``FAIL VDD die worst node 54.50 mV (4.54%, the top's own
                              grid)`` and ``FAIL VSS ... 40.20 mV (3.35%)``, exit 1: every
                              ``total_w`` of the release 1.0 top's table times 20 (458 mW),
                              the partitions at their own 37.4 mW; inside a partition
                              1.55 / 1.97 mV, which the earlier verdict passed
power table missing           ``FAIL no power table``, exit 1 (also on the release 1.0
                              build, for either level's table)
power table, unknown name     ``FAIL power table ..., line 2: no instance (Watts) in
                              build/channel/place.odb``, exit 1
============================  ==============================================================

7. Not covered
==============

* Section 5's top power table came from a sign-off run that failed
  after writing it; Section 5.1 takes it from a run whose power check
  passed.
* The drop along the partition's TopMetal1 pins between the TopMetal2
  straps that cross them is in neither level's analysis (Section 2.4).
* Activity comes from a simulation without cell delays, so glitch power
  is left out, as sign-off notes.
* The checks read the databases as they stood at the times given. A
  rebuilt database needs the checks run again.
