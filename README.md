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
run that gave it. The partition's figures come from its build by
`make channel-final` (scripts of commit edb0285, rebuilt byte for byte the
same at 2460178; runs/channel_route.rst, Sections 9 and 10). The top's
come from its second pass, `make cell_search-final` at commit 17ff385,
which routed the new clock tree script and the two-session ECO stage
(runs/cell_search_route.rst, Section 7). The sign-off figures come from
`signoff run` on those databases, each group in its own folder as the run
records give.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, slow corner, extracted | 137 / 68.5 / 34.25 MHz | WNS +0.871 / +1.321 / +1.115 ns | `make channel-route-timing` |
| `channel` hold, slow / typical / fast | >= 0 | +0.071 / +0.072 / +0.050 ns | `make channel-route-timing` |
| `channel` sign-off, whole run | PASS | SIGNOFF PASS, 28 groups (setup +0.831 ns, hold +0.031 ns, 38.01 mW) | `signoff run signoff/channel.toml --record`, runs/channel_route.rst |
| `channel` utilization, routed | 52% | 51.88% | `make floorplan-report` |
| `channel` insertion delay / skew of its three trees (shares) | 2.0 / 0.3 ns | 2.346 ns at most, 2.186 ns mean / 0.329 ns | `make channel-route-timing` |
| `cell_search` setup, every mode and corner | >= 0 | +0.382 ns (func, slow) | `signoff --only timing,layout,power,ir` |
| `cell_search` hold, functional / shift | >= 0 | +0.022 ns / +0.022 ns (fast) | `signoff --only timing,layout,power,ir` |
| `cell_search` port skew in shift | 1.2 ns | 0.187 ns (was 2.323) | `signoff --only timing,layout,power,ir` |
| `cell_search` slew, capacitance, fanout | Liberty limits | 5 / 2 / 0 pins over, open | `signoff --only timing,layout,power,ir` |
| `cell_search` routing, antenna, grid, placement, macros | PASS | PASS, 0 router markers | `signoff --only timing,layout,power,ir` |
| `cell_search` power / IR drop (sign-off) | PASS | 174.39 mW / 0.899 mV (0.075%), PASS | `signoff --only timing,layout,power,ir` |
| `cell_search` structure, crossings, equivalence, RTL match | PASS | PASS on the second pass's netlist | `signoff --only logic` |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | 4.834 ns / 0.679 ns over 22,053 sinks, PASS (typical 3.326 / 0.482, fast 2.473 / 0.373) | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0, no clock overlap | PASS: setup +0.076 ns (func, slow), hold +0.041 ns (func, fast) and +0.009 ns (shift, fast), 0 unconstrained | `make flat-timing` |
| Synchronous paths at their real edge relation, no false path | every relation | channel 20, top 18, flat 154 relations, no exception among the three clocks, PASS | `make edge-report` |
| Channels between partitions | 40 um | 39.84 um | `make floorplan-report` |
| Static IR drop, both levels together | 3% (36 mV) per rail | VDD 2.22 mV, VSS 2.70 mV, with the power tables of both levels' sign-off runs | `make ir-drop` |
| Scan shift through all 20 chains, routed netlists | every chain | 20 chains, 24,053 flops, PASS (second pass too) | `make sim-scan-shift` |
| Outputs known after each reset (Icarus) | no X or Z | PASS (second pass too) | `make sim-reset-known` |
| Dividers in phase after reset and after shift, RTL and routed netlists | DR-7 | PASS (second pass too) | `make sim-divider-phase` |
| Hypotheses per half frame (bench, run workload) | >= 9,600 | 9,600 | `signoff --only bench` |
| Coverage, lines / branches, top and partition | 90% | 99.57% / 99.08%, 99.49% / 98.44% | runs/coverage.rst |
| Mutants caught, top / partition | 85% of 30 and 70% of 20 | PASS / PASS, partition 28 of 30 and 19 of 20 | runs/mutants_top.rst |
| Partition cells, synthesis, no buffers | planned 17,000 (limit 34,000) | 35,153 | runs/sizing.rst |
| Top's own cells, synthesis, no buffers | planned 14,000 (limit 28,000) | 19,959 | runs/sizing.rst |
| Bench run time, all runs | 40 s | about 180 to 270 s of CPU, open | runs/bench_time.rst |

## Status

The RTL is frozen at commit 40d5762. Its last change is c5da111; the
first full pass called for none. After the freeze an RTL change needs a
reason from a report, a review finding or a failing test.

Closed:
- Specification, interface, integration notes, constraints and the review
  table (DR-1 to DR-13, SR-1 to SR-5) in `doc/`, with the outline derived
  from the routed partition (Section 7.2).
- Bit-exact reference model in `model/`, with its generated test cases in
  `tests/cases/`.
- RTL of every unit at full size with all 16 SRAMs, `LANES` = 2.
- Top-level testbench with 12 runs, each against the model; lock, design,
  bench, coverage and mutants pass at both levels.
- Both levels placed, clock trees built, routed and streamed to GDS; the
  top's clock tree balanced die-wide in both modes, with scan shift's
  clock padded at each clock mux's test input, and its routed database
  repaired by a two-session ECO stage (runs/cell_search_route.rst).
- Top sign-off of timing (both modes, three corners), layout, power, IR
  drop and logic on the second pass: every check passes but the 7
  electrical misses below.
- The own checks on the second pass: flat timing in every mode and
  corner, die-wide insertion and skew (4.834 / 0.679 ns), edge
  relations, utilization and channels, IR drop and the three simulations
  all pass (runs/flat_timing.rst, runs/own_layout_checks.rst,
  runs/own_simulations.rst).
- The project's own checks, each seen to fail on a bad input
  (runs/own_simulations.rst, runs/flat_timing.rst,
  runs/own_layout_checks.rst), and `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):
- Top: 5 slew misses at the data pins of one SRAM, driven by
  `sg13g2_o21ai_1` gates, and 2 load misses 4 to 5% over at sign-off's
  scaled capacitance, left by the ECO stage (runs/cell_search_route.rst,
  Section 7.4).
- Top: DRC and LVS (`--only decks`) were still running on the second
  pass when this landed; gate simulation, `levels` and the function
  group (bench, coverage, mutants on the unchanged RTL, which CI runs)
  were not run on it. `levels` reads the partition's report in
  `build/signoff-channel`, the run before the recording one, which failed
  only `record`; a partition run there comes first.
- `flow/cell_search/cts.tcl` repeats the unloaded-buffer loop of
  `flow/routing.tcl` (6 lines); merging them changes a stage input of
  both levels and waits for their next rebuild.
- The partition's insertion delay is 0.35 ns over its share; the
  die-wide limit is the binding one.
- The bench's runs take several times the 40 s goal (runs/bench_time.rst).
- The partition is about twice its planned size (runs/sizing.rst).
- Surviving mutants are listed with their reasons in runs/mutants_top.rst.

The partition `channel` is signed off: its whole run with `--record`
(scripts of commit 2460178) ended SIGNOFF PASS with 28 groups, and wrote
`runs/signoff.csv`, the record of main figures that later runs are held
to (written by `signoff run ... --record`, not by hand). The top
`cell_search` is not signed off.

CI: the CI run on commit 8c37ac4 passed in 5,831 s. Before that, a clean
clone at commit a435058 ran `make test-flow` end to end (both placements,
both floorplan checks, both early sign-offs).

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
`floorplan-report`, `ir-drop`), and fails at the end if any step failed.
It takes several hours and runs outside CI.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
