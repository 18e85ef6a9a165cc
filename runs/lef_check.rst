.. ============================================================================
.. lef_check.rst - hand-off LEFs against release 1.0's outline and pins
.. ============================================================================

=====================================
Hand-off LEFs against Release 1.0
=====================================

1. Check
========

Release 1.1 takes release 1.0's place in the SoC, so each level's
hand-off LEF must keep release 1.0's outline and pins. ``make
lef-check`` compares ``build/handoff/lef/LEVEL.lef``, as
``handoff-physical`` writes it, for ``channel`` and ``cell_search`` with
``flow/handoff/release_1_0_lef.tsv``. ``handoff-readback`` runs it
beside its other read-backs, so ``make handoff`` fails when either LEF
differs from release 1.0's. The report goes to
``build/handoff/readback/lef_release.txt``.

``flow/handoff/lef_check.tcl`` reads each LEF statement by statement
and turns the level's macro into rows, which the following table lists.
A statement that it does not know fails the check, and so does a
missing LEF or table.

===========  ================================================================
Row          Compared
===========  ================================================================
macro        class, FOREIGN, ORIGIN, SITE and SYMMETRY where present, size
pins         count of pins, read by the parser and counted again as the
             file's PIN lines, which must agree
pin          direction and use of every pin, supply pins included
shape        layer and rectangle of every port shape, to 0.001 um
===========  ================================================================

Obstructions and antenna areas are not compared. The abstract's
obstructions follow the placed cells, and doc/integration.rst promises
only their layers, which ``check_lef.tcl`` holds. The antenna areas
follow the cells behind each pin. The check fails on any row that one
side has and the other has not, and prints the first 20 of them, each
marked with the side that holds it.

2. Table
========

The table was written by ``make lef-table
LEF_RELEASE=RELEASE/handoff/lef`` from release 1.0's hand-off LEFs,
where RELEASE is the build folder of commit 83b1911 (runs/release_1_0.rst).
Its header names the generator and gives the SHA-256 sums of both LEFs. After
writing it, the generator compares those LEFs with the table again. It
holds 854 rows of ``channel`` and 895 of ``cell_search``.

The table was also checked against the release LEFs with awk, outside
the script, as the following table shows.

===========  ======================  ======================  =================
Level        PIN lines in the LEF    pins in the table       pin rectangles
===========  ======================  ======================  =================
channel      268                     268, same names         314 in both
cell_search  267                     267, same names         357 in both
===========  ======================  ======================  =================

The check also fails when the table's own pin count disagrees with the
pins that it names, so a row lost from the table is found.

3. Runs
=======

On release 1.0's own LEFs (``make lef-check
LEF_FOLDER=RELEASE/handoff/lef``) both levels passed::

    ok   channel: 854 rows equal release 1.0's, outline 1243.680 1865.640 um, 268 pins
    ok   cell_search: 895 rows equal release 1.0's, outline 5135.040 2732.520 um, 267 pins
    lef-check: PASS

The check was seen to fail, with exit 1, on the inputs in the following
table. Each fault was put into a copy of release 1.0's LEFs or of the
table under the build folder.

===========================  ================================================================
Input                        Verdict
===========================  ================================================================
``adc_i[0]`` moved           in ``channel``, east by one track (0.48 um): ``FAIL channel: 2
                             rows differ from release 1.0, first only in release 1.0: pin
                             adc_i[0] shape Metal2 869.180 0.000 869.380 0.720``, and the
                             new shape at 869.660
``scan_out[19]`` removed     in ``cell_search``: ``FAIL cell_search: 5 rows differ from
                             release 1.0``, the pin count 266 against 267 and the pin's
                             direction, use and shape
``cell_search.lef`` missing  ``FAIL cell_search: no LEF .../cell_search.lef``
no LEF at all                ``make lef-check`` in an empty build folder: ``FAIL channel:
                             no LEF build/handoff/lef/channel.lef``, and the same for
                             ``cell_search``
``TAPERRULE`` in a pin       ``FAIL channel: pin adc_i[0]: unparsed statement TAPERRULE``
table without ``adc_valid``  ``FAIL table holds 267 pins of channel, its pin count says 268``
table missing                ``FAIL no table build/none.tsv``
===========================  ================================================================

4. Not Run
==========

``make handoff`` itself was not run with the check in place, because no
release 1.1 database exists yet. The check ran by its own target on
release 1.0's LEFs and on the copies above.
