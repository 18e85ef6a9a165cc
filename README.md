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
come from its second pass carried on through the ECO stage of commit
371f5eb by `make cell_search-final` (runs/cell_search_route.rst, Section
8). The sign-off figures come from `signoff run` on those databases: the
partition's whole run in `build/signoff-channel` and the top's whole run
with `--record` in `build/signoff-cell_search`, both on the RTL of commit
40d5762, unless a row names another run.

| Target | Limit | Measured | Run |
|---|---|---|---|
| `channel` setup, slow corner, extracted | 137 / 68.5 / 34.25 MHz | WNS +0.871 / +1.321 / +1.115 ns | `make channel-route-timing` |
| `channel` hold, slow / typical / fast | >= 0 | +0.071 / +0.072 / +0.050 ns | `make channel-route-timing` |
| `channel` sign-off, whole run | PASS | SIGNOFF PASS, 29 groups (setup +0.831 ns, hold +0.031 ns, 38.01 mW); the recording run before it passed 28 | `signoff run signoff/channel.toml`, runs/channel_route.rst |
| `channel` utilization, routed | 52% | 51.88% | `make floorplan-report` |
| `channel` insertion delay / skew of its three trees (shares) | 2.0 / 0.3 ns | 2.346 ns at most, 2.186 ns mean / 0.329 ns | `make channel-route-timing` |
| `cell_search` setup, every mode and corner | >= 0 | +0.370 ns (func, slow) | `signoff --only timing,layout,power,ir` on the same database; slack and clocks PASS in the whole run |
| `cell_search` hold, functional / shift | >= 0 | +0.049 ns / +0.049 ns (fast) | `signoff --only timing,layout,power,ir` on the same database; slack and clocks PASS in the whole run |
| `cell_search` port skew in shift | 1.2 ns | 0.187 ns | `signoff --only timing,layout,power,ir` on the same database; slack and clocks PASS in the whole run |
| `cell_search` slew, capacitance, fanout | Liberty limits | 0 / 0 / 0 pins over, PASS (was 5 / 2 / 0) | top whole run |
| `cell_search` routing, antenna, grid, placement, macros | PASS | PASS, 0 router markers | top whole run |
| `cell_search` power / IR drop (sign-off) | PASS | 174.4 mW (the top's 22.36 mW and 4 x 38.01 mW of the partition's run) / 0.903 mV (0.08%), PASS | top whole run |
| `cell_search` structure, crossings, equivalence, RTL match | PASS | PASS | top whole run |
| `cell_search` DRC / LVS | PASS | open: 1 item, M4.d, on the tool's cut of the layout only (a 'tool:' row); 2 of its decks still running at landing / PASS | top whole run; `make drc-window` |
| `cell_search` gate simulation | every run, 4 starts | 0 of 24 items, open: assertions in the partitions' RTL and one bench check (below) | top whole run |
| `cell_search` levels | PASS | not reached at landing | top whole run |
| Die-wide insertion delay and skew, slow corner | 5.1 ns, 0.7 ns | 4.833 ns / 0.677 ns over 22,053 sinks, PASS (typical 3.325 / 0.481, fast 2.473 / 0.372) | `make clock-report` |
| Flat timing of both levels, every mode and corner | >= 0, no clock overlap | PASS: setup +0.053 ns (func, slow), hold +0.050 ns (func, fast) and +0.008 ns (shift, fast), 0 unconstrained | `make flat-timing` |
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

The RTL is frozen at commit 40d5762 (last change c5da111), and every
layout and sign-off figure above comes from that RTL. The top's first
gate simulation then failed (runs/cell_search_route.rst, Section 8.4).
Its fix, two partition assertions that now count from the first reset
that reaches their block and one bench check, is commit 615c632 on
branch `gatesim-fix`. The assertions' flag is synthesized though only
they read it, so the partition's netlist changes with it: the fix enters
`main` with the next layout of both levels, and `main` keeps the RTL of
its layouts until then. After the freeze an RTL change needs a reason
from a report, a review finding or a failing test; this one's is the
failing gate simulation.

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
  repaired by a two-session ECO stage that sizes up drivers within their
  margin and buffers SRAM inputs near their slew limit
  (runs/cell_search_route.rst, Sections 7 and 8).
- The partition `channel` is signed off: its whole run at commit f050eed
  ended SIGNOFF PASS with 29 groups (`build/signoff-channel`), as the
  recording run before it did with 28, whose `--record` wrote its rows of
  `runs/signoff.csv`.
- Top whole run (`signoff run signoff/cell_search.toml --record -j 10`,
  `build/signoff-cell_search`), on the final database of the ECO'd
  second pass: lock, design, size, equivalence, structure, bench,
  crossings, coverage, mutants, RTL match, placement, grid, clocks,
  constraints, exceptions, SDC, power, antenna, parasitics, slack,
  corners, electrical, routing, macros, IR and LVS pass; gate simulation
  is open (below). Its DRC was still running when this landed, so
  `levels` and `record` had not been reached.
- The own checks on the ECO'd top: flat timing in every mode and corner,
  die-wide insertion and skew (4.833 / 0.677 ns), edge relations (flat
  154), utilization and channels, IR drop (2.22 / 2.70 mV) and the three
  simulations all pass (runs/cell_search_route.rst, Section 8.3).
- The project's own checks, each seen to fail on a bad input
  (runs/own_simulations.rst, runs/flat_timing.rst,
  runs/own_layout_checks.rst), and `make signoff`.

Open (each sign-off miss has its row in `signoff/pending`):
- Top gate simulation, on the layouts of 40d5762: every run stops on an
  assertion inside a partition from seeds 1 or 2, and `divider` fails on
  the final netlist from every start, where the bench judged report words
  after scan shift had loaded the chains. The fixes (RTL and bench, 615c632
  on `gatesim-fix`) pass all 96 runs of both netlists in a run of the
  tool's own build commands with the fixed sources, and design, bench,
  coverage and mutants at both levels; the tool's own gatesim on them
  waits for both levels' next layout.
- A weakness found by reasoning: where a divided clock's retiming flop in
  a partition starts at 1 and its reset port at 0, a zero-delay, two-state
  simulation never resets that domain, since its clock is gated off
  during reset. The tool's starts do not show it.
- `flow/cell_search/cts.tcl` repeats the unloaded-buffer loop of
  `flow/routing.tcl` (6 lines); merging them changes a stage input of
  both levels and waits for their next rebuild.
- The partition's insertion delay is 0.35 ns over its share; the
  die-wide limit is the binding one.
- The bench's runs take several times the 40 s goal (runs/bench_time.rst).
- The partition is about twice its planned size (runs/sizing.rst).
- Surviving mutants are listed with their reasons in runs/mutants_top.rst.
- Top DRC: of the decks finished at landing, one item, M4.d (Metal4
  area) on a 0.058 um2 piece at `u_channel2`'s `energy_root25[3]` pin that
  exists only in the tool's own cut of the layout, where the partition is
  taken out; in the streamed GDS the piece belongs to a 17.9 um partition
  wire (3.586 um2). It has a 'tool:' row; `make drc-window` stands in
  for it (PASS on the GDS, and it fails on the tool's cut). Two decks were
  still running.
- signoff's antenna check leaves out the nets into the partitions (no
  antenna values in their abstract); a stricter copy of the kit's deck,
  run once on the top's GDS, found none (Section 8.5), but that copy was
  not seen to fail on a bad input.

The top `cell_search` is not signed off: its gate simulation is open.

CI: the CI run on commit f050eed passed in 6,207 s. Before that, a clean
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
`floorplan-report`, `ir-drop`, `drc-window`), and fails at the end if any
step failed.
It takes several hours and runs outside CI.

## Tools

The project needs, as installed on the build machine: the `signoff`
command (the project's sign-off), OpenROAD and OpenROAD-flow-scripts
(`$FLOW_HOME`), Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout, Python 3 with NumPy, and the IHP SG13G2 kit in `$PDK_ROOT`.
