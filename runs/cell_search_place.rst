.. ============================================================================
.. cell_search_place.rst - top-level placement on the partitions' views
.. ============================================================================

=====================
Top-Level Placement
=====================

1. Run
======

``make cell_search-place`` placed the top from its synthesized netlist
(the partition as a black box) with the four partitions read through the
views of the placed partition (partition_views.rst). The die follows from
the partition's abstract, 1,240.32 x 1,860.60 um: four partitions 40 um
apart over a 20 um strip, a 200 um logic band, the four 2048x64 SRAMs
(R0, pins facing the band) two west and two east of the central gap with
a 100 um corridor at the east edge, 5,121.60 x 2,727.48 um in all.

.. image:: cell_search_place.png

The picture shows the placement density: the logic band over the
partitions and the central gap between the SRAM pairs, where the combiners,
the sorter, the APB registers and the report stream sit under their north
pins.

The floorplan check read::

    ok   utilization 14.6% (cells 394280 um2, core less macros 2696004 um2)
    ok   macro u_channel0 R0
    ok   macro u_energy_accumulator/g_bank\[0\].u_sram/u_macro R0, pins facing S
    ok   267 pins on their sides and layers
    ok   signal layers Metal2-TopMetal1, as the limits
    ok   supply wires on Metal1 Metal5 TopMetal1 TopMetal2
    ok   all 3325 scan flops on 4 chains

2. Timing at placement
======================

Every clock meets setup in ``func`` and ``shift`` (partition_views.rst).
The worst paths of the top's own logic, with the cells on each path:

=========  ======  =====  ==================================================================================
Clock      Slack   Cells  Path
=========  ======  =====  ==================================================================================
clk_core   0.428   5      u_channel0/scan_out[2] to scan_out[6] (the partition's chain 2)
clk_div2   1.301   6      u_energy_accumulator/g_bank[1].u_sram/u_macro/A_DOUT[33] to u_energy_accumulator/word[81]
clk_div2   1.589   43     u_search_control/channel_enable[2] to u_cp_combiner/sum_real[30]
pclk       6.866   15     paddr[6] to u_apb_regs/request_config[4]
rpt_clk    5.861   2      u_report_stream/rpt_data[25] to rpt_data[25]
=========  ======  =====  ==================================================================================

The path into ``u_cp_combiner``'s sums has 43 cells in one ``clk_div2``
period and is the deepest logic of either level. Hold is -0.26 ns at worst
before any repair.

3. Open
=======

The top's chain 0 mixes the ``clk_core`` and ``clk_div4`` branches of the
one trunk (18 flops); chain 1 holds 3,199 ``clk_div2`` flops. The top's
utilization is low because the logic band's height and the SRAM row are
set by the floorplan, not by the top's area.

3. Placement on the routed partition's pins
===========================================

The partition's north pins moved over its east strip when its north band
over the SRAM column was kept free of cells (channel_route.rst). The top
was placed again on views of the placed partition with those pins
(``make cell_search-place`` at commit 167d563). The
picture above is of this run. Setup at placement, slow corner, ``func``,
ideal clocks::

    clk_adc        10.520      0.000        0
    clk_core        0.705      0.000        0
    clk_div2        0.934      0.000        0
    clk_div4        4.937      0.000        0
    pclk            5.937      0.000        0
    rpt_clk         5.089      0.000        0

The floorplan check and early sign-off passed at both levels on these
databases.
