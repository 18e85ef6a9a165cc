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
run that gave it. Figures come from two layouts, and both rebuild from
this commit:

- **Partition, RTL of 7d32f02.** `make channel-final channel-views
  THREADS=8` and its whole `signoff run --record` (`build/signoff-channel`),
  committed at d1226e6 (runs/channel_route.rst, Section 11). Built again
  at commit 3b94980 with the shared Tcl files changed, its databases,
  views and GDS came out byte for byte the same, so that run stands.
- **Top, fourth pass, RTL of 7d32f02.** `make cell_search-final
  THREADS=8` with every stage input as at commit f4b4bd8
  (runs/cell_search_route.rst, Section 10), its whole `signoff run
  --record` (`build/signoff-cell_search`), whose figures are in
  `runs/signoff.csv`, and the own checks on its final database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, slow corner, extracted | 137 / 68.5 / 34.25 MHz | WNS +0.868 / +1.300 / +1.042 ns | `make channel-route-timing` |
| `channel` hold, slow / typical / fast | >= 0 | +0.056 / +0.049 / +0.027 ns | `make channel-route-timing` |
| `channel` sign-off, whole run | PASS | SIGNOFF PASS, 28 groups (setup +0.848 ns, hold +0.011 ns, 38.44 mW) | `signoff run signoff/channel.toml --record`, runs/channel_route.rst Section 11 |
| `channel` utilization, routed | 52% | 52.2% (718,584 um2 of cells), FAIL, open; at 52% the outline would be 1,241.76 x 1,862.70 um (specification, Section 7.2) | `make floorplan-report` |
| `channel` insertion delay / skew of its three trees (shares) | 2.0 / 0.3 ns | 2.367 ns at most, 2.131 ns mean / 0.422 ns, open | `make channel-route-timing` |
| `cell_search` setup, extracted, slow corner | >= 0 | +0.802 ns (clk_core), +0.836 ns (clk_div2), every clock met at every corner | `make cell_search-route-timing` |
| `cell_search` setup / hold, sign-off, both modes, every corner | >= 0 | setup +0.520 ns (func, slow), hold +0.053 ns (shift and func, fast); shift setup +10.592 ns; clock skew 0.230 ns, port skew 0.160 ns, latency 4.595 ns; PASS | whole run, slack group |
| `cell_search` slew, capacitance, fanout | Liberty limits | 0 / 0 / 0 pins over, PASS | whole run, electrical group |
| `cell_search` scan chain ends and synchronizers | PASS | PASS, 14 of 14 items | whole run, crossings group |
| `cell_search` global route overflow / router markers | 0 / 0 | 0 after 5 extra iterations at 3.83 m / 0 (3.22 m routed) | runs/cell_search_route.rst, Section 10.2 |
| `cell_search` whole run | PASS | SIGNOFF PASS, 30 groups (cell area 454,529 um2, 3.22 m of wire, 175.68 mW) | `signoff run signoff/cell_search.toml --record` |
| `cell_search` DRC / LVS | PASS | PASS / PASS (11 of 11 LVS items); DRC with the kit's main rules, the extra rules left out as configured, the partition and SRAMs as black boxes | whole run |
| `cell_search` gate simulation | every run, 4 starts | PASS, 24 of 24 items | whole run |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | 4.673 ns / 0.522 ns over 22,053 sinks, PASS | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0, no clock overlap | PASS in all six runs: setup +0.008 ns (func, slow), hold +0.027 ns (fast, both modes), 0 unconstrained endpoints, check_setup clean; the worst setup is inside `u_channel3` on `clk_div4` | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18 relations, 0 exceptions between registers, 0 multicycle paths, PASS; flat 154 relations, PASS | `make edge-report EDGE_STAGE=final`, `make edge-report-flat` |
| Channels between partitions | 40 um | 39.84 um, PASS | `make floorplan-report` |
| Static IR drop, both levels together | 3% (36 mV) per rail | VDD 1.44 mV, VSS 1.53 mV, PASS | `make ir-drop` with both whole runs' instance power |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 24,053 flops, PASS | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | PASS (RTL of 7d32f02) | `make sim-reset-known` |
| Dividers in phase after reset and after shift | DR-7 | PASS on the RTL and on both final netlists (5 gate sets, 470 edges) | `make sim-divider-phase` |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | `signoff --only bench` |
| Coverage, lines / branches, top and partition | 90% | PASS at both levels on 7d32f02 (coverage group); the figures in runs/coverage.rst are of 40d5762 | `signoff` coverage group |
| Mutants caught, top / partition | 85% of 30 and 70% of 20 | PASS at both levels on 7d32f02 (top: fourth pass's whole run, 6 survivors) | whole runs, mutants group; runs/mutants_top.rst |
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
- The top `cell_search` is signed off on the frozen RTL: the fourth
  pass's whole run with `--record` ended SIGNOFF PASS with 30 groups
  (runs/cell_search_route.rst, Section 10), and the own checks pass but
  for the partition's utilization (see Open).
- Both levels placed, clock trees built, routed and streamed to GDS on
  the frozen RTL, each detailed route ending with 0 markers; the top's
  ECO stage ends with setup, hold, slew, load and fanout met and its
  clocks balanced again on the extracted routes.
- The project's own checks, each seen to fail on a bad input
  (runs/own_simulations.rst, runs/flat_timing.rst,
  runs/own_layout_checks.rst), and `make signoff`.

The top `cell_search` is signed off: its whole run on the fourth pass
ended SIGNOFF PASS with 30 groups, and `signoff/pending` is empty. With
the partition's SIGNOFF PASS, both levels are signed off.

Found and fixed on the way (runs/cell_search_route.rst, Section 10.4):
the first ECO run of the fourth pass wrote its slow session under a
wrong name, and `flow/stage.sh` stamped the previous pass's database that
was still in the build folder as that session's output. The stage script
now deletes a stage's old output before the stage runs.

Open:
- The third pass's congestion (global route converging only at 6.27 m
  after 50 extra iterations) did not come back on the fourth pass (3.83 m
  after 5), and what caused it was not isolated; the stitching rule is
  the only input of the top's placement that changed between them.
- The partition's utilization is 52.2% against 52% on the RTL of
  7d32f02 (`make floorplan-report` fails on it): its cells grew from
  714,409 to 718,584 um2 with that RTL. The outline derived from it at
  52% (1,241.76 x 1,862.70 um, die 5,127.36 x 2,729.58 um) is in the
  specification, Sections 7.2 and 7.4; the layouts keep the current
  outline until both levels are laid out again.
- The partition's own clock spread is 0.422 ns against its 0.3 ns share
  and its insertion delay 2.367 ns against 2.0 ns. The die-wide limits
  bind, and they pass.
- Flat timing passes with +0.008 ns of setup at the slow corner in the
  functional mode, on `clk_div4` inside `u_channel3`: the partition's
  own run times its registers from an ideal clock port, the flat run with
  the top's tree ahead of it. There is no margin left there.
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay, two-state
  simulation never resets that domain, since its clock is gated off
  during reset. The tool's starts do not show it.
- `flow/cell_search/eco.tcl` (its removal of a clock pad) and
  `remove_cloned_muxes` in `flow/routing.tcl` share a 6-line loop of the
  same shape that moves a net's loads to another net; merging them
  changes a stage input of both levels.
- The ECO's repair commands print `EST-0027` (no estimated parasitics,
  wire load models): new nets that the ECO makes are sized on wire load
  models until its own extraction after the reroute, which is what its
  final figures are read from.
- The bench's runs take several times the 40 s goal (runs/bench_time.rst;
  268 s in the fourth pass's whole run).
- The partition is about twice its planned size (runs/sizing.rst).
- Surviving mutants: 7, 23 and 24 of the top's run are listed with their
  reasons in runs/mutants_top.rst. The fourth pass's whole run also left
  28 (`u_lag_combiner.capture_metric` never reset), 92
  (`u_channel3.u_cic_decimator.cic_valid` never reset) and 95
  (`stage_decimate[3]` of `u_channel0`'s CIC stuck at 1 as a condition)
  alive; the group passes, and no better test for these three has been
  written yet.
- signoff's antenna check leaves out the nets into the partitions (no
  antenna values in their abstract); a stricter copy of the kit's deck,
  run once on the second pass's GDS, found none (Section 8.5), but that
  copy was not seen to fail on a bad input.
- The top's DRC leaves out the kit's extra rules (`[decks] extra_rules =
  false` in `signoff/cell_search.toml`), as the tool's release of over
  10,000 cells does: on the second pass its front-end and LU.c decks each
  ran over five hours on the top's layout without ending. The partition's
  run checks them on its own layout.

CI: the CI run on commit 5f18ea1 passed in 6,037 s; the one on 3e4c729
failed in the unit tests' lint, which commit 73c985c fixes (all 15 unit
tests pass).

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
