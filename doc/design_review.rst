.. ============================================================================
.. design_review.rst - review findings and their coverage
.. ============================================================================

=============
Design Review
=============

1. Findings
===========

The architecture was reviewed before design work by working concrete
cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, clock and power plans, and the
design's own hazards. The findings are listed in the following table,
each with its failing case, its severity, the fix and the test or run
that covers it. The entries
DR-1 to DR-13 come from the first review of the architecture, SR-1 to SR-5
from a second one, and CR-1 to CR-8 from the review of the change that
gave pass 2 its 128 offsets and moved the prefix sums into the prefix
SRAM.

.. list-table::
   :header-rows: 1
   :widths: 6 30 7 30 27

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - DR-1
     - A coherent 128-tap PSS sum at a frequency offset of 0.6 to 1.0
       subcarrier loses 38 to 45 dB at the true position and peaks 50 to
       70 decimated samples away, so the coarse position misses every
       prefix.
     - high
     - The coarse position is the summed long-lag peak. The PSS
       correlator sums four coherent 32-tap segments non-coherently and
       gives the root near that peak, with a flag on disagreement.
     - Model cases and bench runs ``cfo07`` and ``cfo10``, with four
       antennas, one root and offsets of 0.7 and 1.0 subcarrier.
   * - DR-2
     - A search started right after reset reads window and long-lag
       words never written, and the long-lag sum needs the sample 9,728
       back.
     - high
     - Both SRAMs are written from reset, the long-lag ring holds 9,730
       samples, and hypotheses begin 9,728 decimated samples after
       sample zero.
     - Bench run ``reset_core``, with START in the first cycle after
       ``rst_n`` ends and a report equal to the model with no X.
   * - DR-3
     - ``rst_n`` alone after START replays a search from the ``pclk``
       request toggle, ``presetn`` alone changes the configuration under
       a running search, and an APB access during ``rst_n`` hangs.
     - high
     - Each reset is synchronized into the far side of every handshake,
       the ``clk_div2`` side copies the configuration at START, and APB
       answers ``pslverr`` while the search logic is in reset.
     - Bench runs ``reset_core`` and ``reset_apb``, each with an APB
       access in the first ``pclk`` cycle after release.
   * - DR-4
     - ``rst_adc_n`` alone resets only the FIFO write pointer, so the
       read side re-reads old samples, and ``rst_n`` alone lets the FIFO
       overflow.
     - high
     - Both FIFO sides reset when either domain resets, writes stop while
       the read side is in reset, and an ADC reset ends a search with a
       status bit.
     - Bench run ``reset_adc`` and the FIFO unit test with each reset
       alone at several pointer phases.
   * - DR-5
     - A ``clk_div2`` output with a 7.3 ns budget read on ``clk_core``
       can lock to the wrong parity.
     - high
     - ``clk_div2`` is forwarded as ``rpt_clk`` and the stream is timed
       against it.
     - Sign-off timing of ``rpt_*`` against ``rpt_clk``, and bench run
       ``backpressure`` with the receiver on ``rpt_clk``.
   * - DR-6
     - Trunks balanced only to the partition pins leave the top's
       ``clk_div2`` sinks about 2 ns early against a 0.7 ns skew limit.
     - high
     - Every synchronous sink at either level is balanced to one die-wide
       target latency.
     - Flat timing script, which measures the arrival spread of all
       sinks and hold on ``ctl_*``, ``rst_*`` and the energy capture.
   * - DR-7
     - Three gates at the clock port leave 4.3 ns of unshared tree per
       clock, so derates alone make 0.43 ns of skew on every crossing.
     - high
     - One ``clk_core`` trunk to a gate set at each partition and one at
       the top, with enables from one counter through equal pipelines.
     - Flat timing with derates, bench run ``divider``, and the divider
       phase simulation after reset and after scan shift.
   * - DR-8
     - Writing four samples per window word delays three hypotheses in
       four past the 80-cycle energy latency.
     - medium
     - Each sample is written into its own lane with the bit mask, and a
       hypothesis completes within 68 core cycles.
     - RTL assertion in ``pss_correlator`` on every hypothesis, with the
       ADC clock offset so that 68- and 72-cycle intervals occur.
   * - DR-9
     - Prefix windows centred on 16h miss the chain's delay of about 20
       samples, so every residual timing sits on the window edge.
     - medium
     - Position h stands for full-rate sample 16h - 20 ("LTE Cell
       Searcher (cell_search)", Section 4.2).
     - Model case and bench run ``prefix``, with the peak strictly inside
       the offsets and the position exact.
   * - DR-10
     - A step-1 pass covers only plus or minus 16 samples, and a channel
       with its strongest path at 96 samples puts the peak outside.
     - medium
     - Two passes, step 8 over plus or minus 128 around the decision's
       PSS peak (SR-1), then 128 offsets at step 1 from o_u - 104, with
       o_u the highest pass-1 offset within 7/8 of the largest power, so
       pass 2 holds every path corner up to 104 samples below o_u. Edge
       peaks of pass 2 are reported as not valid, and ``timing_valid``
       is pass 2's validity alone.
     - Model case and bench run ``multipath``, with four paths, the last
       strongest, and the model check ``test_four_path_cells_are_found``.
       ``model/sweep_prefix_passes.py --cells 100 --seed 1`` and
       ``--cells 100 --seed 3 --amplitudes 0.05 0.99`` at commit ccf85ea
       missed none of 200 four-path cells (paths at 0, 28, 63 and 96
       samples, earlier amplitudes 0.3 to 0.6 and 0.05 to 0.99 of the
       last) and none of 600 single-path cells in each run, where 64
       offsets from o_u - 56 missed 0 and 11 of the 200
       (runs/prefix_passes.rst). The bench has not yet run the 128-offset
       pass.
   * - DR-11
     - A faster clock reading a slower one without phase information
       stores each decimated sample four times.
     - medium
     - The slower side toggles a flag with each word and the reader acts
       on the change.
     - RTL assertions of one window write and one long-lag input per
       decimated sample, and of one capture per prefix word at the top.
   * - DR-12
     - Four channels over eight half frames need 21 bits, and 16-bit
       saturating words make the peak and its neighbours tie.
     - medium
     - The four-channel sum is shifted right by 2 + ceil(log2 N) before a
       saturating add, with a saturation status bit.
     - Model case and bench run ``fullscale8``.
   * - DR-13
     - The first outline gives 45% utilization by its own estimate, or
       59% with scan, tree and repair growth.
     - medium
     - The outline is derived again from the measured area of the first
       placed netlist at 1:1.5.
     - Floorplan check in CI after placement, and the measured
       utilization of the routed partition.
   * - SR-1
     - The long-lag maximum is not the PSS peak. Without noise or data it
       lies on a plateau of ten positions ending at the PSS peak, and in
       an LTE cell the data subcarriers in the decimated band and the
       6-bit long-lag samples move it tens of positions either way, so a
       window of plus or minus two, or of h_lag - 2 to h_lag + 11, takes
       a side lobe and pass 1 misses the prefixes.
     - high
     - The root and coarse position come from the best candidate from
       h_lag - 127 to h_lag + 145, every position at which a cell's
       long-lag metric can peak (specification, Section 4.8), and pass 1
       is centred on it.
     - Model check ``test_lte_cells_are_found`` (89 clean LTE cells of
       600 and 72 subcarriers, at 25 dB, 60 dB and without noise, and
       through the four-path channel of DR-10, nine of them missed by
       the window h_lag - 2 to h_lag + 11), the plateau check, and the
       ``peak_sorter`` unit test of both window edges and the wrap at
       9,599. Sweep of 2,000 cells before and after in
       runs/decision_window.rst. Bench runs ``prefix`` and ``workload``.
   * - SR-2
     - ``presetn`` or ``rst_adc_n`` alone clears far-side copies of a
       toggle or pointer asynchronously and at slightly different times,
       so running logic in another domain sees a false request or goes
       metastable.
     - high
     - Foreign resets are synchronized with a stretched, synchronous
       assertion and clear only the crossing state. Toggle and pointer
       synchronizers are two stages longer than the reset synchronizer.
     - Bench runs ``reset_apb`` and ``reset_adc``; FIFO and APB unit
       tests with each reset alone mid-traffic.
   * - SR-3
     - ``rst_n`` alone releases the partitions' ADC-side logic one cycle
       apart, and START can fall at any of 16 decimation phases, so
       channels are combined one hypothesis apart.
     - high
     - Sample zero restarts the decimation phase and the sample count in
       every partition, and hypotheses begin 9,728 decimated samples
       after it.
     - Bench run ``reset_core`` (four channels after ``rst_n`` alone,
       report equal to the model) and the CIC and half-band unit test of
       the restart.
   * - SR-4
     - Partitions compare the prefix position with their own sample
       counts, which differ by a sample, so they can start the prefix
       pass one prefix apart.
     - medium
     - Each pass starts at a fixed global hypothesis g_s sent well ahead,
       and every partition begins at the first grid prefix after it.
     - Bench runs (every report equal to the model) and the
       cyclic-prefix unit test.
   * - SR-5
     - 24-bit prefix sums over 70 prefixes wrap at normal signal levels
       (20.6 million at 12 dB below full scale).
     - medium
     - The partition accumulates all 70 prefixes and sends one set of 32
       sums of 30 bits.
     - Bench run ``fullscale8`` and the cyclic-prefix unit test at full
       scale.
   * - CR-1
     - Four paths of power 0.99, 0.05, 0.05 and 1.0 at 0, 30, 60 and 96
       samples hold every pass-1 offset from 0 to 96 within 0.965 of the
       largest power, so a pass 2 of 64 offsets ending near the upper
       edge of that plateau holds only part of it, and the data decide
       where on the plateau the maximum falls.
     - high
     - Pass 2 has 128 step-1 offsets from o_u - 104, where o_u is the
       highest pass-1 offset within 7/8 of the largest power.
     - Model sweep of four-path cells with the earlier paths at 0.05 to
       0.99 of the last (runs/prefix_passes.rst), the model check
       ``test_four_path_cells_are_found`` and bench case ``fourpath``.
   * - CR-2
     - ``timing_valid`` also needs 0 < k_1 < 31, so a cell whose plateau
       reaches pass 1's edge offset is reported invalid though pass 2
       finds its maximum inside its own offsets.
     - medium
     - ``timing_valid`` is pass 2's validity alone, and pass 1's is
       reported beside it.
     - ``cp_combiner`` and ``search_control`` unit tests, and the model
       sweeps of runs/prefix_passes.rst.
   * - CR-3
     - A ring of 3,840 samples is not a power of two, so addressing by
       the sample number's bits would write samples into the words of
       the sums, and the partner 2,048 samples back is not at a fixed
       bit offset.
     - medium
     - A ring index counts from reset and wraps at 3,584 samples (words
       0 to 895). The new sample of a product lies 2,048 indices after
       its old sample, modulo 3,584.
     - ``cp_correlator`` unit test, whose regions cross the ring's wrap.
   * - CR-4
     - The processing time of a prefix depends on where the ring writes
       fall, which a partition's FIFO synchronizer can move by a cycle,
       so partitions could send their sums further apart than the top's
       slack for combining one offset.
     - medium
     - Each pass's output starts a fixed number of samples after its
       last prefix became due, at least the counted worst case of the
       processing, with an assertion that the processing has ended.
     - ``cp_correlator`` unit test, which checks the first word's cycle
       of every pass, and the assertion in every bench run. A bench
       option that delays one partition's FIFO by a cycle was not made.
   * - CR-5
     - A pass cut short by ``rst_adc_n`` and followed at once by START
       could leave the next request ignored or mix stale sums into the
       new pass.
     - medium
     - Every request restarts the pass at its first prefix and abandons
       processing and output, and ``search_run`` low stops both.
     - ``cp_correlator`` unit test, with requests during processing and
       during output and ``search_run`` low during output.
   * - CR-6
     - The processing bound of a prefix was not derived.
     - low
     - The non-ring cycles of a prefix are counted (983 at step 8, 1,318
       at step 1) and the ring writes added (1,311 and 1,758). For step
       1 this count does not show that old words 59 and above are read
       before the ring overwrites them, so an assertion checks every
       old-word read.
     - Assertions in ``cp_correlator`` in the unit test and every bench
       run. The largest processing seen in the unit test was 565 cycles
       at step 8 and 986 at step 1.
   * - CR-7
     - One counter for the upper bits of k at the top would mislabel
       offsets when only some partitions are enabled.
     - low
     - Each partition has its own count, cleared at every request.
     - ``cp_combiner`` unit test.
   * - CR-8
     - The prefix SRAM holds the pass sums as well as the samples, which
       the statement of work does not describe.
     - low
     - The ring still holds a symbol and its prefix (3,584 of 2,192
       samples), and the specification (Sections 6.2 and 6.3) gives the
       layout.
     - None, a documentation finding.
