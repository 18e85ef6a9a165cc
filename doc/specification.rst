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
16 single-port SRAMs: three in each partition and four at the top.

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
all five gate sets open on the same edge.

In scan shift (``test_mode`` = 1) every gate is open and every register
runs on ``test_clk``.

2.3 Crossings between the synchronous clocks
--------------------------------------------

Every path between clk_core, clk_div2 and clk_div4 is timed at its real
edge relation. No false path and no multicycle path is set among them.

* A slower clock reading a faster one: the source holds its data and its
  valid for at least one period of the slower clock. A partition holds
  ``energy_valid`` and the energies for exactly two ``clk_core`` cycles,
  so exactly one ``clk_div2`` edge captures them.
* A faster clock reading a slower one: the source toggles a flag with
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

Three reset ports are asserted low and asynchronously.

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
  Every clk_core, clk_div2 and clk_div4 register is reset: a running
  search ends without a report, and the report stream drops ``rpt_valid``.
  The FIFO write side is cleared too and drops ADC samples until the read
  side has left reset. The APB configuration registers keep their values.
  While the search logic is in reset, an APB access to a register behind
  the ``clk_div2`` crossing completes with ``pslverr`` and has no effect.

``rst_adc_n`` alone
  The clk_adc registers and both sides of every partition's FIFO are
  reset. A running search ends with ``STATUS.adc_reset`` set, and its
  report is streamed with the ``adc_reset`` flag.

``presetn`` alone
  The APB registers return to their reset values and both sides of the
  APB handshake are cleared. A running search continues undisturbed,
  because the ``clk_div2`` side keeps its own copy of the configuration,
  taken at START.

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
  The correlators take x8[n] = y[n] >> 4 (8-bit signed). The long-lag
  correlator takes x6[n] = y[n] >> 6 (6-bit signed). The cyclic-prefix
  correlator takes the full-rate samples v[f] = x[f] >> 4 (8-bit signed).
  All shifts are arithmetic and round towards minus infinity.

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

1. History: 9,728 decimated samples (5.07 ms) after sample zero.
2. Accumulation: N half frames of hypotheses.
3. Decision: coarse position and root (Section 4.8).
4. Cyclic-prefix pass 1, at a step of 8 samples.
5. Cyclic-prefix pass 2, at a step of 1 sample around the first result.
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
with M_u the largest |Re| or |Im| of z_u and rounding half away from zero.
Roots 29 and 34 are complex conjugates, so a_34 = a_29 and b_34 = -b_29,
and one set of four real products serves both.

For hypothesis window start n and segment s = 0..3, with xr, xi the I and
Q of x8[n + k]:

  R_s = sum over k = 32s..32s+31 of (xr a[k] + xi b[k])

  I_s = sum over k = 32s..32s+31 of (xi a[k] - xr b[k])

  E = min(65535, (sum over s of R_s^2 + I_s^2) >> energy_shift)

E is the 16-bit energy of each root. ``LANES`` lanes per root process
``LANES`` taps per ``clk_core`` cycle, so a hypothesis takes 128 / LANES
cycles plus one window write. The three energies of a hypothesis leave
the partition at most 80 ``clk_core`` cycles after its last sample is
written. A hypothesis that cannot start before the next sample arrives
sets the partition's late status.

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
g_s. Offset k (0 to 31) is o_k = o_0 + step * k. The pass sums, for each
offset, the windows of the 70 consecutive grid prefixes whose first
window (offset o_0) starts at or after full-rate position 16 g_s:

  C_k = sum over the 70 prefixes of sum over the window of P[t]

C_k has 30-bit signed I and Q, which holds 10,080 full-scale products.
After the pass, the partition sends the 32 sums, ``cp_offset`` = k, with
one toggle of ``cp_valid`` for each.

4.8 Combining and decision
--------------------------

Energies
  The top adds the energies of the enabled partitions for each
  hypothesis, shifts the 18-bit sum right by 2 + ceil(log2 N), and adds
  it to the accumulated value with saturation at 65,535. Half frame 0
  writes the shifted sum. A saturated add sets the saturation status.

Candidates
  On the last half frame, the eight largest accumulated energies of each
  root are kept in descending order, with their hypothesis numbers h. A
  new energy enters only if it is greater than the eighth, and it is
  placed after any equal energy.

Long-lag peak
  The top adds the metrics of the enabled partitions for each position
  of the N half frames and keeps the largest sum and its h_lag (the first
  one, on a tie).

Decision
  The coarse position h_c and the root come from the candidate with the
  largest energy among the 24 whose h lies from h_lag - 2 to h_lag + 11
  (modulo 9,600); on a tie the lower root, then the lower rank, wins.
  ``agree`` is then 1. If no candidate lies there, h_c = h_lag, the root is
  that of the largest candidate overall, and ``agree`` is 0. The long-lag
  metric is flat over the PSS symbol and its cyclic prefix, ten positions
  from T - 9 to T, and the window covers that plateau with two positions
  on each side.

Pass 1
  Centre c = 16 h_c, o_0 = -128, step 8.

Pass 2
  Centre c = 16 h_c, o_0 = o_1 - 16, step 1, with o_1 = -128 + 8 k_1
  from pass 1.

Pass result
  The top sums the enabled partitions' C_k, and takes k* as the first
  offset of the largest Re^2 + Im^2. The result is valid if
  0 < k* < 31. The phase of the sum at k* is phi = atan2(Im, Re) as a
  16-bit signed value with 32,768 for pi, accurate to 8 LSB. The
  fractional frequency offset is -phi / 65,536 subcarrier spacings.

Start of a pass
  Pass 1 starts at g_s = 9,600 N + 256 and pass 2 at g_s = 9,600 N +
  10,256. A request reaches every partition while its latest long-lag
  position g_last is at most g_s - 136, which puts the partition at
  least two hypotheses ahead of the pass's first window, so all
  partitions begin with the same prefix. The decision is ready a few
  positions after the last hypothesis of the accumulation (g_last about
  9,600 N), and pass 1's sums at most about 9,760 positions after its
  start, so both requests leave about 100 positions of margin. A request later than that sets the
  partition's late status and the pass still starts at the first grid
  prefix after the partition's position.

Timing
  The final timing is T = (t0 + 16 h_c + o_2) mod 153,600, the full-rate
  sample number, from sample zero and modulo a half frame, of the first
  sample of the PSS symbol's useful part, with o_2 = o_0 + k_2 from pass 2.
