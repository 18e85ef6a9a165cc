.. ============================================================================
.. release_1_0.rst - the release build of release 1.0
.. ============================================================================

===========
Release 1.0
===========

1. Build
========

Release 1.0 was built from commit 83b1911 in a clean checkout with an
empty build folder, started at 18:42:08 UTC on 2026-12-22 with::

    make signoff RELEASE=1 SIGNOFF_JOBS=7

and ``THREADS`` at 8. The top's synthesis was started by hand beside
the partition's layout (``make synth-cell_search``, 19:11 to 19:12); its
output depends on its inputs' content alone, and ``make signoff`` then
found it current. ``make pictures`` and the view-writing steps of
``make handoff`` ran beside the partition's whole run once both levels
had their final databases, and ``make handoff-readback`` after the
top's whole run, whose timing report it reads.

The commits after 83b1911 change only records, documents, the layout
picture and ``runs/signoff.csv``, which the whole runs with ``--record``
write and the release runs compare with.

2. Verdicts
===========

The last line of each whole run::

    signoff-channel: 6967 s, SIGNOFF PASS channel: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    signoff-cell_search: 5892 s, SIGNOFF PASS cell_search: 30 passed; not applicable: frozen, rebuilt, faults, record
    release-channel: 6382 s, SIGNOFF PASS channel: 30 passed; not applicable: frozen, rebuilt, levels, faults
    release-cell_search: 5155 s, SIGNOFF PASS cell_search: 31 passed; not applicable: frozen, rebuilt, faults

``make signoff RELEASE=1`` ended at 00:39:26 on 2026-12-23 without a
failed step, 5 h 57 min after it started. Release 1.0 is signed off at
both levels: both ``--record`` runs and both ``--release`` runs end
SIGNOFF PASS, the release runs' record group finds every main figure
within 2% of ``runs/signoff.csv``, and ``signoff/pending`` is empty.

3. Step Times
=============

=================================  ========  ========
Step                               Ended     Minutes
=================================  ========  ========
partition synthesis                18:42:54  1
partition to placement             18:46:01  3
partition tree                     18:48:20  2
partition repair, global route     18:55:36  7
partition detailed route, fill     19:29:50  34
partition final, GDS               19:30:50  1
partition views, three corners     19:34:41  4
top floorplan to placement         19:39:04  4
top tree, repair, global route     19:57:27  18
top detailed route, fill           20:26:36  29
top ECO (three sessions)           21:01:35  35
top final, GDS, picture            21:13:43  12
partition whole run (record)       21:31     116 (6,967 s)
own checks (floorplan checks,      22:34:46  64
SPEF, flat timing, clock, edge,
simulations, floorplan report)
top whole run (record)             23:08:52  98 (5,892 s)
partition release run              23:17:04  106 (6,382 s)
IR drop                            23:13:39  5
top release run                    00:39:26  86 (5,155 s)
=================================  ========  ========

The partition's final figures are those of the first build and of the
fifth pass to the last digit (extracted slow setup +0.885 / +0.741 /
+0.411 ns, fast hold +0.064 ns, tree 2.376 / 0.333 ns), and so are the
top's before its ECO (setup +0.642 ns on ``clk_div2``, hold +0.047 ns
at the fast corner) and every own check's figure below.

4. Figures of This Build
========================

===========================================  ======================================
Check                                        Result
===========================================  ======================================
partition whole run                          SIGNOFF PASS, 29 groups: setup +0.426 ns,
                                             hold +0.043 ns, 37.43 mW, die 2,320,259 um2
top whole run                                SIGNOFF PASS, 30 groups: setup +0.243 ns,
                                             hold +0.074 ns over 21,292 endpoints,
                                             172.65 mW, cells 462,414 um2, die
                                             14,031,600 um2, wire 3.89 m
top power, own cells and SRAMs               22.91 mW (instance table of the whole run)
flat timing, func slow / typ / fast          PASS: setup +0.243 / +1.752 / +2.330 ns,
                                             hold +0.180 / +0.104 / +0.043 ns
flat timing, shift slow / typ / fast         PASS: setup +7.467 / +13.561 / +17.034 ns,
                                             hold +0.129 / +0.104 / +0.043 ns
clock report, func slow                      PASS: 4.883 ns insertion, 0.449 ns skew, 22,053 sinks
clock report, func typ / fast                3.245 / 0.368 ns, 2.325 / 0.312 ns (reported)
edge report                                  PASS: channel 20, top 18 relations, 0 exceptions
edge report, flat (by hand, 23:22)           PASS: 154 relations, 0 exceptions between registers
floorplan report                             PASS: 51.3%, channels 39.84 um
floorplan checks, both levels                PASS
scan shift                                   PASS: 24,053 flops on 20 chains, 3,263 edges
reset known                                  PASS: 8 outputs known after every reset
divider phase                                PASS: RTL and final netlists, 5 gate sets, 470 edges
mutant proofs                                PASS: 3 proofs, 3 spoiled variants fail
IR drop                                      PASS: VDD 1.55 mV, VSS 1.97 mV (partition
                                             1.42 / 1.81 mV, top at the partitions'
                                             pins 0.13 / 0.16 mV); limit 36 mV. The
                                             top's own worst node, 2.73 / 2.01 mV,
                                             was printed and not judged; the die's
                                             worst node is that figure
                                             (runs/own_layout_checks.rst, 5.2)
``make handoff``                             PASS: every view written, every read-back
                                             PASS (runs/handoff_views.rst, Section 8)
===========================================  ======================================

5. Closure Items on This Build
==============================

Each item of the closure, with the figure before it (the fourth pass,
or the fifth where the item began there) and its figure on this build.

========================  ===================================  ===================================
Item                      Before                               Release 1.0 build
========================  ===================================  ===================================
outline at 52%            partition 52.2%, floorplan report    51.3%, channels 39.84 um, floorplan
                          FAIL                                 report PASS; both die goals PASS
flat timing margin        +0.008 ns flat against +1.042 ns in  +0.243 ns flat (func, slow); the
                          the partition's own run              partition's own run bounds the flat
                                                               one (runs/flat_timing.rst, 4)
partition clock budget    2.367 / 0.422 ns against 2.0 / 0.3   2.376 / 0.333 ns against the derived
                                                               2.45 / 0.45; die-wide 4.883 / 0.449
                                                               ns against 5.1 / 0.7, PASS
antenna data at the       no antenna data in the partition's   gate and diffusion areas on every
boundary                  LEF                                  pin; antenna groups PASS at both
                                                               levels; no partial metal areas
surviving mutants         28, 92 and 95 survived               mutants groups PASS at both levels;
                                                               3 proofs PASS, a unit run kills 92
ECO parasitics            wire-load sizing (EST-0027)          unchanged, listed: EST-0104 stops an
                                                               estimate mode after replace_cell
top setup                 -0.011 ns (fifth pass, whole run)    +0.243 ns, whole run PASS
CI time                   6,037 s                              5,441 s (CI of 83b1911); 20 min not
                                                               met, held by the mutants groups
========================  ===================================  ===================================

6. Not Run
==========

- No DRC or LVS of the merged GDS as a whole. Each level's whole run
  checks its own layout, the top with the partitions and SRAMs as
  black boxes and without the kit's extra DRC rules, which the
  partition's run checks on its own layout.
- No fault is listed in either configuration (``faults`` N/A).
- ``make signoff`` did not run ``make edge-report-flat``; it was run
  by hand on this build (Section 4). It now runs it after the clock
  report (runs/flat_timing.rst, Section 3.6).
- CI on the commits after 83b1911: CI passed on 83b1911 in 5,441 s; the
  commits after it change documents, records, the layout picture and
  the top's rows of ``runs/signoff.csv``, and CI was not run on them
  here.

7. First Build Attempt
======================

The first build was of commit b8873b9 from a clean checkout with an
empty build folder, started at 09:16:47 UTC on 2026-12-22 with ``make signoff SIGNOFF_FLAGS="--record --release"``
and ``THREADS`` at 8. The top's synthesis was started by hand beside it
(``make synth-cell_search``); its output depends on its inputs' content
alone.

7.1 Verdict
-----------

Both whole runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tool does not accept ``--record`` and ``--release`` in one run. No
whole run was therefore made in this build. The Makefile now has
``signoff-LEVEL`` (a whole run with ``--record``) and ``release-LEVEL``
(``--release``, against that record), and ``make signoff RELEASE=1``
runs both in order. Its build folder was lost with its machine, so
release 1.0 was built again from an empty one (Sections 1 to 5).

7.2 Step Times
--------------

=================================  ========  ========
Step                               Ended     Minutes
=================================  ========  ========
partition synthesis                09:17:52  1
partition to placement             09:22:04  4
partition tree                     09:24:08  2
partition global route             09:31:05  7
partition detailed route, fill     10:04:46  34
partition final, GDS               10:05:53  1
partition views, three corners     10:09:00  3
top floorplan to placement         10:15:10  6
top tree, global route             10:28:41  13
top detailed route, fill           10:52:06  24
top ECO (three sessions)           11:52:13  60
top final, GDS                     11:54:41  2
own checks (SPEF, flat timing,     13:05:03  70
clock, edge, simulations, floor.)
=================================  ========  ========

The partition's global route database has the same input hash as the
fifth pass's, and its extracted figures and timing views are the same
to the last digit (``channel_slow_setup.txt``, ``channel_slow.lib``).
The top's fill database is byte-identical to the fifth pass's; its ECO
is the first one built at sign-off's capacitance (commit 28c95f6).

7.3 Figures of That Build
-------------------------

===========================================  ======================================
Check                                        Result
===========================================  ======================================
partition extracted, slow setup              +0.885 / +0.741 / +0.411 ns (core/div2/div4)
partition extracted, fast hold               +0.064 ns
top extracted (sign-off capacitance)         setup +0.642 ns (clk_div2), hold +0.047 ns fast
top ECO, slow session                        setup -1.006 ns before; 95 drivers sized, 28 + 63 buffers
top ``signoff --only timing``                PARTIAL, 8 groups pass: setup +0.243 ns, hold +0.074 ns
flat timing, func slow / typ / fast          PASS: setup +0.243 / +1.752 / +2.330 ns
flat timing, hold                            PASS: +0.043 ns (fast, both modes)
clock report, func slow                      PASS: 4.883 ns insertion, 0.449 ns skew, 22,053 sinks
edge report                                  PASS: channel 20, top 18 relations, 0 exceptions
edge report, flat (by hand, 23:22)           PASS: 154 relations, 0 exceptions between registers
floorplan report                             PASS: 51.3%, channels 39.84 um
floorplan checks, both levels                PASS
scan shift                                   PASS: 20 chains over 3,263 edges
reset known / divider phase                  PASS / PASS (5 gate sets)
mutant proofs                                PASS: 3 proofs, 3 spoiled variants fail
IR drop                                      FAIL: no power table (no whole run)
``make handoff``                             FAIL at handoff-readback: "missing FILE" in
                                             flow/handoff/compare_ports.tcl, which reads the
                                             top's whole-run report; not looked into further
===========================================  ======================================

7.4 Not Run
-----------

- The whole runs of both levels with ``--record`` and with ``--release``.
- ``make ir-drop`` (it needs both whole runs' instance power).
- The read-back of ``make handoff`` (see above); the view-writing steps
  before it ran.
- ``make pictures`` on this build.
