.. ============================================================================
.. release_1_0.rst - the release build of commit b8873b9, first attempt
.. ============================================================================

=================================
Release 1.0: First Build Attempt
=================================

Release 1.0 is not signed off. This record gives the build of commit
b8873b9 from a clean checkout with an empty build folder, started at
09:16:47 UTC with ``make signoff SIGNOFF_FLAGS="--record --release"``
and ``THREADS`` at 8. The top's synthesis was started by hand beside it
(``make synth-cell_search``); its output depends on its inputs' content
alone.

1. Verdict
==========

Both whole runs stopped at once with::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The tool does not accept ``--record`` and ``--release`` in one run. No
whole run was therefore made in this build. The Makefile now has
``signoff-LEVEL`` (a whole run with ``--record``) and ``release-LEVEL``
(``--release``, against that record), and ``make signoff RELEASE=1``
runs both in order. That is the next build; its layout stages are
already in the build folder and need not be redone.

2. Step Times
=============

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

3. Figures of This Build
========================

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

4. Not Run
==========

- The whole runs of both levels with ``--record`` and with ``--release``.
- ``make ir-drop`` (it needs both whole runs' instance power).
- The read-back of ``make handoff`` (see above); the view-writing steps
  before it ran.
- ``make pictures`` on this build.
