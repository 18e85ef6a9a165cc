.. ============================================================================
.. channel_place.rst - partition placement and its timing
.. ============================================================================

=====================
Partition Placement
=====================

1. Run
======

``make channel-place`` ran the flow from the synthesized netlist: floorplan
(macro column, rows cut at a 10 um halo, tie cells), scan replacement with
four chains stitched in name order, the power grid, then global placement
without pins, chains re-stitched by location, pins by their regions,
timing-driven global placement, ``repair_design`` and legalization. It
takes about 2.5 minutes on 8 threads. The tool's own lines::

    chain 0: 1151 flops, u_window_buffer/read_data\[0\]$_DFF_PN0_ to u_pss_correlator/upper_imag\[12\]$_DFFE_PN0P_
    chain 1: 398 flops, u_lag_correlator/lag_metric\[1\]$_DFFE_PN0P_ to u_channel_control/energy_shift\[4\]$_DFFE_PN0N_
    chain 2: 3153 flops, u_cp_correlator/write_buffer\[10\]$_DFFE_PN0P_ to u_cp_correlator/accumulator_real\[287\]$_DFFE_PN0P_
    chain 3: 477 flops, u_sample_fifo/g_read_pointer_sync\[2\].u_sync/sync_stage\[2\]$_DFF_PN0_ to u_sample_fifo/memory\[4\]\[20\]$_DFFE_PP_
    [INFO GPL-1004] Minimum Feasible Density        0.4900 (cell_area / free_area)
    [INFO GPL-1014] Final placement area: 690906.26 (+4.56%)
    [INFO RSZ-0038] Inserted 13 buffers in 13 nets.
    max displacement          220.2 u
    delta HPWL                    5 %
    [INFO PSM-0040] All shapes on net VDD are connected.
    [INFO PSM-0040] All shapes on net VSS are connected.

.. image:: channel_place.png

The picture shows the placement density with the 1024x64 SRAM (R0) over
the south band, the 2048x64 SRAM (MX) above it, the 64x64 SRAM (R0) under
the north band, and the east strip joining the bands.

2. Timing at placement
======================

Setup slack of each clock at the slow corner is given in the following
table (``func``, ideal clocks, placement parasitics).

==========  =======  =========  ==========
Clock       WNS ns   TNS ns     Failing
==========  =======  =========  ==========
clk_adc     12.859   0          0
clk_core    -0.632   -15.944    114
clk_div2    -0.006   -0.041     8
clk_div4    -3.065   -2,907.9   2,927
test_clk    16.962   0          0 (shift)
==========  =======  =========  ==========

Every failing endpoint is a reset pin: ``rst_div4_n``, ``rst_core_n`` and
``rst_div2_n`` each reach their whole domain (``rst_div4_n`` 3,153 flops
across the south band) through chains of ``sg13g2_buf_1`` that
``repair_design`` built for the fanout limit of 8, 7 to 14 levels deep::

    Startpoint: rst_div4_n (input port clocked by clk_core)
    Endpoint: u_cp_correlator/write_buffer[10]$_DFFE_PN0P_
              (recovery check against rising-edge clock clk_div4)
                      3.65   25.55 ^ input external delay
         8    0.23    0.44   26.28 ^ place12318/X (sg13g2_buf_1)
         ...
                             -4.63   slack (VIOLATED)

The ports are budgeted against ``clk_core`` (doc/constraints.rst, Section
4), so each reset tree has 3.43 ns inside the partition. A tree of
``sg13g2_buf_8`` or ``sg13g2_buf_16`` of four levels covers that; the
timing repair after the clock tree must build it, or the RTL can register
each reset once more inside the partition.

The worst data paths meet timing. Those of each clock, with the cells on
the path and the slack:

=========  =======  =====  =====================================================================
Clock      Slack    Cells  Path
=========  =======  =====  =====================================================================
clk_core   1.025    2      u_window_buffer/u_sram/u_macro/A_DOUT[5] to u_window_buffer/read_data[5]
clk_div2   2.701    0      ctl_cp_request to u_channel_control/cp_request
clk_div4   1.675    1      scan_in[2] to u_cp_correlator/write_buffer[10] (SCD)
clk_div4   11.249   2      u_channel_control/search_run to u_cp_correlator/run
=========  =======  =====  =====================================================================

The window SRAM's read access (5.4 ns at the slow corner) is the longest
data path; no path through the RTL's logic is near the period yet.

Hold is -0.60 ns at worst before any hold repair, with ideal clocks.

3. Not run
==========

Clock tree, routing, hold repair and parasitic extraction belong to the
later stages and were not run here.
