# osumilite-cs: LTE cell searcher on IHP SG13G2

`cell_search` searches four receive antennas at once for the LTE primary
synchronization signal and combines them. Four hardened partitions,
`channel`, each decimate one antenna's 12-bit I/Q at 30.72 Msps by 16 and
correlate it against the three PSS roots at all 9,600 timing hypotheses of
a half frame. The top level accumulates the energies over one to eight
half frames, keeps the eight best candidates of each root, and refines
timing and fractional frequency offset with two cyclic-prefix passes. It
runs on a 137 MHz core clock with on-block 2:1 and 4:1 divided clocks and
holds 16 SRAMs. The datasheet is `doc/specification.rst`, the ports and
registers are in `doc/interface.rst`, and the integration notes in
`doc/integration.rst`.

![Routed channel partition](runs/channel_route.png)

## Targets and measured results

The table gives each target against the latest measured figure and the
run that gave it. Figures come from three layouts:

- **Partition, RTL of 7d32f02.** `make channel-final channel-views
  THREADS=8` on a new machine from an empty build folder, and its whole
  `signoff run --record` (`build/signoff-channel`), committed at d1226e6
  (runs/channel_route.rst, Section 11). They rebuild from this commit.
- **Top, third pass, RTL of 7d32f02.** `make cell_search-final THREADS=8`
  on that partition (runs/cell_search_route.rst, Section 9), with the
  routing settings and ECO stage of commit 386a376. Commit 6c6b148 then
  changed the scan stitching, so `main` builds the top anew from its
  scan stage (the partition comes out the same). The ECO's setup repair
  was run in a second build folder from the same filled database, and
  `signoff run --only timing` measured it. The whole run with `--record`
  (`build/signoff-cell_search`) was on the database before that repair;
  DRC, LVS and the other groups outside timing were not run again on
  the repaired one. `runs/signoff.csv` holds that run's figures.
- **Top, second pass, RTL of 40d5762.** The ECO'd second pass and its
  whole run, landed at 5f18ea1 (runs/cell_search_route.rst, Section 8).
  These rows are the last full figures of the top, but main no longer
  rebuilds them: its partition RTL, routing settings and ECO differ.
  Rows marked (2nd) come from it.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, slow corner, extracted | 137 / 68.5 / 34.25 MHz | WNS +0.868 / +1.300 / +1.042 ns | `make channel-route-timing` |
| `channel` hold, slow / typical / fast | >= 0 | +0.056 / +0.049 / +0.027 ns | `make channel-route-timing` |
| `channel` sign-off, whole run | PASS | SIGNOFF PASS, 28 groups (setup +0.848 ns, hold +0.011 ns, 38.44 mW) | `signoff run signoff/channel.toml --record`, runs/channel_route.rst Section 11 |
| `channel` utilization, routed | 52% | 51.88% (2nd; not measured on this build) | `make floorplan-report` |
| `channel` insertion delay / skew of its three trees (shares) | 2.0 / 0.3 ns | 2.367 ns at most, 2.131 ns mean / 0.422 ns, open | `make channel-route-timing` |
| `cell_search` setup, every mode and corner | >= 0 | third pass: -0.777 ns (func, slow), 39 endpoints, open; (2nd) +0.370 ns | third pass: `signoff --only timing` on the database with the ECO's setup repair (the whole run, on the database before it, read -1.821 ns) |
| `cell_search` hold, functional / shift | >= 0 | third pass: +0.045 ns / +0.045 ns (fast); (2nd) +0.049 ns / +0.049 ns | third pass: `signoff --only timing` |
| `cell_search` slew, capacitance, fanout | Liberty limits | third pass: 7 / 1 / 0 pins over (six of the slews and the load on one net), open; (2nd) 0 / 0 / 0 | third pass: `signoff --only timing` |
| `cell_search` scan chain ends and synchronizers | PASS | third pass: FAIL, a chain ends on stage 3 of 4 of a synchronizer; (2nd) PASS | whole run of the third pass, crossings group |
| `cell_search` global route overflow / router markers | 0 / 0 | 0 after 50 iterations at 6.27 m / 0 | runs/cell_search_route.rst, Section 9 |
| `cell_search` other groups of the whole run | PASS | third pass: 27 groups PASS, among them equivalence, RTL match, bench, coverage, mutants, power (177.5 mW), IR (0.962 mV, 0.08%), antenna, routing, grid, macros and clocks; the run ended SIGNOFF FAIL on crossings, slack and electrical | whole run of the third pass |
| `cell_search` DRC / LVS | PASS | third pass: PASS / PASS (DRC with the kit's main rules, the extra rules left out as configured); (2nd) DRC 1 item (M4.d, extra rules, tool's cut) / PASS | whole run of the third pass |
| `cell_search` gate simulation | every run, 4 starts | third pass: PASS, 24 of 24 items; (2nd) 0 of 24 | whole run of the third pass |
| `cell_search` levels | PASS | PASS (third pass) | whole run of the third pass |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | third pass (ECO'd): 5.025 ns / 0.902 ns over 22,053 sinks, FAIL on skew, open; (2nd) 4.833 ns / 0.677 ns, PASS | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0, no clock overlap | third pass (ECO'd): FAIL at func slow, setup -0.818 ns (14 endpoints), open; the other five runs pass, hold +0.027 ns (fast, both modes), 0 unconstrained; (2nd) PASS: setup +0.053 ns, hold +0.050 / +0.008 ns | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | (2nd) channel 20, top 18, flat 154 relations, PASS | `make edge-report` |
| Channels between partitions | 40 um | 39.84 um (2nd) | `make floorplan-report` |
| Static IR drop, both levels together | 3% (36 mV) per rail | (2nd) VDD 2.22 mV, VSS 2.70 mV | `make ir-drop` |
| Scan shift through all 20 chains, routed netlists | every chain | (2nd) 20 chains, 24,053 flops, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | PASS on the RTL of 7d32f02 | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | RTL of 7d32f02: PASS (5 gate sets, 470 edges); (2nd) netlists PASS | `make sim-divider-phase` |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | `signoff --only bench` |
| Coverage, lines / branches, top and partition | 90% | PASS at both levels on 7d32f02 (coverage group); the figures in runs/coverage.rst are of 40d5762 | `signoff` coverage group |
| Mutants caught, top / partition | 85% of 30 and 70% of 20 | partition PASS on 7d32f02; top (2nd) PASS | runs/mutants_top.rst |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,153 | runs/sizing.rst |
| Top's own cells, synthesis, no buffers | planned 14,000 (limit 28,000) | 19,959 | runs/sizing.rst |
| Bench run time, all runs | 40 s | about 175 to 270 s of CPU, open | runs/bench_time.rst |

## Status

The RTL is frozen at commit 7d32f02. Its one change since the freeze at
40d5762 made two partition assertions count from the first reset that
reaches their block, for the reason that the top's gate simulation
failed on them (runs/cell_search_route.rst, Section 8.4); the bench's
divider run stopped judging report words from scan shift to the next
core reset in the same commit. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

Closed:
- Specification, interface, integration notes, constraints and the review
  table (DR-1 to DR-13, SR-1 to SR-5) in `doc/`, with the outline derived
  from the routed partition (Section 7.2).
- Bit-exact reference model in `model/`, with its generated test cases in
  `tests/cases/`.
- RTL of every unit at full size with all 16 SRAMs, `LANES` = 2.
- Top-level testbench with 12 runs, each against the model; lock, design,
  bench, coverage and mutants pass at both levels on the frozen RTL, and
  the gate simulation at both (24 of 24 items at the top).
- The partition `channel` is signed off on the frozen RTL: its whole run
  with `--record` ended SIGNOFF PASS with 28 groups, gate simulation,
  DRC, LVS and mutants among them; `runs/signoff.csv` is that run's
  output.
- Both levels placed, clock trees built, routed and streamed to GDS on
  the frozen RTL; the top's global route converges with the Metal3 and
  Metal5 adjustments of Section 9.1, and its detailed route ends with 0
  markers.
- The project's own checks, each seen to fail on a bad input
  (runs/own_simulations.rst, runs/flat_timing.rst,
  runs/own_layout_checks.rst), and `make signoff`.

Open (each sign-off miss of a finished top run has its row in
`signoff/pending`):
- Top, third pass (runs/cell_search_route.rst, Section 9): setup -0.777
  ns at the slow corner (39 endpoints), 7 slew and 1 load misses, and a
  scan chain that ends on a synchronizer's third stage; each has its row
  in `signoff/pending` with its cause. The chain stitching now keeps every
  synchronizer stage but the last off a chain's end; the partition's
  stages up to placement came out byte for byte the same with it, and
  the top has not been laid out with it. Behind the timing and electrical
  misses are detours: the top's global route converges only at 6.27 m of
  wire (the second pass routed 3.88 m), since the buses of the outer
  partitions and SRAM banks cross the logic band's two junctions with
  the middle block on Metal3 and Metal5 alone.
- The top's whole run on the third pass ended SIGNOFF FAIL with 27
  groups passed (DRC, LVS, gate simulation, mutants and levels among
  them) and 3 failed: crossings, slack (-1.821 ns) and electrical. It ran
  on the database before the ECO's setup repair; on the one after it
  only the timing group was run.
- Own checks on the third pass (after the ECO's setup repair): the
  die-wide clock report fails on skew, 0.902 ns against 0.7 at the slow
  corner, from the partitions' clock pins, which arrive 0.41 ns apart
  after routing (mean 4.473 ns in `u_channel2`, 4.886 ns in
  `u_channel3`), and SRAM `g_bank[1]`'s clock at 5.025 ns; insertion
  5.025 ns passes. Flat timing fails in the functional mode at the slow
  corner, setup -0.818 ns at 14 endpoints; its other five runs pass
  (hold +0.027 ns at fast in both modes). The edge and floorplan reports, IR
  drop and the gate-level simulations were not run on it.
- The partition's own clock spread is 0.422 ns against its 0.3 ns share
  and its insertion delay 2.367 ns against 2.0 ns. The die-wide limits
  are the binding ones; this spread (0.329 ns on the second pass) is
  part of the third pass's die-wide skew miss.
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay, two-state
  simulation never resets that domain, since its clock is gated off
  during reset. The tool's starts do not show it.
- `flow/cell_search/cts.tcl` repeats the unloaded-buffer loop of
  `flow/routing.tcl` (6 lines); merging them changes a stage input of
  both levels.
- The bench's runs take several times the 40 s goal (runs/bench_time.rst).
- The partition is about twice its planned size (runs/sizing.rst).
- Surviving mutants are listed with their reasons in runs/mutants_top.rst.
- signoff's antenna check leaves out the nets into the partitions (no
  antenna values in their abstract); a stricter copy of the kit's deck,
  run once on the second pass's GDS, found none (Section 8.5), but that
  copy was not seen to fail on a bad input.
- The top's DRC leaves out the kit's extra rules (`[decks] extra_rules =
  false` in `signoff/cell_search.toml`), as the tool's release of over
  10,000 cells does: on the second pass its front-end and LU.c decks each
  ran over five hours on the top's layout without ending. The partition's
  run checks them on its own layout.

The top `cell_search` is not signed off.

CI: the CI run on commit 5f18ea1 passed in 6,037 s.

## Running

The test command, which `.ci/run` calls:

    make test

It runs the model's checks, the unit tests (`tests/units/run_all.sh`),
`signoff run --only lock,design,bench,coverage,mutants` at both levels, the flow
through placement of both levels with the floorplan check, and `signoff
run --early` on both placed databases. `make channel-place`,
`make channel-final` and `make cell_search-place` run the physical
stages alone; each stage writes `build/LEVEL/STAGE.odb` and reruns only
when its inputs' content changes. `make signoff` builds both levels from a
clean checkout to GDS, runs `signoff run` at both levels and the own
checks (`own-sims`, `flat-timing`, `clock-report`, `edge-report`,
`floorplan-report`, `ir-drop`), and fails at the end if any
step failed.
It takes several hours and runs outside CI.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
