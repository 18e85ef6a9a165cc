.. ============================================================================
.. channel_outline.rst - partition outline from the first synthesized netlist
.. ============================================================================

======================================
Partition Outline from Measured Area
======================================

1. Synthesis
============

The first complete partition RTL was synthesized with ORFS (Yosys with
``read_slang``), ``SYNTH_HIERARCHICAL=1``, ``ABC_AREA=1`` and the slow
corner's Liberty. The cells of each unit, as Yosys counts them before the
floorplan removes ABC's buffers, are given in the following table.

==================  =======  ==============
Unit                Cells    Without buffers
==================  =======  ==============
cp_correlator       15,823   14,454
pss_correlator      10,342    9,717
  pss_coefficients     554      522
cic_decimator        3,469    3,261
sample_fifo          2,961    2,627
lag_correlator       2,674    2,488
halfband_decimator   1,737    1,656
channel_control        122      120
window_buffer          120      119
adc_capture             31       31
synchronizers          144      144
total               37,995   35,153
==================  =======  ==============

The top's own logic came to 21,398 cells (19,959 without buffers):
cp_combiner 6,042, peak_sorter 4,735, energy_accumulator 3,055,
energy_combiner 2,615, report_stream 1,738, lag_combiner 1,653,
search_control 737, apb_regs 585, synchronizers, gates and multiplexers 194.

The statement of work estimated 17,000 cells for a partition and 14,000 for
the top.
The partition is 2.2 times its estimate, above the limits' planned size of
34,000, and the top is 1.5 times its estimate, within its 28,000.
``LANES`` is already at its lowest value, 2.

2. First floorplan
==================

On the first outline of 1,040 x 1,560 um the floorplan reported::

    [INFO RSZ-0026] Removed 2842 buffers.
    [INFO IFP-0102] Core area:                      1565373.600 um^2
    [INFO IFP-0103] Total instances area:           1333371.632 um^2
    [INFO IFP-0104] Effective utilization:                0.852

That is 527,300 um2 of cells over 759,300 um2 of core less macros (69%),
before scan, which added 75,400 um2 (5,175 flops at about 15 um2 each).

3. Outline
==========

With 609,400 um2 after scan and 15% growth for the clock tree and repair,
the specification's utilization of 52% needs 1.35 mm2 of free core. The
outline became 1,240.32 x 1,860.60 um (1:1.5), with the macro column
unchanged and the bands re-sized to the units' areas: the south band holds
cp_correlator, cic_decimator, halfband_decimator and sample_fifo
(362,000 um2 of cells) and grew from 150 to 430 um; the middle band holds
pss_correlator and lag_correlator (189,000 um2) and grew from 220 to 280
um; the north band is 91 um and the east strip 426 um.

The placed partition then measured::

    ok   die 1240.32 x 1860.60 um
    ok   utilization 44.5% (cells 638188 um2, core less macros 1435463 um2)

The top's die follows from the partition's abstract: 5,121.60 x 2,727.48 um
in place of the first outline's 4,320 x 2,450 um. Both outlines are to be derived
again if the RTL's size changes, and the specification's floorplan section
needs the new figures.
