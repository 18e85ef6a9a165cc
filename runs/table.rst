.. ============================================================================
.. table.rst - runs of the physical flow and their figures
.. ============================================================================

=========
Run Table
=========

Each run of the flow that decided something is listed below with its
figures. Timing is setup at the slow corner (1.08 V, 125 C) in mode
``func`` with 5% derates and the SDC's uncertainty, placement parasitics
and ideal clocks; hold is the worst hold slack under the same conditions,
before any hold repair. From the clock tree on (channel_route) clocks are
propagated, hold is after repair at the corner named, and parasitics are
those of the stage: placement estimates, global route, or extraction read
back as SPEF. DRC is the detailed router's count of markers.

==========================  ============  ========  =========  ========  ========  =====  ==========================
Run                         Stage         WNS ns    TNS ns     Hold ns   Overflow  DRC    Area
==========================  ============  ========  =========  ========  ========  =====  ==========================
channel_outline             synthesis     -         -          -         -         -      37,995 cells, 1,370,689 um2
channel_place (1040x1560)   floorplan     -         -          -         -         -      effective utilization 85%
channel_place (1240x1860)   placement     -3.065    -2,923.9   -0.60     n/m       n/m    638,188 um2 cells, 44.5%
partition_views, before     top place.    -8.553    -97.1      n/m       n/m       n/m    top cells 393,725 um2
partition_views, after      top place.    +0.428    0.0        -0.26     n/m       n/m    top cells 394,280 um2, 14.6%
channel_reset_retiming      placement     +1.283    0.0        n/m       n/m       n/m    637,373 um2 cells, 44.4%
cell_search on those views  top place.    +0.567    0.0        n/m       n/m       n/m    top, clk_core; all clocks met
cell_search, moved pins     top place.    +0.705    0.0        n/m       n/m       n/m    top, clk_core; all clocks met
channel_route, first        global route  n/m       n/m        n/m       661       n/m    north band over window SRAM full
channel_route               repair        +0.853    0.0        +0.124 s  n/m       n/m    1,517,845 um2 with SRAMs, 68%
channel_route               global route  +0.746    0.0        +0.079 s  0         n/m    1,520,861 um2 with SRAMs, 68%
channel_route               extracted     +0.909    0.0        +0.054 f  0         0      714,988 um2 cells, 49.8%
channel_route, rebuilt      extracted     +0.871    0.0        +0.050 f  0         0      714,409 um2 cells, 51.88%
cell_search_route           placement     +0.852    0.0        n/m       n/m       n/m    new views and pins
cell_search_route           repair        +0.244    0.0        +0.137 s  n/m       n/m    after four sessions
cell_search_route           global route  +0.336    0.0        +0.166 s  0         n/m    after repair on the routes
cell_search_route           sign-off      +0.500    0.0        -0.340 s  0         0      458,600 um2 cells; shift hold
cell_search_route, 2nd      repair        +0.225    0.0        +0.122 s  n/m       n/m    new tree script (17ff385)
cell_search_route, 2nd      global route  +0.347    0.0        +0.036 s  0         n/m    after repair on the routes
cell_search_route, 2nd      extracted     +0.549    0.0        +0.041 f  0         0      after two ECO sessions
cell_search_route, 2nd      sign-off      +0.382    0.0        +0.022 f  0         0      456,340 um2 cells; 7 electrical
cell_search_route, ECO      extracted     +0.538    0.0        +0.079 f  0         0      ECO sizing and SRAM pin buffers
cell_search_route, ECO      sign-off      +0.370    0.0        +0.049 f  0         0      456,924 um2 cells; 0 electrical
channel_route, 7d32f02      extracted     +0.868    0.0        +0.027 f  0         0      1,524,653 um2 with SRAMs, 68%
channel_route, 7d32f02      sign-off      +0.848    0.0        +0.011 f  0         0      SIGNOFF PASS, 38.44 mW
cell_search_route, 3rd      global route  -1.377    -9.6       -0.370 s  0         n/m    6.27 m global wire; M3 0.35, M5 0.10
cell_search_route, 3rd      extracted     -0.789    -11.3      +0.080 f  0         0      after ECO without setup repair
cell_search_route, 3rd      sign-off      -1.821    -54.59     +0.044 f  0         0      472,495 um2 cells; whole run
cell_search_route, 3rd ECO  extracted     -0.351    -2.291     +0.072 f  0         0      ECO with setup repair
cell_search_route, 3rd ECO  sign-off      -0.777    -14.58     +0.045 f  0         0      7 slew, 1 load over
cell_search_route, 4th      repair        +0.464    0.0        +0.121 f  n/m       n/m    rpt_clk padded, 14 pads
cell_search_route, 4th      global route  +0.470    0.0        -0.134 s  0         n/m    3.83 m, 5 extra iterations
cell_search_route, 4th      extracted     +0.802    0.0        +0.080 f  0         0      after three ECO sessions
cell_search_route, 4th      sign-off      +0.520    0.0        +0.053 f  0         0      454,529 um2 cells; SIGNOFF PASS
channel_route, 5th, 5.1 ns  extracted     -0.394    -0.394     n/m       0         0      scan_in[2] budget; stopped
channel_route, 5th, min 0   global route  -0.248    -0.248     +0.123 s  0         n/m    two delay cells; stopped
channel_route, 5th          global route  +0.374    0.0        +0.123 s  0         n/m    outline 1,243.68 x 1,865.64 um
channel_route, 5th          extracted     +0.411    0.0        +0.064 f  0         0      711,580 um2 cells, 51.3%
channel_route, 5th          sign-off      +0.426    0.0        +0.043 f  0         0      SIGNOFF PASS, 37.43 mW
cell_search_route, 5th      global route  -0.601    -6.385     -0.069 s  0         n/m    4.56 m, 13 extra iterations
cell_search_route, 5th      extracted     +0.530    0.0        +0.081 f  0         0      after three ECO sessions
cell_search_route, 5th      sign-off      -0.011    -0.011     +0.040 f  0         0      460,880 um2 cells; 1 endpoint
cell_search, ECO at 1.12 C  sign-off      +0.243    0.0        +0.074 f  0         0      scratch build, timing only
channel_route, release 1.0  sign-off      +0.426    0.0        +0.043 f  0         0      SIGNOFF PASS, 37.43 mW (83b1911)
cell_search_route, rel 1.0  extracted     +0.642    0.0        +0.047 f  0         0      before ECO, sign-off capacitance
cell_search_route, rel 1.0  sign-off      +0.243    0.0        +0.074 f  0         0      462,414 um2 cells; SIGNOFF PASS
==========================  ============  ========  =========  ========  ========  =====  ==========================

n/m: not measured. Utilization is standard-cell area over core area less
macro area. s and f: hold at the slow or fast corner. The first global
route's overflow is after 5 iterations, on the edges over the 64x64 SRAM
(channel_route.rst). The channel's setup misses at placement are all reset
recovery paths from ``rst_div4_n``, ``rst_core_n`` and ``rst_div2_n``
(channel_place.rst).
