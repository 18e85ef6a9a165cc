.. ============================================================================
.. flow_checks.rst - flow checks on bad inputs, and the CI run
.. ============================================================================

==========================
Flow Checks and the CI Run
==========================

1. Checks
=========

The flow through placement stops on each fault in the following table,
and ``flow/check_floorplan.tcl`` holds the placed database and the flow's
settings to the floorplan and scan targets. Each was run once on a copy of
the project with one fault put in, and once on the real inputs, where all
passed.

==========================  ======================================  =======================
Fault put in                Check                                   Stage
==========================  ======================================  =======================
port misspelt in the SDC    every STA warning while the SDC is      every stage reading it
                            read stops the stage
lag_* without output delay  check_setup                             placement, timing
macro moved over another    macro legality (fixed, inside the       floorplan, placement
                            core, on grid, apart)
SRAM grid left out          check_power_grid on VDD and VSS, and    power grid, placement
                            every supply pin on its net
macro mirrored, pin moved   flow/check_floorplan.tcl                after placement, in CI
                                                                    for the partition only
==========================  ======================================  =======================

2. Tool lines
=============

Misspelt port (``rst_div_2n``)::

    [WARNING STA-0366] port 'rst_div_2n' not found.
    Error: place.tcl, 9 read_sdc /tmp/proj/constraints/channel_func.sdc: 1 warnings, first: [WARNING STA-0366] port 'rst_div_2n' not found.

Output delay of ``lag_*`` removed::

      lag_metric[9]
      lag_valid
    Error: place.tcl, 12 check_setup: unconstrained endpoints, missing clocks or loops

The 64x64 SRAM moved onto the 2048x64 SRAM and beyond the core::

    Error: place.tcl, 13 2 illegal macros: macro u_lag_correlator/u_sram/u_macro overlaps u_window_buffer/u_sram/u_macro; macro u_window_buffer/u_sram/u_macro outside the core

The SRAM grid left out of the power grid::

    [WARNING PSM-0039] Unconnected instance u_cp_correlator/u_sram/u_macro/VDD! at location (402.740um, 470.426um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The placed partition with the 64x64 SRAM mirrored and ``adc_valid`` moved
to the north edge::

    FAIL macro u_window_buffer/u_sram/u_macro (MX) has its pins facing N, settings S
    FAIL cell u_cic_decimator/_3077_ within the halo of u_window_buffer/u_sram/u_macro
    FAIL 1684 more cells within a halo
    FAIL pin adc_valid not on the bottom edge
    check_floorplan: 8 failures in /tmp/bad_place.odb

On the real placed databases::

    check_floorplan: /work/main/build/channel/place.odb meets the floorplan and scan targets
    check_floorplan: /work/main/build/cell_search/place.odb meets the floorplan and scan targets

3. Not covered
==============

``check_setup`` passes a constraint on an exception that matches no path.
Early sign-off judges those (exceptions: 3 of 3 passed at both levels). The
floorplan check does not yet judge scan chain order or length balance.

CI no longer places the top (Section 4), so at every landing the top's
floorplan check, its macro legality and supply connection at placement,
and the scan ports of its early run are not judged. They are judged only
where the top is placed, by ``make cell_search-place`` (also run by
``make cell_search`` and ``make signoff``) and by ``make
cell_search-check``, which no target calls and which must be run by hand.

4. CI Run
=========

4.1 Steps
---------

CI calls ``.ci/run``, which installs what is missing and runs ``make
test`` with an empty HOME. The flow step follows the partition through
global placement and stops the top at synthesis, as the following table
shows. Every other step is unchanged.

=============  ===============================  ===============================
Step           Before                           After
=============  ===============================  ===============================
test-model     ``model/test_model.py``          unchanged
test-units     ``tests/units/run_all.sh 4``     unchanged
test-bench     lock, design, bench, coverage    unchanged
               and mutants at both levels
test-flow      ``channel-place``,               ``channel-place``,
               ``channel-check``,               ``channel-check``,
               ``early-channel`` on             ``early-channel`` on
               ``place.odb``,                   ``place.odb``,
               ``cell_search-place``,           ``early-cell_search`` on the
               ``cell_search-check``,           top's synthesized netlist,
               ``early-cell_search`` on         with the partition's views
               ``place.odb``
=============  ===============================  ===============================

The partition's placement still stops on an unconstrained endpoint, an
SDC line that matches nothing, an illegal macro and an unconnected
supply (Section 1), and its floorplan check still runs.

4.2 The Top on Its Netlist
--------------------------

The top's early run reads the partition through the views that
``channel-views`` writes from the placed partition, at 91 to 117 s a
build. Without their Liberty the run passes with notes and judges
neither the paths through the partitions nor whether an exception
matches a path::

    note: no path matches yet, perhaps for want of a macro's Liberty or the scan chains: set_max_delay at constraints/cell_search_func.sdc:178, set_false_path at constraints/cell_search_func.sdc:181
    note: there is no Liberty yet for channel (build/channel/abstract/channel_slow.lib), so its paths, unconstrained endpoints and unclocked registers were not judged
    PASS  constrained  12 of 12 items passed, 65 s

With the views the run judges 19 items in ``constrained`` and 3 in
``exceptions`` (timed_endpoints=14631), as on the placed top. The step
was run on a copy of the project with one fault put in each time, as the
following table shows. The run without views was made on the last
fault only.

=======  =====================================  =================================
Views    Fault put in the top's func SDC        Verdict
=======  =====================================  =================================
with     ``rst_n`` misspelt in a set_max_delay  FAIL (sdc, constrained, exceptions)
with     ``pslverr`` left out of the APB        FAIL (constrained)
         output delays
with     set_max_delay from pclk to clk_adc,    FAIL (exceptions)
         where no path runs
without  the same                               SIGNOFF PARTIAL, exit 0
=======  =====================================  =================================

The tool reports::

    fail read/func: constraints/cell_search_func.sdc:152: port 'rst_nn' not found
    fail output_delay/func: 1 outputs have no set_output_delay: pslverr
    fail paths: 1 of 20 exceptions match no path in any mode: set_max_delay at constraints/cell_search_func.sdc:181

4.3 Run Time
------------

Both runs were made at commit fe8310a in a build folder that was empty at
the start, with an empty HOME and ``THREADS`` at 8. The sign-off runs took
``-j 6`` instead of the Makefile's ``-j 8``, since other layout runs used
8 of the 15 cores. The run before the change called each step of ``make
test`` in turn, the flow first. The run after it was ``.ci/run`` itself,
with the Makefile as changed here and ``BENCH_JOBS=6``. Both passed.
Load is the mean one-minute load average over the step, the runs' own
processes included. The step times are given in the following table.

=====================  ==========  =====  ==========  =====
Step                   Before (s)  Load   After (s)   Load
=====================  ==========  =====  ==========  =====
test-model             18          10.9   12          1.1
test-units             545         12.5   574         4.1
test-bench, top        2,393       17.0   2,219       12.2
test-bench, partition  2,705       10.3   3,210       13.7
channel-place          448         7.4    340         14.2
channel-check          5           6.0    4           12.2
early-channel          78          6.6    59          11.7
cell_search-place      526         10.4   not run
cell_search-check      5           11.1   not run
early-cell_search      56          10.6   170         9.0
total                  6,779       12.6   6,588       12.2
=====================  ==========  =====  ==========  =====

The flow step fell from 1,118 s to 573 s. Its parts are given in the
following table. The top's synthesis and the partition's views moved
from ``cell_search-place`` into ``early-cell_search``.

=====================================  ==========  =========
Part                                   Before (s)  After (s)
=====================================  ==========  =========
partition synthesis                    90          59
partition floorplan, scan, power grid  13          10
partition placement                    327         245
partition timing and image             18          26
partition floorplan check              5           4
partition early run                    78          59
top synthesis                          43          42
partition views, three corners         117         91
top floorplan, scan, power grid        13          not run
top placement                          334         not run
top timing and image                   19          not run
top floorplan check                    5           not run
top early run                          56          36
=====================================  ==========  =========

The bench step's sign-off runs end their mutants group long after the
other groups, as the following table shows.

=========  ==================================  ============  ===========
Level      Run                                 Lock to       Mutants
                                               coverage (s)  after (s)
=========  ==================================  ============  ===========
top        before                              150           2,242
partition  before                              207           2,497
top        after                               222           1,994
partition  after                               196           3,014
=========  ==================================  ============  ===========

4.4 What Holds the Total
------------------------

The CI run took 6,588 s, within the 180 minutes that a landing allows
and 5.5 times the 20 minutes aimed at. The mutants group of the bench
step holds the total, with 5,008 s of it. The rest of the run took
1,580 s. The flow step is not what holds it, and no change to the flow
can reach 20 minutes, because mutants run in CI from the first landing
whose bench passes. The bench's run time is recorded in bench_time.rst.

The unit tests also run one at a time. ``tests/units/run_all.sh`` counts
the lines of ``jobs -r``, and a running test's subshell prints five of
them, so one test already fills four slots. With ``jobs -rp`` a copy of
the project ran four at a time and passed all 15 tests in 223 s instead
of 574 s, at a load of 13 to 16. That saves about 6 minutes, leaving
about 1,230 s outside the mutants group. The script counts with ``jobs
-rp`` since commit 8238e80.

4.5 The CI Run on Record
------------------------

The CI run of commit d3bb411, the first with the changes above, passed in
5,321 s. Its log is not kept (only a failed run's log is), so its step
times are not known; the local figure of 6,588 s in Section 4.3 was
measured under a load of about 12 from other layout runs. The 20-minute
aim is still missed by the mutants groups of both levels, as Section 4.4
describes, and stays open.

The CI run of commit 83b1911, whose test command is the same, passed in
5,441 s; its log is not kept either.
