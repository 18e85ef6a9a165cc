.. ============================================================================
.. flow_checks.rst - flow and floorplan checks seen to fail on bad inputs
.. ============================================================================

======================================
Flow Checks Seen to Fail on Bad Inputs
======================================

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
macro mirrored, pin moved   flow/check_floorplan.tcl                CI, after placement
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

``check_setup`` passes a constraint on an exception that matches no path;
early sign-off judges those (exceptions: 3 of 3 passed at both levels). The
floorplan check does not yet judge scan chain order or length balance.
