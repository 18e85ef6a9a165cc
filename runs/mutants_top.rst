.. ============================================================================
.. mutants_top.rst - mutant analysis of both levels and its survivors
.. ============================================================================

===============
Mutant Analysis
===============

1. Baseline
===========

The first run, ``signoff run signoff/cell_search.toml --only mutants``,
stopped before drawing mutants::

    error run: with no mutant on, run test=workload of cell_search_tb does
    not pass on the RTL as Yosys reads it: ... report word 2 is 0x0df1b37e,
    expected 0x0df1b32f

The cause was ``cp_correlator``'s write of a sample into its lane through
a variable part-select. Yosys wrote it as a select from a negative base,
which Verilator does not shift, so lanes 1 and 2 of every SRAM word held
zeros in the netlist simulation and the prefix sums came from about half
the products. The lanes are now written through constant part-selects
(commit 01f3996), and the RTL and its Yosys reading agree on every run.

2. Result
=========

The second run passed its bars in 2,419 s with 4 cores::

    PASS  mutants      2 of 2 items passed, 2419 s

Eight mutants survived, four of the 30 drawn over all modules and four of
the 20 in control logic. Each was followed up as in the following table.

======  ==============================================  =============================================
Mutant  Change                                          Outcome
======  ==============================================  =============================================
7       peak_sorter.sv:265, a ring's valid bit stuck    No output can change. Every insertion enters
        at 1 in the candidate scan                      the three rings together, so the mutant only
                                                        reads root 0's valid bit while root 1 is
                                                        scanned, and a scan follows hypothesis 9,599,
                                                        when every ring is full.
23      adc_start_sync.sv:62, ``div2_ready``            Still a survivor. It moves sample zero by a few
        stuck at 1                                      samples for a START in the 100 ns after
                                                        ``rst_adc_n`` is released, or sends a false
                                                        ``adc_start`` after a short ``rst_adc_n`` with no
                                                        search running. The bench pauses the ADC
                                                        stream around START, and the specification
                                                        gives no START-to-sample-zero latency to test.
24      clock_gate.sv:12, test enable inverted on       Still a survivor. Channel 2's ``clk_div2`` logic
        channel 2's ``clk_div2`` gate                   then runs at the ``clk_core`` rate. Its inputs
                                                        hold for two or more core cycles and
                                                        ``lag_valid`` keeps a fixed parity against the
                                                        top's ``clk_div2``, so every run captures every
                                                        metric. Not proved unobservable.
28      lag_combiner.sv:38, ``capture_metric`` not      No output can change. The captured metric is
        reset                                           summed only after a capture, which reloads it.
92      cic_decimator.sv:209, ``cic_valid`` not reset   No output can change with ``test_mode`` low.
                                                        On the first edge out of reset it loads the
                                                        decimation phase's bit, which is still 0.
94      cp_combiner.sv:237, the update condition of     Caught (commit e2aaab0). The case
        ``best_negative_real`` inverted                 ``backpressure`` now runs at 0.2495
                                                        subcarrier, where the pass-2 peak's real part
                                                        is just below zero and the last offset's
                                                        above it; the mutant reports phase 0xc015
                                                        against 0xbfeb.
95      cic_decimator.sv:186, the second comb's delay   No output can change. The first comb changes
        loaded on every cycle                           only one edge before each decimation point,
                                                        and two decimation points are never on
                                                        adjacent edges.
96      peak_sorter.sv:314, ``overall_energy`` never    Caught (commit 1ee9640). The run
        loaded                                          ``reset_adc`` adds a search whose long-lag
                                                        window holds no candidate, and the bench
                                                        checks every report's decision against its own
                                                        candidates and long-lag peak.
======  ==============================================  =============================================

The analysis of mutants 7, 28, 92 and 95 was done by reading the RTL and
the mutated netlist; no formal proof was run. A third run after the new
tests and the partition's status fix (commit c5da111) passed with six
survivors, 7, 23, 24, 28, 92 and 95, as the table expects::

    PASS  mutants      2 of 2 items passed, 2335 s

3. Partition
============

``signoff run signoff/channel.toml --only mutants`` passed its bars in
2,603 s with 4 cores, with eight mutants set aside by the tool's rule
(idle SRAM pins, unused reads, scan mode) and three survivors:

======  ==============================================  =============================================
Mutant  Change                                          Outcome
======  ==============================================  =============================================
5       channel_control.sv:158, ``late_taken`` stuck    Caught (commit f8f303c). The runs
        at 0                                            ``reset_adc`` and ``registers`` overrun the
                                                        ADC at a 14.7 ns ``clk_adc``, so channels 0
                                                        and 3 overflow and channel 2 goes late, and
                                                        check STATUS and the report header.
28      channel_control.sv:157, the status hold's       The new check showed that the design held a
        clear stuck                                     partition's status until its own search
                                                        start, two ``clk_div2`` cycles after the top's
                                                        START, so one search's bits reached the next
                                                        one's STATUS. The partition now passes events
                                                        on without holding them (commit c5da111), and
                                                        the line the mutant changed is gone.
29      cp_correlator.sv:487, ``accumulator_real`` not  No output can change. Every offset's sum is
        reset                                           cleared by its window start in a pass's first
                                                        prefix before anything reads it, and every
                                                        restart returns through that prefix.
======  ==============================================  =============================================

A second partition run after the new tests and the status fix passed
with four survivors, which Section 4 follows up::

    PASS  mutants      2 of 2 items passed, 2134 s

======  ==============================================================
Mutant  Change
======  ==============================================================
6       channel_control.sv:105, ``half_frames[0]`` stuck at 1
28      cp_correlator.sv:487, ``accumulator_real`` not reset (as 29
        above, no output can change)
32      lag_correlator.sv:436, bit 6 of a partial product of the
        metric's square stuck at 0
104     channel_control.sv:151, ``status_overflow`` not reset
======  ==============================================================

4. Follow-up of the Last Survivors
==================================

The four partition survivors of Section 3 and the two top survivors
that were left open in Section 2 were analysed from the RTL. One gets a
new run, and the others cannot be observed at the top's ports, where the
partition is tested. Their outcomes are given in the following table.

======  =========  ==============================================  =============================================
Mutant  Level      Change                                          Outcome
======  =========  ==============================================  =============================================
32      partition  lag_correlator.sv:436, bit 6 of the imaginary   Caught (commit 91a676a). Every partition run
                   partial product of the long-lag square stuck    had a frequency offset that leaves the
                   at 0                                            long-lag sum nearly real, so the imaginary
                                                                   square was too small to move word 4. The
                                                                   partition's list now holds ``backpressure``
                                                                   (0.2495 subcarrier, sum mostly imaginary),
                                                                   which the mutant fails with word 4 0x1acf8df5
                                                                   against 0x1ad68df5.
6       partition  channel_control.sv:105, ``half_frames[0]``      No port of the top can change. The
                   stuck at 1                                      partition's copy of N - 1 only ends the range
                                                                   of hypotheses whose energies it sends, so an
                                                                   odd N sends one extra half frame. The top's
                                                                   ``energy_combiner`` stops taking energies
                                                                   after hypothesis 9,599 of its last half
                                                                   frame, which every enabled partition sends
                                                                   within a few core cycles of the others,
                                                                   while the first extra energy follows one
                                                                   decimated sample (68 core cycles) later. The
                                                                   extra energies fall in pass 1, and the next
                                                                   search restarts the partition's numbering at
                                                                   its own sample zero. Only the partition's
                                                                   ``energy_valid`` shows the change.
104     partition  channel_control.sv:151, ``status_overflow``     No port can change. The register copies the
                   not reset                                       FIFO's overflow event on every clk_div2 edge.
                                                                   Without its reset it keeps its value only
                                                                   through ``rst_n``, while clk_div2 is stopped,
                                                                   and the first edge after release replaces
                                                                   it. The top records the bit only in states
                                                                   SEARCH to PASS2, and leaves ``rst_n`` in IDLE,
                                                                   from which START needs the APB request
                                                                   handshake, several clk_div2 edges later.
28      partition  cp_correlator.sv:487, ``accumulator_real``      No port can change, as for mutant 29 above,
                   not reset                                       checked again. The sums are read only in
                                                                   STATE_OUTPUT, after 70 prefixes. In the
                                                                   first prefix of every pass, each offset's
                                                                   first event is its window start (index k or
                                                                   8k, before its end at 143 more), and it
                                                                   carries the clear. A pass that is cut short
                                                                   starts again through STATE_SCAN, which sets
                                                                   the prefix count to 0.
23      top        adc_start_sync.sv:62, ``div2_ready`` stuck      No test at the ports. Without the gate, a
                   at 1                                            START in the first 100 ns or so after
                                                                   ``rst_adc_n`` reaches clk_adc one or two
                                                                   clk_adc cycles early, and after a short
                                                                   ``rst_adc_n`` with no search the old request
                                                                   toggle can send an ``adc_start`` that no
                                                                   search uses. The first moves sample zero by
                                                                   a sample or two, unless the FIFO is still
                                                                   clearing, which hides even that. The
                                                                   specification states no latency from START
                                                                   to sample zero, so a bench at the ports can't
                                                                   tell this from a correct search.
24      top        clock_gate.sv:12, test enable inverted on       No test at the ports in RTL. Channel 2's
                   channel 2's clk_div2 gate                       clk_div2 logic runs on every clk_core edge.
                                                                   Each input it takes is a level held for a
                                                                   clk_div2 period or more, or a toggle, and
                                                                   each output is held for two core cycles or
                                                                   more, except ``lag_valid``. That one-cycle
                                                                   pulse lies a fixed number of core cycles
                                                                   after the clk_div4 edge that starts it, and
                                                                   it spans a clk_div2 edge, so the top takes
                                                                   every metric (word 4 of every run is
                                                                   unchanged). The RTL's assertion
                                                                   ``a_late_once`` would fail on the overrun
                                                                   runs, but mutants are run without assertions.
                                                                   In scan shift the gate would follow
                                                                   ``div2_enable``, which the RTL can't show
                                                                   either, because its scan ports carry no
                                                                   chains.
======  =========  ==============================================  =============================================

The partition's analysis was run again after commit 91a676a. A first
run (``--out build/h-bench/mutants-channel``) was stopped from outside
before its verdict. The second, ``signoff run signoff/channel.toml --only
mutants -j 4 --out build/h-bench/mutants-channel2`` at commit 3589fcf,
whose RTL and bench are those of 91a676a, passed with the same draw::

    PASS  mutants      2 of 2 items passed, 5065 s
            note: all: set aside by rule, without proof, and redrawn: 8, 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
            note: survivor 6 (all): rtl/channel/channel_control.sv:105: u_channel_control.half_frames[0] stuck at 1 (Yosys's $aldff, pin Q, bit 0 of 3)
            note: survivor 28 (all): rtl/channel/cp_correlator.sv:487: u_cp_correlator.accumulator_real is never reset
            note: survivor 104 (control): rtl/channel/channel_control.sv:151: u_channel_control.status_overflow is never reset

The log of mutant 32 ends in::

    ERROR backpressure at 20517.302 us: backpressure: report word 4 is 0x1acf8df5, expected 0x1ad68df5
    BENCH FAIL backpressure: 1 errors

The partition's figures before and after are given in the following
table.

==========  ===============  ===============  =====================
Run         All modules      Control logic    Survivors
==========  ===============  ===============  =====================
Section 3   27 of 30         19 of 20         6, 28, 32, 104
3589fcf     28 of 30 (93%)   19 of 20 (95%)   6, 28, 104
==========  ===============  ===============  =====================

The top's bench and RTL have not changed since its third run in
Section 2, so its analysis was not run again and its survivors stand.

Mutants 6, 23, 24, 28 and 104 remain survivors of the tool's draw. They
mark parts of the design that the top's ports do not reach: the
partition's energy range, the reset value of a pulse register, the START
to sample zero latency, and the divided clock of one partition in
functional mode. The analysis was made by reading the RTL; no formal
proof was run.

5. Survivors 28, 92 and 95 of the Top
=====================================

The three survivors whose outcome in Section 2 rested on reading the RTL
were taken up again from the specification's resets. Under ``rst_n``
the divider holds ``clk_div2`` and ``clk_div4`` stopped (Section 2.2), so
a register without its reset keeps its old value through the whole
reset. Each mutant was therefore checked with a k-induction proof
(SymbiYosys, smtbmc with yices, ``multiclock on``, so that the clock and
the asynchronous reset change independently, from a start in reset). A
small harness instantiates the unchanged unit from ``rtl/``, drops the
unit's own assertions, and places the mutant's version of the register
beside the real one as a shadow register. The proof shows that the shadow
equals the real register wherever the design reads it.

The harnesses are kept in ``tests/formal/mutants``, one SystemVerilog
file and one SymbiYosys file per mutant, and read the RTL in place. Each
SymbiYosys file also holds a spoiled variant of its proof, in which one
assertion (under ``SPOIL``) is made too strong, checked by a bounded run
of 40 steps. ``make prove-mutants`` ran the three proofs and the three
spoiled variants (four of each since Section 6) into
``build/formal/mutants``. It fails unless every proof ends PASS and
every spoiled variant ends FAIL on its spoiled assertion, and it also
fails on a missing tool, a status that cannot be read, an UNKNOWN or a
run past its limit of 120 s. The target is part of ``make own-sims``. On
the RTL of commit 32501a2 it took 7 s::

    PASS mutant28_proof: proved by k-induction, 1 s
    PASS mutant28_spoiled: FAIL on the spoiled assertion at step 3, 1 s
    PASS mutant92_proof: proved by k-induction, 1 s
    PASS mutant92_spoiled: FAIL on the spoiled assertion at step 28, 2 s
    PASS mutant95_proof: proved by k-induction, 1 s
    PASS mutant95_spoiled: FAIL on the spoiled assertion at step 23, 1 s
    PASS mutants: 3 proofs PASS, 3 spoiled variants FAIL, 7 s

With the shadow register of mutant 95 loaded from ``comb1_i`` in place of
``comb1_q``, the same target failed::

    FAIL mutant95_proof: ended UNKNOWN (sby exit 4), see build/formal/mutants/mutant95_proof.log

It also failed with the spoiled assertion of mutant 28 given back its
enable term (``ended PASS (sby exit 0)``), with a limit of 1 s on mutant
92 (``ended TIMEOUT (sby exit 8)``) and with ``yices-smt2`` missing from
the path (``FAIL mutants: no yices-smt2 on PATH``).

The results are given in the following table.

======  ======================================  ====================================  =====================
Mutant  Proved property                         Consequence                           Spoiled assertion
======  ======================================  ====================================  =====================
28      ``capture_metric`` without reset        No output of ``lag_combiner`` can     fails at step 3 when
        equals the real register in every       change, so no test at any port can    the enable term is
        channel whenever ``complete`` is high   catch it.                             left out (channel 0)
        with that channel enabled, and differs
        only while the channel's ``held`` and
        ``capture_valid`` bits are low.
92      ``cic_valid`` without reset differs     No port of the partition can          fails at step 28
        only in reset, or after a reset         change. The CIC's own port does:      (reset released with
        released with no clock edge inside      ``cic_valid`` stays high through a    no clock edge)
        it. There it is high with               reset that meets it while the clock
        ``cic_odd``, ``cic_i``, ``cic_q``       is stopped.
        and the whole half-band delay line
        at 0, so the half-band shifts zeros
        into zeros and forms no sum.
95      ``comb2_delay_q`` loaded on every       No output of ``cic_decimator`` can    fails at step 23
        edge equals the real register at        change.                               (shadow against
        every ``stage_decimate[3]`` edge,                                             ``comb1_q``)
        and equals ``comb1_q`` between
        them.
======  ======================================  ====================================  =====================

For mutant 95 the reason is the pipeline itself. ``stage_decimate`` is
a shift register, so ``comb1_q`` changes only on the edge just before
each ``stage_decimate[3]`` edge, and a copy taken on every edge still
holds the previous comb output when the second comb reads it. This is
so even for two decimation points on adjacent edges, which the record
of Section 2 had given as the condition.

Mutant 92 gets a new unit-test run, ``reset`` in
``tests/units/decimators``. It sends half of the reference vectors,
stops the clock right after a CIC output as ``rst_n`` stops
``clk_div4``, asserts and releases the reset with the clock stopped,
and checks every output of both units at its reset value at three
moments. It then sends the whole vector set again from the first clock
edge after the release and checks every full-rate word and decimated
output against the reference. The mutant was applied as the sign-off
netlist applies it (``_05898_ = _00849_ | on[92]``, which holds the
flip-flop's reset pin inactive), in a copy of ``cic_decimator.sv`` with
the reset branch of ``cic_valid`` removed, built with the unit test's
own commands. Its log gives::

    reset asserted: full 0 1fffff 00 00, cic 1 000 000 0 0, decimated 0 3ffff 00 00
    end of reset: full 0 1fffff 00 00, cic 1 000 000 0 0, decimated 0 3ffff 00 00
    reset released: full 0 1fffff 00 00, cic 1 000 000 0 0, decimated 0 3ffff 00 00
    reset: asserted after 427 decimated outputs, then 13892 samples, 860 outputs, 848 with values checked
    BENCH FAIL: 3 errors

The unchanged RTL passes the run (``reset: asserted after 427
decimated outputs, then 13892 samples, 860 outputs, 848 with values
checked``, ``BENCH PASS``). Mutant 95, applied in the same way, passes
both the ``vectors`` and the ``reset`` runs, as its proof predicts.

The sign-off command runs only the top's bench, so the unit run does
not change its count. ``signoff run signoff/cell_search.toml --only
mutants -j 4 --out build/mut-check``, on the unchanged RTL and bench,
drew the same mutants and kept the same survivors::

    PASS  mutants      2 of 2 items passed, 2814 s
            note: survivor 28 (all): rtl/top/lag_combiner.sv:38: u_lag_combiner.capture_metric is never reset
            note: survivor 92 (control): rtl/channel/cic_decimator.sv:209: u_channel3.u_cic_decimator.cic_valid is never reset
            note: survivor 95 (control): rtl/channel/cic_decimator.sv:186: u_channel0.u_cic_decimator.stage_decimate[3] stuck at 1 ...

Survivors 7, 23 and 24 stand with the outcomes of Sections 2 and 4. The
status of the three mutants before and after this follow-up is given in
the following table.

======  ==============================  ==============================================
Mutant  Before                          After
======  ==============================  ==============================================
28      survivor, read from the RTL     survivor, proved unobservable at every port
92      survivor, read from the RTL     survivor of the top's bench, proved
                                        unobservable at the partition's ports, caught
                                        by the unit run ``reset``
95      survivor, read from the RTL     survivor, proved unobservable at every port
======  ==============================  ==============================================

The top's count is unchanged: 26 of 30 over all modules (86.7%) and
18 of 20 in control logic (90%). No test was added to the top's bench,
because none can catch the three mutants there. The proofs treat every
input of the unit as free, which covers every input sequence that the
partition or the top can apply. They cover the RTL in functional and
scan mode alike, because ``test_mode`` only changes which clock and
reset reach the unit, and both are free in the proofs.

6. Survivors 29 and 30 of Release 1.1
=====================================

The numbers in Sections 2 to 5 are those of release 1.0.2's draw.
Release 1.1's whole run of the top (``runs/release_1_1.rst``, Section 5)
drew the mutants anew. Its mutant 29 is the change that was 28 before,
while its own mutant 28 is another change, which the tool proved
equivalent. Mutants 92 and 95 are the same changes as before. They now
lie at lines 218 and 195, because the rounding function ``nearest8``
added nine lines above them. The run's four survivors with a proof are
given in the following table.

======  ==================================================================
Mutant  Change, as release 1.1's run lists it
======  ==================================================================
29      ``rtl/top/lag_combiner.sv:38: u_lag_combiner.capture_metric is
        never reset``
30      ``rtl/channel/cp_correlator.sv:430:
        u_channel1.u_cp_correlator.engine_busy stuck at 1 in
        'engine_busy <= 1'b0;'``
92      ``rtl/channel/cic_decimator.sv:218:
        u_channel3.u_cic_decimator.cic_valid is never reset``
95      ``rtl/channel/cic_decimator.sv:195:
        u_channel0.u_cic_decimator.stage_decimate[3] stuck at 1 as the
        condition of 'end else if (stage_decimate[3]) begin', in the logic
        of u_channel0.u_cic_decimator.comb2_delay_q``
======  ==================================================================

The harness of mutant 28 was renamed ``mutant29`` with its spoiled
assertion ``mutant29.spoiled``, and its proof is unchanged. The proofs
of 92 and 95 read the RTL in place and pass on release 1.1's RTL as
they stand.

6.1 Mutant 30
-------------

With the mutation, ``engine_busy`` is set by a prefix's launch and is
cleared only by reset and abort, so it stays high after the prefix is
processed. The unit reads the bit only in ``fetch_request``, besides
its assertions, which mutants are run without. The unchanged design
keeps ``pairs_left`` at 0 whenever ``engine_busy`` is low. ``forming``
is set with ``engine_busy`` at launch and falls only at the last
product. That product lies in the last pair, whose new-word fetch has
already brought ``pairs_left`` to 0, and ``engine_busy`` is cleared only
while ``forming`` is low. A shadow register ``mutant_busy``, reset 0,
cleared by abort and set by launch with the priority of the real block,
therefore gives the real ``fetch_request`` in every cycle, and the
mutated unit follows the same trajectory.

The harness ``mutant30`` instantiates ``cp_correlator`` with its
``sram_1024x64`` wrapper from ``rtl/``. The SRAM macro inside the
wrapper is declared as an empty module in the SymbiYosys file, read as a
blackbox and cut (``cutpoint -blackbox``), so its read data is free. No
PDK file is read. The read data reaches only the datapath, which feeds
no property and is removed by Yosys before the proof. The proof asserts
the properties of the following table. The three ghost registers beside
the shadow hold the region length and first lane taken at launch and
count the pairs loaded since.

===================  ==================================================
Assertion            Property
===================  ==================================================
``read_equal``       ``fetch_request`` equals ``mutant_busy``,
                     ``pairs_left != 0``, ``!next_valid`` and
                     ``read_kind != READ_NEW`` together
``busy_shadowed``    ``engine_busy`` implies ``mutant_busy``
``forming_busy``     ``forming`` implies ``engine_busy``
``pairs_forming``    ``pairs_left != 0`` implies ``forming``
``pairs_bound``      while forming, ``pairs_left`` plus the pairs loaded
                     plus one for a pair in flight (``next_valid`` or a
                     ``READ_NEW`` capture) is at most the launch's
                     pair count, (first lane + length + 3) / 4
``lane_follows``     while forming, ``product_lane`` is the low two bits
                     of first lane + ``product_index``
``current_pair``     while forming with ``current_valid``, at least one
                     pair is loaded and first lane + ``product_index``
                     lies in the last one
``between_pairs``    while forming without ``current_valid``, no pair is
                     loaded and ``product_index`` is 0, or first lane +
                     ``product_index`` is the first lane of the next pair
``length_kept``      while forming without abort, ``region_length``
                     equals its value at launch
===================  ==================================================

The pair count is a bound and not an equality, because a new-word
grant in the cycle of an output read gets ``read_kind`` READ_SUM, so
that pair is never captured. With an equality the induction fails on
such a state in STATE_OUTPUT. Each of the five strengthening
assertions and ``forming_busy`` was removed once, and the induction
then failed. Two more that were tried (``product_index`` below the
length, and ``next_valid`` never beside a pending READ_NEW) are not
needed and were left out.

The proof assumes one property of the partition, while ``rst_n`` is
high: if ``cp_step`` differs from the unit's ``step_one``, then
``cp_request`` differs from its ``request_sampled``. A change of
``step_one`` therefore comes with ``request_new``, whose abort clears
the engine on the next edge. The assumption rests on the following
RTL, which was read:

- ``rtl/channel/channel_control.sv``, lines 84 to 99, registers
  ``cp_request``, ``cp_position``, ``cp_hypothesis``, ``cp_base_offset``
  and ``cp_step`` in one stage with one reset to 0.
- ``rtl/top/search_control.sv``, lines 281 to 299, writes
  ``ctl_cp_step`` only in the ``decided`` and ``pass1_done`` branches,
  both of which toggle ``ctl_cp_request``, and resets both to 0.
- ``rtl/top/cell_search.sv``, lines 107 to 119, takes the partitions'
  clk_div2 and clk_div4 resets from the one ``rst_n``.

The unit samples on clk_div4 what ``channel_control`` registers on
clk_div2, so two toggles within one clk_div4 period would hide a step
change. The top's two toggles of a search are a pass apart, because
``pass1_done`` waits for the combiner's ``pass_done`` of pass 1. This
was read from the RTL and not proved. Without the assumption the
property is false, since a step change from 8 to 1 in mid-prefix
shortens ``region_length`` and ends ``forming`` with pairs left.

A bounded run from reset cannot reach a launch in the time limit. A
region takes at least 271 samples, which is 542 steps with
``multiclock on``. smtbmc with yices reached step 73 in 120 s, and with
the first 540 steps skipped it had not decided step 540 after 900 s.
``abc bmc3`` reached step 332 in 900 s. The spoiled variant therefore
frees ``region_count`` (``cutpoint``), so that a launch can follow
within a few edges, and leaves the engine unchanged. Its assertion is
the equality without the ``read_kind`` term, which fails at step 17,
in the cycle after the first new-word grant. Its failure shows the
property is sensitive on a launch reached in that freed model, not in
a trace of the unchanged unit from reset.

6.2 Run
-------

``tests/formal/mutants/run.sh`` at commit 36fba50, on release 1.1's
RTL, took 7 s::

    PASS mutant29_proof: proved by k-induction, 0 s
    PASS mutant29_spoiled: FAIL on the spoiled assertion at step 3, 1 s
    PASS mutant30_proof: proved by k-induction, 0 s
    PASS mutant30_spoiled: FAIL on the spoiled assertion at step 17, 2 s
    PASS mutant92_proof: proved by k-induction, 0 s
    PASS mutant92_spoiled: FAIL on the spoiled assertion at step 28, 3 s
    PASS mutant95_proof: proved by k-induction, 0 s
    PASS mutant95_spoiled: FAIL on the spoiled assertion at step 23, 1 s
    PASS mutants: 4 proofs PASS, 4 spoiled variants FAIL, 7 s

With the shadow register of mutant 30 also cleared while ``forming`` is
low (``u_cp_correlator.abort || !u_cp_correlator.forming``), the same
script failed::

    FAIL mutant30_proof: ended UNKNOWN (sby exit 4), see build/formal/mutants/mutant30_proof.log
    FAIL mutant30_spoiled: failed on another assertion than the spoiled one, see build/formal/mutants/mutant30_spoiled.log
    FAIL mutants: see build/formal/mutants, 7 s

The induction failed on ``busy_shadowed``, and the spoiled run failed
at step 13 on ``busy_shadowed``, ``read_equal`` and ``mutant30.spoiled``
together. With the assumption removed, the script failed with the same
two lines for mutant 30, the induction on ``length_kept`` and the
spoiled run at step 13 on ``length_kept`` alone. A trace from reset in
which ``pairs_forming`` itself fails needs 271 products or more and was
not run. The harness was restored after each change, and the passing
run above was made after both.

The results are given in the following table.

======  ======================================  ====================================  =====================
Mutant  Proved property                         Consequence                           Spoiled assertion
======  ======================================  ====================================  =====================
29      as mutant 28 in Section 5               No output of ``lag_combiner`` can     fails at step 3 when
                                                change, so no test at any port can    the enable term is
                                                catch it.                             left out (channel 0)
30      ``fetch_request`` with ``engine_busy``  No output of ``cp_correlator`` can    fails at step 17 when
        replaced by the mutant register         change while ``cp_step`` changes      the ``read_kind`` term
        equals the real one in every cycle.     only with a toggle of                 is left out, with the
        ``engine_busy`` implies the mutant      ``cp_request``, which the top and     region count freed
        register, and ``pairs_left`` is 0       the partition keep, so no test at
        whenever ``forming`` is low.            any port can catch it.
======  ======================================  ====================================  =====================

The status of the two mutants before and after this follow-up is given
in the following table.

======  ==============================  ==============================================
Mutant  Before                          After
======  ==============================  ==============================================
29      survivor, proved as 28 of       survivor, proved unobservable at every port
        release 1.0.2's draw
30      survivor, new with release 1.1  survivor, proved unobservable at every port
                                        under the partition's request assumption
======  ==============================  ==============================================

The top's count in release 1.1's run is unchanged by the proofs, 83.3%
(25 of 30) against 85%, and the miss stays listed in ``tb/pending``. No
test was added to the top's bench for mutants 29 and 30, because none
can catch them at the ports.
