.. ============================================================================
.. specification.rst - LTE cell searcher datasheet
.. ============================================================================

=====================================
LTE Cell Searcher (cell_search)
=====================================

1. Description
==============

``cell_search`` searches four receive antennas at once for the LTE primary
synchronization signal (PSS) and combines them. Each antenna is served by
one hardened partition, ``channel``, which decimates 12-bit I/Q samples at
30.72 Msps by 16 and correlates the result against the three PSS roots
(25, 29 and 34) at every one of the 9,600 timing hypotheses of a half frame.
The top level sums the four channels' energies, accumulates them
non-coherently over one to eight half frames, keeps the eight best
candidates of each root, and refines the timing and the fractional
frequency offset with two cyclic-prefix correlation passes. The method
follows "LTE Sector Search and Initial Synchronization", Sections IV.A and
IV.B, and "Cell Search Procedures in LTE Systems", Sections II and III.

The block is built on IHP SG13G2 with one 1.2 V supply. It holds
16 single-port SRAMs, three in each partition and four at the top.

2. Clocks
=========

2.1 Clock table
---------------

The block has the clocks in the following table.

============  =========  ==========  ====================================  =======================================
Clock         Frequency  Period      Source                                Logic
============  =========  ==========  ====================================  =======================================
clk_core      137 MHz    7.299 ns    port at the northeast corner          PSS correlators, window SRAMs
clk_div2      68.5 MHz   14.599 ns   clk_core gated on every second edge   long-lag correlator, accumulation,
                                                                           sorter, control, report stream
clk_div4      34.25 MHz  29.197 ns   clk_core gated on every fourth edge   FIFO read side, CIC, half-band,
                                                                           cyclic-prefix correlator
clk_adc       30.72 MHz  32.552 ns   port on the south edge                ADC capture, FIFO write side
pclk          50 MHz     20.000 ns   port on the north edge                APB registers
rpt_clk       68.5 MHz   14.599 ns   clk_div2 forwarded to an output port  report stream receiver
test_clk      25 MHz     40.000 ns   port clk_core in scan shift           every register
============  =========  ==========  ====================================  =======================================

clk_core, clk_div2 and clk_div4 are synchronous. clk_adc and pclk are
asynchronous to them and to each other.

2.2 Divided clocks
------------------

The divided clocks are made by clock gates, not by dividing flip-flops.
One ``clk_core`` trunk runs to five gate sets, one at the clock entry of
each partition and one in the top's logic band. A gate set holds three
``sg13g2_slgcp_1`` cells whose test enable is ``test_mode``. The first
passes every ``clk_core`` edge, the second the edges on which
``div2_enable`` was high in the preceding cycle, and the third those on
which ``div4_enable`` was high.

A two-bit counter ``phase`` in ``clock_divider`` counts ``clk_core``
cycles. It is held at 0 while ``rst_n`` is asserted. A ``clk_div2`` edge
falls on every ``clk_core`` edge at which ``phase`` leaves an odd value,
and a ``clk_div4`` edge on every edge at which it leaves 3. Every
``clk_div4`` edge is therefore also a ``clk_div2`` edge. The enables pass
through the same number of ``clk_core`` registers to every gate set, so
all five gate sets open on the same edge. The enables leave a decode
register and then one final register for each gate set, and a partition
feeds them to its gates with no register of its own.

After ``rst_n`` the first ``clk_div2`` edge is the second ``clk_core``
edge after the synchronized core reset releases, and the first
``clk_div4`` edge is the fourth. The synchronized ``clk_div2`` and
``clk_div4`` resets release 4 and 8 ``clk_core`` edges after the core
reset. After scan shift without a reset, the first two ``clk_core``
edges may not follow the counter, and the relation holds from the third.

In scan shift (``test_mode`` = 1) every gate is open and every register
runs on ``test_clk``.

2.3 Crossings between the synchronous clocks
--------------------------------------------

Every path between clk_core, clk_div2 and clk_div4 is timed at its real
edge relation. No false path and no multicycle path is set among them.

Where a slower clock reads a faster one, the source holds its data and
its valid for at least one period of the slower clock. A partition holds
``energy_valid`` and the energies for exactly two ``clk_core`` cycles, so
exactly one ``clk_div2`` edge captures them.

Where a faster clock reads a slower one, the source toggles a flag with
each new word and holds the word until the next toggle. The reader
registers the flag and the word on every one of its own edges and takes
the registered word when the registered flag differs from its previous
value. Each word is taken exactly once.

2.4 Asynchronous crossings
--------------------------

Only these paths cross between asynchronous clocks:

* ``clk_adc`` to ``clk_div4`` through ``sample_fifo`` (16 entries, Gray
  pointers through four-stage synchronizers),
* ``pclk`` to and from ``clk_div2`` through request and acknowledge
  toggles (four-stage synchronizers),
* ``clk_div2`` to ``clk_adc`` through the start request toggle (four-stage
  synchronizer),
* the three reset ports, and each reset's copy on the far side of every
  crossing (two-stage synchronizers).

Pointer and toggle synchronizers have two more stages than the reset
synchronizers on the same side. A reset of one side therefore clears the
far side's copy of the pointer or toggle before the changed value leaves
its synchronizer, so no false word or request is seen.

3. Resets
=========

3.1 Reset ports
---------------

The three reset ports in the following table are asserted low and
asynchronously.

=========  ==========================================================
Port       Domain
=========  ==========================================================
rst_n      clk_core, clk_div2 and clk_div4, in the top and partitions
rst_adc_n  clk_adc, in the top and partitions
presetn    pclk
=========  ==========================================================

Each is synchronized at the top in each of its clocks by ``reset_sync``
(five synchronizers), with asynchronous assertion and release on the
second edge of its clock. The synchronized resets go to the partitions
as ``rst_core_n``, ``rst_div2_n``, ``rst_div4_n`` and ``rst_adc_n``, so
every partition leaves reset on the same edge. In scan shift each
synchronized reset follows its port directly.

On the far side of each asynchronous crossing, the foreign reset is
synchronized into the local clock with a stretched, synchronous assertion
and clears only that crossing's state (pointers, toggles, handshake
registers). Logic that keeps running in the local domain is never reset
asynchronously by a foreign reset.

3.2 A reset of one domain alone
-------------------------------

``rst_n`` alone
  Every clk_core, clk_div2 and clk_div4 register is reset. A running
  search ends without a report, and the report stream drops ``rpt_valid``.
  The FIFO write side is cleared too and drops ADC samples until the read
  side has left reset. The APB configuration registers keep their values.
  While the search logic is in reset, an APB access to a register behind
  the ``clk_div2`` crossing completes with ``pslverr`` and has no effect.
  STATUS and HYPOTHESES then read 0.

``rst_adc_n`` alone
  The clk_adc registers and both sides of every partition's FIFO are
  reset. A running search ends with ``STATUS.adc_reset`` set, and its
  report is streamed with the ``adc_reset`` flag.

``presetn`` alone
  The APB registers return to their reset values and both sides of the
  APB handshake are cleared. A running search continues undisturbed,
  because the ``clk_div2`` side keeps its own copy of the configuration,
  taken at START. A START write that ``presetn`` interrupts may or may not
  start a search, once at most, with the CONFIG written before it.

No port accepts a transfer while the logic behind it is in reset.

4. Signal Processing
====================

4.1 Sample numbering
--------------------

A search starts when START is written. The top raises ``ctl_search`` to
each enabled partition and then sends ``adc_start`` on one ``clk_adc``
edge to all four partitions. In each partition, ``adc_capture`` marks the
first valid sample after ``adc_start`` as sample zero. Full-rate samples
are numbered f = 0, 1, 2, ... from sample zero.

Sample zero restarts the decimation phase of the CIC and half-band
filters in every partition, and the count of decimated samples. Decimated
sample n is completed by full-rate sample 16n + 15. The first three CIC
outputs and the first four decimated samples after sample zero are
transient and are never used.

4.2 Decimation chain
--------------------

The input sample x[f] has 12-bit signed I and Q. The chain has the same
arithmetic on I and Q.

CIC decimator
  Third order, decimation by 8, differential delay 1, with 21-bit
  two's-complement integrators and combs that wrap on overflow. Output j
  is taken after full-rate sample 8j + 7 and equals, for j >= 3,

  c_raw[j] = sum over i = 0..21 of g[i] * x[8j + 7 - i]  (modulo 2^21)

  where g is the impulse response of three cascaded 8-sample moving sums
  (g = 1, 3, 6, 10, 15, 21, 28, 36, 42, 46, 48, 48, 46, 42, 36, 28, 21, 15,
  10, 6, 3, 1). The output is c[j] = c_raw[j] >> 9 (arithmetic shift,
  12-bit signed).

Half-band decimator
  Seven taps h = (-1, 0, 9, 16, 9, 0, -1), decimation by 2. Decimated
  sample n is

  d_raw[n] = -c[2n+1] + 9 c[2n-1] + 16 c[2n-2] + 9 c[2n-3] - c[2n-5]

  y[n] = d_raw[n] >> 5, saturated to 12-bit signed (-2048 to 2047).

Outputs
  The PSS correlator takes x8[n] = (y[n] + 8) >> 4, and the cyclic-prefix
  correlator takes the full-rate samples v[f] = (x[f] + 8) >> 4, both
  saturated to 8-bit signed (-128 to 127). The long-lag correlator takes

  x6[n] = min(31, (y[n] + 32) >> 6)  (6-bit signed, -32 to 31)

  All three are rounded to the nearest integer, halves upwards. x6 is
  formed from y, not from x8, because rounding twice differs by one LSB
  (y = 24 gives x6 = 0 but (x8 + 2) >> 2 = 1). Rounding towards minus
  infinity would leave a mean of -0.5 LSB on I and Q, a constant in every
  product. It matters most for x6, which has about 1 LSB rms at the
  lowest input levels (Section 4.9), where the constant would outweigh
  the repeated PSS. In the cyclic-prefix sums it would add 0.5 to every
  product, and in the PSS energies the same term scaled by each segment's
  coefficient sum.

Fixed delay
  The chain's group delay is 19.5 full-rate samples. Decimated sample n
  stands for full-rate sample 16n - 20.

4.3 Search timeline
-------------------

A search over N half frames (N = 1 to 8) uses the history
S = 9,728 decimated samples. Hypothesis h (0 to 9,599) of half frame k
(0 to N - 1) is the window of 128 decimated samples starting at
n = S + 9,600k + h, and is computed when sample n + 127 has been written.
Its global hypothesis number is g = 9,600k + h. Positions are given
relative to full-rate sample t0 = 16S - 20 = 155,628, so hypothesis g
stands for full-rate position u = 16g.

The phases of a search are:

1. History of 9,728 decimated samples (5.07 ms) after sample zero.
2. Accumulation over N half frames of hypotheses.
3. Decision on the coarse position and the root (Section 4.8).
4. Cyclic-prefix pass 1, at a step of 8 samples.
5. Cyclic-prefix pass 2, at a step of 1 sample below the upper edge of
   the first result.
6. Report.

4.4 Window buffer
-----------------

A 64x64 SRAM holds the last 256 decimated samples x8, four per word.
Sample n lies in word (n / 4) mod 64, lane n mod 4, with I in bits
16 * lane + 15 to 16 * lane + 8 and Q in bits 16 * lane + 7 to 16 * lane.
Each sample is written into its own lane with the bit mask as it
arrives. The buffer is written continuously from reset.

4.5 PSS correlator
------------------

The reference of root u is the PSS of "Cell Search Procedures in LTE
Systems", Section II, the Zadoff-Chu sequence d_u(m) of length 62 on
subcarriers -31 to -1 and 1 to 31, taken to the time domain at 1.92 Msps:

  z_u[k] = sum over m of d_u(m) exp(j 2 pi m k / 128),  k = 0..127

Each root is quantized to 4-bit signed I and Q,
a_u[k] = round(7 Re(z_u[k]) / M_u) and b_u[k] = round(7 Im(z_u[k]) / M_u),
with M_u the largest \|Re\| or \|Im\| of z_u and rounding half away from zero.
Roots 29 and 34 are complex conjugates, so a_34 = a_29 and b_34 = -b_29,
and one set of four real products serves both.

For hypothesis window start n and segment s = 0..3, with xr, xi the I and
Q of x8[n + k]:

  R_s = sum over k = 32s..32s+31 of (xr a[k] + xi b[k])

  I_s = sum over k = 32s..32s+31 of (xi a[k] - xr b[k])

  E = min(65535, (sum over s of R_s^2 + I_s^2) >> energy_shift)

E is the 16-bit energy of each root. The cycles that a hypothesis takes
are given in Section 5.2. The three energies of a hypothesis leave
the partition at most 80 ``clk_core`` cycles after its last sample is
written. While a search runs, the window is read for every decimated
sample written, also before the first hypothesis of the accumulation. A
sample that arrives while the previous read is still running sets the
partition's late status. Its hypothesis then waits for that read and is
computed in full, and a newer sample replaces a waiting one, whose
hypothesis is then never computed (Section 4.8). The 80-cycle bound
holds for every hypothesis that did not wait.

4.6 Long-lag correlator
-----------------------

A 2048x64 SRAM holds a ring of 9,730 samples of x6, five per word. For
every decimated sample n >= 9,600 the product is

  q[n] = x6[n] * conj(x6[n - 9,600])

and the moving sum over 128 products is

  M(n) = sum over i = max(9,600, n - 127) .. n of q[i]

with 20-bit I and Q. The metric of window start p is

  L(p) = min(65535, (Re(M)^2 + Im(M)^2) >> lag_shift),  M = M(p + 127).

During a search, the partition sends L(p) with ``lag_index`` =
(p - S) mod 9,600 for every window start p >= S until the search ends.

4.7 Cyclic-prefix correlator
----------------------------

The cyclic-prefix correlator sums the products

  P[t] = v[t] * conj(v[t + 2,048])

over windows of 144 samples. For a centre position c (relative to t0,
0 to 153,599), the prefix grid is the set of useful-part starts
U = t0 + c + 153,600 q + d_i for every integer q, with d_0 = 0 and
d_(1 + 7m + l) = 2,208 + 15,360 m + 2,192 l for slot m = 0..9 and symbol
l = 0..6, except (m, l) = (9, 6), which equals d_0 of the next half frame.
The window of offset o before useful start U is t = U + o - 144 to
U + o - 1.

A pass has a base offset o_0, a step (8 or 1), and a start hypothesis
g_s. A pass at step 8 has 32 offsets and a pass at step 1 has 128, and
offset k is o_k = o_0 + step * k. The pass sums, for each offset, the
windows of the 70 consecutive grid prefixes whose first window (offset
o_0) starts at or after full-rate position 16 g_s:

  C_k = sum over the 70 prefixes of sum over the window of P[t]

C_k has 30-bit signed I and Q, which holds 10,080 full-scale products.
The sums are kept in the prefix SRAM beside the sample ring
(Section 6.3).

The products of one prefix form its region, from the first window start
to the last window end, which is 144 + step * (offsets - 1) products long
(392 at step 8, 271 at step 1). When the stream reaches the first product
of a region, the correlator records the ring index of its old sample.
Once the stream has written the ring word that holds the region's last
new sample, the region is read back from the ring and its products and
their running sum are formed in order. Each window start subtracts the
running sum before it from the offset's sum, and each window end adds the
running sum through it, by a read and a write of the sum word. The window
starts of the first prefix of a pass write their values without a read,
which clears the previous pass.

A prefix becomes due (its trigger) with the ring write of the word that
holds its last new sample. The ring's writes take precedence over the
processing, and every other cycle of it is a fetch read, a fetch capture,
a pair load, a product, a sum read, capture or write, or one of three
closing cycles. The following table gives the counts for a prefix with
the region's first sample in lane 3 of its word (the worst case) and the
resulting bound, with ring writes in at most one cycle of four.

===============================  ==========  ==========
Quantity                         Step 8      Step 1
===============================  ==========  ==========
Word pairs fetched               99          69
Products                         392         271
Sum updates (3 cycles each)      64          256
Cycles besides ring writes       983         1,318
Bound on the processing          1,311       1,758
===============================  ==========  ==========

The old word j of a region of p word pairs is overwritten
1,540 - 4 p + 4 j samples after the trigger, which is at least 1,144 + 4 j
at step 8 and 1,264 + 4 j at step 1. The same count of cycles up to the
read of each old word stays at least 234 cycles below this at step 8. At
step 1 it does not cover words 59 and above, so an assertion checks
every old word read in simulation. The next prefix is due at least 2,192
samples after a trigger.

The output of a pass starts D samples after the last prefix's trigger,
with D equal to the bound above (1,311 at step 8, 1,758 at step 1).
Samples arrive at most once per cycle, so processing has ended by then,
and the start does not depend on how the ring writes fell during the
processing. Partitions whose streams differ by a synchronizer cycle
therefore start their output within that cycle. The first word follows
the sample that starts the output by 7 ``clk_div4`` cycles. The
partition sends the sums in order of k, with ``cp_offset`` = k mod 32
and one toggle of ``cp_valid`` for each, one word every 16 ``clk_div4``
cycles. At step 1, offsets 32 to 127 therefore repeat ``cp_offset`` 0 to
31. For bits 6 and 5 of k, the top counts each partition's words with
``cp_offset`` 31 since the request. The top combines one offset in
about 23 ``clk_div2`` cycles, so the spacing lets it take the four
partitions' words as they arrive without storing them. The output takes 512 ``clk_div4`` cycles at step 8 and 2,048 at
step 1.

Every pass request sets the first-prefix state and abandons any
processing, wait or output in progress. When ``search_run`` is low, the
correlator stays idle and sends nothing.

4.8 Combining and decision
--------------------------

Energies
  The top adds the energies of the enabled partitions for each
  hypothesis, shifts the 18-bit sum right by 2 + ceil(log2 N), and adds
  it to the accumulated value. Half frame 0 writes the shifted sum.
  Each shifted sum is at most 65,535 / N, so N of them always fit in
  16 bits and the accumulation cannot saturate. STATUS.saturation and
  the report's saturation flag are kept for software and read 0.

Half frames and words
  The first hypothesis of a search belongs to half frame 0, and each
  later one to the half frame of the hypothesis combined before it,
  unless its h is lower, which starts the next half frame.
  Hypotheses 4j to 4j + 3 of a half frame share one word per root
  (Section 6.3). The word is written back after hypothesis 4j + 3, or,
  if that one was replaced, when a hypothesis of a later word arrives.
  The last half frame is not written back.

Replaced hypotheses
  A hypothesis that a newer sample replaced in any enabled partition
  (Section 4.5) is not combined and adds nothing in its half frame, and
  half frame 0 writes 0 for it. Its accumulated energy is therefore the
  sum over the half frames in which it was combined. A hypothesis
  replaced in the last half frame is no candidate.

End of the accumulation
  The accumulation ends with hypothesis 9,599 of the last half frame.
  If that hypothesis was replaced, it ends when the long-lag position of
  the lowest enabled partition reaches g = 9,600 N + 8, and a hypothesis
  combined later is ignored. The energies of a hypothesis reach the top
  at most 1 + 80 / m positions after its own long-lag metric, where m is
  the number of ``clk_core`` cycles per decimated sample, so the end cuts
  off no hypothesis while m is above 10 (``clk_core`` above 19.2 MHz).

Candidates
  On the last half frame, the eight largest accumulated energies of each
  root are kept in descending order, with their hypothesis numbers h. A
  new energy enters only if it is greater than the eighth, and it is
  placed after any equal energy. The lists start empty, so a hypothesis
  also enters while a list holds fewer than eight.

Long-lag peak
  The top adds the metrics of the enabled partitions for each position
  of the N half frames and keeps the largest sum and its h_lag (the first
  one, on a tie).

Decision
  The coarse position h_c and the root come from the candidate with the
  largest energy among the 24 whose h lies from h_lag - 127 to
  h_lag + 145 (modulo 9,600). On a tie the lower root, then the lower
  rank, wins. ``agree`` is then 1. If no candidate lies there,
  h_c = h_lag, the root is that of the largest candidate overall (the
  lower root on a tie), and ``agree`` is 0.

  The window holds every position at which a cell's long-lag metric can
  peak. With h_P the PSS peak, the PSS symbol and its prefix give 137
  repeated products from h_P - 9 to h_P + 127, so the metric of window
  start p holds any of them only for p from h_P - 136 to h_P + 127. A
  strongest path up to one prefix (9 positions) after the first moves h_P
  later by as much. Without noise or data the metric is flat from h_P - 9
  to h_P, and it falls by only about 1.5% per position outside, so the
  data subcarriers in the decimated band and the 6-bit long-lag samples
  move its maximum well away from that plateau. Over 10,000 clean LTE
  cells at 500 LSB rms, h_lag - h_P ranged from -30 to +27 with slowly
  falling tails, and over 2,000 cells of 150 to 2,000 LSB rms from -30 to
  +14 (runs/input_levels.rst), so no window fitted to a measured spread
  holds every cell.

Pass 1
  Centre c = 16 h_c, o_0 = -128, step 8.

Pass 2
  Centre c = 16 h_c, o_0 = o_u - 104 = 8 k_u - 232, step 1, 128 offsets,
  with o_u = -128 + 8 k_u from pass 1. Pass 2 therefore covers o_u - 104
  to o_u + 23, o_0 lies from -232 to +16, and o_2 from -232 to +143.

Pass result
  The top sums the enabled partitions' C_k and forms P_k = Re^2 + Im^2.
  It takes k* as the first offset of the largest P_k, and k_u as the
  last offset whose P_k is at least 7/8 of the largest. The offsets
  arrive in order of k, so k_u is the last offset for which
  8 P_k >= 7 max(P_k, largest P so far). The result is valid if
  0 < k* < K - 1, with K = 32 offsets for pass 1 and 128 for pass 2.
  ``timing_valid`` is pass 2's validity alone. Pass 1 only places pass 2,
  and a plateau that reaches pass 1's edge is still found by pass 2.
  The phase of the sum at k* is phi = atan2(Im, Re) as a 16-bit signed
  value with 32,768 for pi, accurate to 8 LSB. The fractional frequency
  offset is -phi / 65,536 subcarrier spacings.

  Through a multipath channel the prefix metric is a sum of triangles
  with corners at the path delays, and it is nearly flat from one path
  to the next. Pass 1 and pass 2 sum prefixes half a frame apart, so
  their maxima can lie more than 30 samples apart. The upper edge k_u
  keeps the later, stronger paths inside pass 2, and the 128 offsets
  hold the corners of paths up to 104 samples before it, which covers
  every delay of the four-path channel of DR-10 (runs/prefix_passes.rst).

  The partition starts a pass's output D samples after its last prefix
  became due (Section 4.7, 1,311 at step 8 and 1,758 at step 1) and
  sends pass 1's 32 words in 512 ``clk_div4`` cycles and pass 2's 128
  words in 2,048.

Start of a pass
  Pass 1 starts at g_s = 9,600 N + 256 and pass 2 at g_s = 9,600 N +
  10,256. A request reaches every partition while its latest long-lag
  position g_last is at most g_s - 136, which puts the partition at
  least two hypotheses ahead of the pass's first window, so all
  partitions begin with the same prefix. The decision is ready a few
  positions after the last hypothesis of the accumulation (g_last about
  9,600 N, or 9,600 N + 9 when hypothesis 9,599 of the last half frame
  was replaced), so pass 1's request leaves about 105 positions of
  margin. Pass 1's last window, with its lag of 2,048 samples, ends at
  most 156,054 full-rate samples (9,754 positions) after 16 g_s. Its
  first window starts less than 2,208 samples after 16 g_s, its 70
  prefixes span at most 151,408 samples, and its offsets and lag add
  2,439. The word that holds this sample is written at most 3 samples
  later, and the output starts D = 1,311 samples after that, at most
  157,368 samples (9,836 positions) after 16 g_s. The 32 words
  (7 + 31 x 16 cycles after the start, 29 positions) and the top's last
  sum (2 positions) then bring pass 1's result at most 9,867 positions
  after g_s on the stream. The long-lag position trails the stream by
  at least 127, so g_last is then at most g_s + 9,740 against the limit
  of g_s + 9,864 for pass 2's request, which leaves about 124 positions
  of margin. The margin therefore relies on that trail, since a g_last
  that kept up with the stream would be 3 positions late. The model
  check ``test_pass_two_request_has_margin`` follows the same timeline
  for every case. A request that came later would start the pass at the
  first grid prefix still ahead of the partition's stream, so partitions
  could begin on different prefixes. The margins above keep that from
  happening.

Timing
  The final timing is T = (t0 + 16 h_c + o_2) mod 153,600, the full-rate
  sample number, from sample zero and modulo a half frame, of the first
  sample of the PSS symbol's useful part, with o_2 = o_0 + k_2 from pass 2.

4.9 Input levels
----------------

The search serves input levels from 150 to 2,000 LSB rms, with
energy_shift and lag_shift set for the cell's level and bandwidth by the
rule of "Interface of cell_search", Section 2.2. The level is the
complex rms, sqrt(mean(I^2 + Q^2)), of one channel's ADC samples.

Over this range a clean LTE cell of 72, 200, 600 or 1,200 subcarriers
(1.4 to 20 MHz) is found. The cell is a fully loaded downlink with QPSK
on every data subcarrier and the PSS and SSS at the same power per
subcarrier, received on one path with a frequency offset of at most 0.4
subcarrier and an SNR of 25 dB or more. Every channel carries it at the
same level with its own carrier phase. With N = 1 and channel_enable
0xF the report then gives agree = 1, the cell's root, timing_valid = 1
and T equal to the first sample of its PSS symbol's useful part
(Section 4.8).

The ADC clips 0.4% of the samples at 1,000 LSB rms, 3.9% at 1,400 and
15% at 2,000, which the search tolerates. Below 150 LSB rms the x6 of a
20 MHz cell has well under 1 LSB rms, and such a cell can be missed.

5. Sizing
=========

5.1 Correlator lanes
--------------------

The size parameter ``LANES`` in ``channel_pkg`` sets the number of PSS
correlator lanes per root. It is planned as 2, and any value from 2 to 4
is accepted. Each lane takes one tap per ``clk_core`` cycle, so a
hypothesis takes 128 / LANES cycles, rounded up, plus one window write.

A partition is estimated at 17,000 cells and the top's own logic at
14,000. The first synthesis counts the cells, and ``LANES`` is then set
within its range to come nearest 17,000 cells per partition. If the
design is still off the estimate, the estimate is corrected. Logic is
never added or removed to reach a size.

The first synthesis gave 35,153 cells per partition and 19,959 for the
top's own logic, without buffers, at ``LANES`` = 2 (runs/sizing.rst).
Most of the difference is the cyclic-prefix correlator's 32 complex sums
of 30 bits. ``LANES`` therefore stays at 2, and the planned size is
corrected to the measured one.

5.2 Cycle budgets
-----------------

A decimated sample lasts 520.8 ns. New samples come from ``clk_div4``
logic, so they reach the correlators 68 or 72 ``clk_core`` cycles apart,
and a hypothesis must complete within the shorter interval. The cycle
counts are given in the following table.

=================================  ========  ==========================
Work                               Clock     Cycles
=================================  ========  ==========================
Decimated sample                   clk_core  68 or 72, 71.35 on average
Hypothesis, LANES = 2              clk_core  64 + 1 = 65
Hypothesis, LANES = 3              clk_core  43 + 1 = 44
Hypothesis, LANES = 4              clk_core  32 + 1 = 33
Four decimated samples             clk_div2  about 143
Accumulation of four hypotheses    clk_div2  2
=================================  ========  ==========================

For every four hypotheses the accumulator reads and writes one word of
each root, which is 6 SRAM accesses. The three words lie in three
different SRAMs (Section 6.3), so the accesses take one read cycle and
one write cycle. A hypothesis that arrives for a later word than the one
held, after a replaced hypothesis, is added once the held word is
written back and its own is loaded. The accumulator is then busy for at
most 7 ``clk_div2`` cycles, and one more for each word of half frame 0
in between, which is written with 0. Hypotheses arrive at least 32
cycles apart.

6. Memories
===========

6.1 Macros
----------

The block uses three single-port SRAMs of the IHP SG13G2 kit, each 64
bits wide with a bit mask. Their sizes and their read access times at
the slow corner, from the kit's Liberty views, are given in the
following table.

==================================  =================  ===========
Kit macro                           Size (um)          Read access
==================================  =================  ===========
RM_IHPSG13_1P_64x64_c2_bm_bist      784.48 x 64.36     5.2 ns
RM_IHPSG13_1P_1024x64_c2_bm_bist    784.48 x 336.46    7.3 ns
RM_IHPSG13_1P_2048x64_c2_bm_bist    784.48 x 626.7     9.0 ns
==================================  =================  ===========

Every macro has its signal pins along its south edge in R0. Read data
appears one cycle after the clock edge and goes straight into a
register. The macros are used only through the wrappers ``sram_64x64``,
``sram_1024x64`` and ``sram_2048x64``. Each wrapper ties ``A_DLY`` high
and holds the BIST port idle (``A_BIST_EN`` and every other ``A_BIST_*``
input at 0), so the macro always serves its functional port.

6.2 Instances
-------------

The instances are used as the following table shows.

==================  =========  =====  =======  ========  =======================================
Unit                Level      Count  Macro    Clock     Contents
==================  =========  =====  =======  ========  =======================================
window_buffer       channel    4      64x64    clk_core  decimated samples x8 (Section 4.4)
cp_correlator       channel    4      1024x64  clk_div4  last 3,584 full-rate samples v and the
                                                         sums C_k of the pass (Section 4.7)
lag_correlator      channel    4      2048x64  clk_div2  ring of decimated samples x6 (Section 4.6)
energy_accumulator  top        4      2048x64  clk_div2  accumulated energies, 7,200 of 8,192
                                                         words
==================  =========  =====  =======  ========  =======================================

Like the window (Section 4.4), the long-lag SRAM is written
continuously from reset.

6.3 Word layouts
----------------

Each word holds several samples or energies in lanes, as the following
table shows. In a sample lane, I lies in the upper half and Q in the
lower half.

===========  =====================  ======================  =========================
Memory       Lanes per word         Lane l                  Write
===========  =====================  ======================  =========================
window       4 samples, 8-bit I/Q   Section 4.4             one lane, with the bit mask
prefix       4 samples, 8-bit I/Q   bits 16l + 15 to 16l    whole word, after lane 3
long-lag     5 samples, 6-bit I/Q   bits 12l + 11 to 12l    one lane, with the bit mask
accumulator  4 energies, 16 bits    bits 16l + 15 to 16l    whole word
===========  =====================  ======================  =========================

Consecutive samples fill lanes 0 upwards and then the next word. The
prefix ring holds 3,584 samples in words 0 to 895. Its index starts at 0
with the first sample after ``rst_div4_n`` and wraps after word 895. The
sample 2,048 positions after ring index i therefore lies at index
(i + 2,048) mod 3,584, in the same lane. Words 896 to 1,023 of the
prefix SRAM hold the sums, C_k in word 896 + k, with the 30-bit I in bits
59 to 30 and the 30-bit Q in bits 29 to 0. Bits 63 to 60 are written as
0. The long-lag ring wraps after 1,946 words, and bits
63 to 60 of its words are never written.

The four accumulator SRAMs form one space of 8,192 words. The energy of
hypothesis h and root code r (0 for 25, 1 for 29, 2 for 34) lies in lane
h mod 4 of word a = 2,400 r + floor(h / 4). Bits 12 and 11 of a select
the SRAM and bits 10 to 0 the address in it. For any h the three roots'
words lie in three different SRAMs.

7. Floorplan
============

7.1 Utilization
---------------

Utilization is the standard-cell area over the part of the core that
cells may use, measured on the routed layout without fill. The SRAMs,
their halos and every hard placement blockage are taken out of the core,
and an area where they overlap is taken out once. The partition has one
such blockage, over the macro column north of the 64x64 SRAM, because a
cell there could reach its logic only around the column. A soft blockage
stays in, because cells may be legalized there. Every SRAM keeps a halo
of 10 um. The utilization of a partition must be at most 52%.

A placed partition has no clock tree or repair buffers yet, so it is
judged with its standard-cell area grown by 15%, the growth that
Section 7.2 allows for them.

7.2 Partition outline
---------------------

The first outline assumes that the cells estimated in Section 5.1, at
25 um2 each, are the final placed area of a partition, after scan, clock
tree and repair. The
macros stand flush with the west core edge, so each halo lies inside
the core on three sides. The core area is derived in the following
table.

==========================================  ==========
Part                                        Area (um2)
==========================================  ==========
Standard cells, 17,000 x 25 um2             425,000
Rows for them at 52% utilization            817,310
SRAMs (64x64, 1024x64 and 2048x64)          806,070
Halos                                       57,940
Core                                        1,681,320
==========================================  ==========

At 1:1.5 the core is 1,059 um wide and 1,588 um tall. A margin of about
10 um on each side holds the pins and the ends of the rows, so a
partition measures about 1,079 um by 1,611 um. The outline is derived
again from the measured area of the first placed netlist, with the
growth that the clock tree and repair add.

The first placed netlist had 609,400 um2 of cells after scan. With 15%
growth for the clock tree and repair, 52% utilization needs 1.35 mm2 of
rows besides the SRAMs and their halos. At 1:1.5 the partition outline is
therefore 1,240.32 um by 1,860.60 um, on the placement grid. The placed
partition measured 44.4% before the clock tree and repair.

The outline was derived a third time from the routed partition of the
first full pass (``make floorplan-report``, runs/own_layout_checks.rst).
Its cells take 714,409 um2, which is 51.88% of the 1,377,062 um2 of core
left by the SRAMs and their halos. At 52% and 1:1.5 that area gives an
outline of 1,239.36 um by 1,859.34 um, on the placement grid. It is 0.96 um
narrower and 1.26 um shorter than the outline above, which is therefore kept.

It was derived a fourth time from the partition routed on the RTL of
commit 7d32f02 (``make floorplan-report`` on the fourth pass of the top,
runs/cell_search_route.rst, Section 10). Its cells take 718,584 um2, which
is 52.2% of the same 1,377,062 um2. At 52% and 1:1.5 that area gives an
outline of 1,241.76 um by 1,862.70 um.

The outline of the layouts from the fifth pass on allows 0.5% of cell
area (722,177 um2) for the change that a new layout brings, since the
partition is placed and repaired again on the new outline. At 52% these
cells need 1,388,802 um2 of rows, and with the 865,494 um2 that the SRAMs
and their halos block, a core of 2,254,296 um2. At 1:1.5, with the core
margins of 10.08 um and 11.34 um, the outline is therefore 1,243.68 um by
1,865.64 um on the placement grid (2,320,259 um2). The cells of the fourth
pass would fill 51.7% of its core.

These derivations counted the placement blockage over the macro column
as free core. By the definition of Section 7.1 the routed partition on
this outline fills 53.5% (715,797 of 1,338,798 um2), above the 52%
limit, and 52% would need an outline of 1,258.56 um by 1,887.90 um. The
outline is kept, because the partition holds release 1.0's slot in the
die and the SoC, so the limit is missed.

7.3 Partition bands
-------------------

Each SRAM needs a band of logic along its pin edge. The macros therefore
form a column against the west core edge, and logic bands run across the
full width between them. The following table gives the bands from south
to north. Heights include the halos.

=============  ============  ==============================================
Band           Height (um)   Contents
=============  ============  ==============================================
South logic    150           ADC pins, adc_capture, sample_fifo, CIC and
                             half-band, cp_correlator
1024x64, R0    336.46        pins face the south band
Halos          20            between the two large SRAMs
2048x64, MX    626.7         pins face the middle band
Middle logic   220           lag_correlator, pss_correlator
64x64, R0      64.36         pins face the middle band
North logic    about 170     clock_gates, output registers,
                             channel_control, north pins
=============  ============  ==============================================

With the outline of Section 7.2 derived again, the south band was
430 um, the middle band 280 um, the north band 91 um and the east strip
426 um, in proportion to the cell area of their units. The outline of the
fifth pass is 5.04 um taller and 3.36 um wider, shared in the same
proportion: the south band takes 432.7 um, the middle band 281.8 um, and
the north band and the east strip the remainder. The figures below are
those of the first outline.

The bands up to the 64x64 take 1,417.5 um of the 1,588 um core height,
and the north band takes the remainder, of which 10 um is the 64x64's
halo. East of the column, a strip of 264 um (1,059 um less the 784.48 um
macros and their 10 um halo) joins the south and middle bands. When the
outline is derived again, the north band keeps at least 60 um of rows
and the east strip at least 200 um.

7.4 Die
-------

The four partitions sit side by side along the south edge, from
``u_channel0`` in the west to ``u_channel3`` in the east. The top's logic
and SRAMs lie north of them. The die size is derived in the following
table.

=========  ==================================================  =========
Direction  Parts                                               Size (um)
=========  ==================================================  =========
Width      20 um edge, four partitions of 1,079 um, three      4,476
           channels of 40 um, 20 um edge
Height     20 um strip for the ADC pins and the clk_adc tree,  2,478
           partition 1,611 um, top logic band 200 um,
           2048x64 row 626.7 um, 20 um edge
=========  ==================================================  =========

The die is therefore about 4,480 um by 2,480 um on the first outline.
With the partition derived again, the same parts gave 5,121.60 um by
2,727.48 um, on the placement grid. The outline of the fifth pass
(Section 7.2) gives 5,135.04 um by 2,732.52 um (14,031,600 um2), which
the die takes with it. The channels between partitions are at
most 40 um wide, and each partition's origin is rounded down to the
placement grid, so they measure 39.84 um.

The top logic band lies along the partitions' north edges, with the
energy capture registers of each channel above its partition. The four
2048x64 SRAMs lie north of the band in R0 with their pins facing it, two
west and two east of a central gap. The gap, 1,803.68 um wide, holds
``apb_regs``, ``search_control`` and ``report_stream`` under their
north-edge pins, the APB and report pins over its west half and the test
pins over its east half. An east corridor of 100 um carries the ``clk_core``
trunk from the northeast corner down to the logic band.

The band's height is set by wiring rather than area. About 390 signals
cross the middle of the band (the 162 result bits of two partitions and
about 70 control, enable and reset bits that run to all four), and
200 um gives 476 tracks on each of Metal3 and Metal5. The top's own
14,000 cells (350,000 um2) fill about 22% of the band and the central
gap together.

7.5 Pin edges
-------------

The ports lie on the edges given in the following table.

=========  =====================================  ====================================
Level      Ports                                  Edge
=========  =====================================  ====================================
top        adc0_* to adc3_*                       south, each group under its partition
top        clk_adc, rst_adc_n                     south, in the centre channel
top        rpt_*, APB                             north
top        test_mode, scan_en, scan_in, scan_out  north, east half
top        clk_core, rst_n                        northeast corner
channel    clk_adc, rst_adc_n, adc_start,         south
           adc_i, adc_q, adc_valid
channel    every other port                       north
=========  =====================================  ====================================

8. Clock Tree Budget
====================

The ``clk_core`` trunk delivers the same latency to the clock pins of
the four partitions. Every sink of the three synchronous clocks, in the
partitions and at the top, is balanced to one die-wide target, so the
top's own registers and SRAMs are given the partition pin latency plus
the partition's internal latency.

8.1 Limits
----------

The limits hold at the slow corner with the derates of 5% that the
constraints set, in both modes, as given in the following table. In
``shift`` every sink is clocked by ``test_clk`` from the ``clk_core``
port, the ``clk_adc`` and ``pclk`` trees through their clock muxes.

===============  ======  ======  ==============================================
Figure           Mode    Limit   Sinks
===============  ======  ======  ==============================================
Insertion delay  func    5.1 ns  every flop and SRAM, from its clock port
Insertion delay  shift   5.1 ns  every flop and SRAM, from the clk_core port
Skew             func    0.7 ns  the sinks of clk_core, clk_div2 and clk_div4
Skew             shift   0.7 ns  the same sinks, reached from the clk_core port
                                 through no clock mux
===============  ======  ======  ==============================================

Insertion delay is the latest late arrival at a sink. Skew is the
largest late arrival at one sink less the early arrival at another, less
the difference of late and early arrival at the last pin that their
clock paths share, which the timer removes as common path pessimism.
It is measured die-wide on the flat layout over every pair of sinks.
``make clock-report`` judges both figures in both modes at the slow
corner and reports the typical and fast corners.

8.2 Shares
----------

The tree is budgeted without derates, in the shares of the following
table. The derates add 5% to every arrival, and to the skew of two sinks
5% of each one's tree below the last pin that they share.

===============  =======================================================
Figure           Share
===============  =======================================================
Insertion delay  top trunk 2.35 ns, partition 2.45 ns, margin 0.30 ns
Skew             top between partition pins 0.12 ns, partition 0.45 ns,
                 top sinks outside the partitions' range 0.03 ns,
                 margin 0.10 ns
===============  =======================================================

The partition balances its three trees to one target latency, because
its ``clk_core`` sinks lie near its north pins and its ``clk_div4``
sinks 1.4 mm away in the south band.

The shares are derived from the measured trees. The top trunk is the
flat arrival at a partition's sinks less the partition's own arrival at
the same sinks, so it includes the top's drive of the partition's clock
pin. Die-wide insertion is the latest top trunk plus the partition's
latest sink, and die-wide skew is the spread of the top trunks between
partition pins plus the partition's own spread, plus any top sink outside
the range of the partition sinks. The following table gives insertion
from the flat clock report on the top's fourth pass (commit fe8310a) and
the partition's own arrivals (``flow/stage_timing.tcl`` on its final
database, signed off at d1226e6), both in ``func`` and without derates.

==========  =============  ============  ============  =========
Corner      Top trunk ns   Partition ns  Insertion ns  Margin ns
==========  =============  ============  ============  =========
slow        2.206 - 2.306  2.367         4.673         0.427
typ         1.569 - 1.631  1.519         3.150         1.950
fast        1.168 - 1.269  1.059         2.328         2.772
==========  =============  ============  ============  =========

The skew figures of the same runs are given in the following table. The
top's own sinks lie inside the range of the partition sinks in every
run, so they add nothing.

==========  ===============  ==================  ==============  =======  =========
Corner      Partition pins   Partition spread    Top sinks       Skew     Margin ns
            spread ns        ns                  outside ns      ns
==========  ===============  ==================  ==============  =======  =========
slow        0.100            0.422               0               0.522    0.178
typ         0.062            0.244               0               0.307    0.393
fast        0.101            0.164               0               0.265    0.435
==========  ===============  ==================  ==============  =======  =========

Each share is the slow-corner figure with a small allowance for the next
layout: 0.04 ns on the top trunk, 0.08 ns on the partition's insertion,
0.02 to 0.03 ns on each skew term.

9. Power
========

The block has one supply, ``VDD`` and ``VSS``. Its grid is given by
level in the following table.

=========  ==================================================================
Level      Grid
=========  ==================================================================
channel    Metal1 rails along the rows, TopMetal1 stripes that are the
           partition's supply pins, and Metal5 straps across the Metal4
           supply pins of each SRAM, joined to the TopMetal1 stripes
top        Metal1 rails, Metal5 and TopMetal1 grid outside the partitions,
           and TopMetal2 straps over the whole die, which join the
           partitions' TopMetal1 pins
=========  ==================================================================

The static IR-drop limit is 3% of the supply per rail. The drops of the
two levels add, so each level is allowed 1.5% (18 mV).

10. Routing
===========

The routing layers of each level are given in the following table.

=========  =========================  ============================
Level      Signals                    Power only
=========  =========================  ============================
channel    Metal1 to Metal5           TopMetal1
top        Metal1 to TopMetal1, over  TopMetal2
           the top's own area
=========  =========================  ============================

The top routes no signal over a partition.

11. Scan
========

Every register is a scan flop. Each partition has four chains and the
top four, 20 in all, on ``scan_in[19:0]`` and ``scan_out[19:0]``. The
chains are assigned to the ports as the following table shows.

=================  ===============================  ============================
Level              Ports                            Chains
=================  ===============================  ============================
top                scan_in[3:0], scan_out[3:0]      4
u_channel0 to 3    scan_in[4c+7:4c+4] and           4 in each, one for each of
                   scan_out[4c+7:4c+4], channel c   clk_core, clk_div2,
                                                    clk_div4 and clk_adc
=================  ===============================  ============================

Each chain stays within one clock tree, and no chain ends on the first
stage of a synchronizer.

In scan shift, ``test_mode`` and ``scan_en`` are 1 and ``test_clk`` runs
at 25 MHz on the ``clk_core`` port. The test enable opens every clock
gate, so the dividers are bypassed, and the two clock multiplexers put
the ``clk_adc`` and ``pclk`` roots on ``clk_core``. The synchronized
resets follow their ports (Section 3.1). When ``test_mode`` returns to 0,
the enable pipelines bring both dividers back in phase with
``clk_core``.

12. Verification
================

12.1 Testbench
--------------

The self-checking testbench ``tb/cell_search_tb.sv`` is written from
this specification and "Interface of cell_search". It drives the four
ADC channels from the stimulus of ``tests/cases``, receives the report
on ``rpt_clk`` and compares it with the report that the reference model
expects. It tests each partition where it stands (``dut.u_channel0`` to
``dut.u_channel3``). The plusarg ``+test=NAME`` selects one of the runs
in the following table.

============  ==============================================================
Run           Purpose
============  ==============================================================
workload      sustained search over two half frames, which counts the
              hypotheses combined in one half frame of input and gives
              the activity for power
reset_core    START in the first cycle after ``rst_n`` ends, ``rst_n``
              alone in mid-traffic, and an APB access in the first
              ``pclk`` cycle after release
reset_adc     ``rst_adc_n`` alone during searches at several FIFO pointer
              phases, then a full search, a search whose long-lag window
              holds no candidate, and an ADC overrun at a 14.7 ns
              ``clk_adc`` that sets overflow and late status
reset_apb     ``presetn`` alone during a search with channels 0, 2 and 3
backpressure  report stream with ``rpt_ready`` held low at times, at a
              frequency offset that puts the pass-2 peak's real part
              next to zero
cfo07         frequency offset of 0.7 subcarrier (DR-1)
cfo10         frequency offset of 1.0 subcarrier (DR-1), then the case
              ``lowlevel``, a 20 MHz cell at 213.6 LSB rms that must be
              reported at its planted timing with ``timing_valid`` = 1
              (Section 4.9)
prefix        residual timing of exactly 0 (DR-9), then the same case
              started 4 ``pclk`` cycles after a 14.6 ns ``rst_adc_n``,
              with the ADC stream running across both, its sample zero
              found from T against the START rule of "Integration of
              cell_search", Section 4.2
multipath     four paths, the strongest at 96 samples (DR-10), then the
              case ``fourpath``, paths at 0, 33, 67 and 96 samples of
              amplitudes 0.78, 0.93, 0.32 and 1.0, which must be reported
              at the full-range maximum of pass 2's prefix sums with
              ``timing_valid`` = 1
fullscale8    full-scale cell over eight half frames (DR-12)
divider       divider phase after reset, after a second reset and after
              scan shift (DR-7)
registers     register map, error responses, accesses while ``rst_n``
              is asserted, and overflow and late status cleared at START
============  ==============================================================

The run ``adc_reset_start`` repeats the second search of ``prefix`` on
the case given by ``+case``, with the START on the ``pclk`` rise given by
``+start_delay`` after the release, and with ``+first=0`` no search
before it. It is not among the sign-off runs.

12.2 Reference model and unit tests
-----------------------------------

The reference model in ``model/`` computes the expected reports with the
integer arithmetic of Section 4. It writes the stimulus tables, the case
files and the expected reports in ``tests/cases``, and its own checks
confirm that those files equal its output. Unit tests under
``tests/units/<unit>/`` exercise single units (for example the FIFO,
the decimators, the long-lag correlator and the accumulator). Each runs
once as written, where it must pass, and once with a spoiled expected
value, where it must fail.

12.3 Assertions
---------------

The RTL carries the assertions in the following table.

=====  =============================  ========================================
Item   Unit                           Property
=====  =============================  ========================================
DR-8   pss_correlator                 the energies of every hypothesis leave
                                      within the latency of Section 4.5
DR-11  channel_control,               each decimated sample is taken once
       energy_combiner, cp_combiner   by the window and the long-lag
                                      correlator, each partition word is
                                      captured once at the top, and a
                                      partition's energies skip a
                                      hypothesis only within three words
                                      of its late status
=====  =============================  ========================================

12.4 Sign-off
-------------

Sign-off is the installed ``signoff`` command, configured in
``signoff/`` for ``channel`` and for ``cell_search``. Its limits stand in
``signoff/channel.limits.toml`` and ``signoff/cell_search.limits.toml``.
It runs the testbench on RTL and netlists with coverage and mutants, and
checks equivalence, clock-domain crossings, timing in both modes at the
slow and fast corners, electrical rules, the layout, the power grid,
IR drop, DRC and LVS. Every landing runs the lock, design and testbench
checks, and the early checks of each level on its placed or synthesized
design.

12.5 Own checks
---------------

The targets that ``signoff`` does not measure are covered by the
project's own scripts in the following table. Each is a make target that
ends in a PASS or FAIL line and fails on a missing input. The run records
``runs/own_simulations.rst``, ``runs/flat_timing.rst`` and
``runs/own_layout_checks.rst`` give their results and the bad inputs on
which each was seen to fail.

=====================  ============================  ========================================
Target                 Script                        Check
=====================  ============================  ========================================
sim-scan-shift         tests/gate/scan_shift         a pattern shifted through every chain of
                                                     both levels' netlists returns after
                                                     exactly the traced chain length
sim-reset-known        tests/sim/reset_known         in Icarus, no output of the top is
                                                     unknown after each reset alone and all
                                                     together
sim-divider-phase      tests/gate/divider_phase      the five gate sets' divided clocks are in
                                                     phase with clk_core after reset, in scan
                                                     shift and after leaving it (DR-7)
prove-mutants          tests/formal/mutants          k-induction proofs that the surviving
                                                     mutants 29, 30 and 95 change no port and
                                                     92 only the CIC's own, each proof with a
                                                     spoiled variant that must fail
flat-timing            flow/flat_timing.tcl          both levels' netlists and parasitics
                                                     timed as one design, every mode and
                                                     corner
clock-report           flow/clock_report.tcl         insertion delay and skew of Section 8,
                                                     die-wide on the flat layout
edge-report            flow/edge_report.tcl          every path among the three synchronous
                                                     clocks at its real edge relation, no
                                                     false path, each multicycle path with its
                                                     written reason
floorplan-report       flow/floorplan_report.tcl     partition utilization against Section
                                                     7.1 and the channels between partitions
                                                     against Section 7.4
ir-drop                flow/ir_drop.tcl              the two levels' static drops together,
                                                     against Section 9
LEVEL-check            flow/check_floorplan.tcl      the placed design and the flow's settings
                                                     against Sections 7, 10 and 11; the
                                                     partition's in CI, both in make signoff
=====================  ============================  ========================================
